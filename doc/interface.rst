.. ----------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and ordering rules
.. ----------------------------------------------------------------------------

=========================================
Cordillera-STS interface specification
=========================================

Cordillera-STS holds the resting stop and if-touched orders of one matching
core and releases each order when a traded price reaches its trigger. The block
(``sts_top``) contains eight lane partitions (``sts_lane``). A lane serves one
contract, bound at session open, and holds two sides of up to 341 orders
each. This document gives everything that is seen at the ports and registers
of both levels, in enough detail to verify either level from it.

1 Conventions
=============

1.1 Terms
---------

The terms below are used throughout.

================  ============================================================
term              meaning
================  ============================================================
rise side         orders that trigger when the traded price rises to or through
                  the trigger (buy stop, sell if-touched), side bit 0
fall side         orders that trigger when the traded price falls to or through
                  the trigger (sell stop, buy if-touched), side bit 1
handle            11-bit order name chosen by the host, 2,048 per side
generation        4-bit count of cancels of one handle, kept by the lane
offset            trigger price minus the lane's base price, 20 bits
key               offset (complemented on the fall side), then sequence
sequence          24-bit arrival number on one side, assigned by the lane
transfer          a cycle in which valid and ready are both high
================  ============================================================

1.2 Clocks and resets
---------------------

All clocks are asynchronous to each other. Every port is sampled on the
rising edge of its clock.

==========  ===========  ================================================
clock       period       used by
==========  ===========  ================================================
core_clk    1.111 ns     commands, price events, releases, lanes
ring_clk    10.0 ns      ring interface
feed_clk    1.241 ns     neighbour stream (``feed_in_``, ``feed_out_``)
==========  ===========  ================================================

2 Top-level ports
=================

The ports of ``sts_top`` are listed below. Directions are seen from the block.

===================  ===  =====  =========  ====================================
port                 dir  width  clock      function
===================  ===  =====  =========  ====================================
core_clk             in   1                 core clock
core_rst_n           in   1      async      core reset, active low
ring_clk             in   1                 ring clock
ring_rst_n           in   1      async      ring reset, active low
feed_clk             in   1                 stream clock
feed_rst_n           in   1      async      stream reset, active low
cmd_valid            in   1      core       command offered
cmd_ready            out  1      core       command taken (registered)
cmd_data             in   96     core       command, section 3.1
evt_valid            in   1      core       price event, no back-pressure
evt_data             in   64     core       price event, section 3.2
rel_valid            out  1      core       release offered (registered)
rel_ready            in   1      core       release taken
rel_data             out  64     core       release, section 3.3
ring_in_valid        in   1      ring       ring word in
ring_in_data         in   16     ring       section 5
ring_out_valid       out  1      ring       ring word out (registered)
ring_out_data        out  16     ring       section 5
feed_in_tvalid       in   1      feed       AXI4-Stream in
feed_in_tready       out  1      feed       registered
feed_in_tdata        in   512    feed
feed_in_tkeep        in   64     feed
feed_in_tlast        in   1      feed
feed_out_tvalid      out  1      feed       AXI4-Stream out (registered)
feed_out_tready      in   1      feed
feed_out_tdata       out  512    feed
feed_out_tkeep       out  64     feed
feed_out_tlast       out  1      feed
scan_en              in   1      all        scan shift enable, 0 in function
scan_in              in   8      all        scan chain inputs
scan_out             out  8      all        scan chain outputs
===================  ===  =====  =========  ====================================

The stream is a neighbour's AXI4-Stream that crosses the block through two
full register slices. It leaves exactly two ``feed_clk`` cycles after it
enters when ``feed_out_tready`` is high, sustains one beat a cycle, and is
never reordered, dropped or duplicated. ``feed_in_tready`` depends only on
registers.

3 Data formats
==============

3.1 Command
-----------

A command is taken on a transfer of ``cmd_valid`` and ``cmd_ready``.

==========  =====  =========================================================
bits        name   meaning
==========  =====  =========================================================
95:93       op     1 insert, 2 cancel; any other value is discarded
92          side   0 rise, 1 fall
91:76       cntr   contract number, matched against the binding table
75:65       hndl   order handle
64:32              reserved, ignored
31:0        price  trigger price in ticks (insert only)
==========  =====  =========================================================

An insert places an order with the given handle and trigger on one side. A
cancel increments the handle's generation on that side, so that every copy of
the handle already resting becomes stale. A command whose contract matches no
bound lane, or whose op is not 1 or 2, is discarded and counted in the top's
discard counter (register ``T9``).

3.2 Price event
---------------

A price event is taken in every cycle in which ``evt_valid`` is high.

==========  =====  =========================================================
bits        name   meaning
==========  =====  =========================================================
63:48       cntr   contract number
47:32              reserved, ignored
31:0        price  traded price in ticks
==========  =====  =========================================================

An event whose contract matches no bound lane is discarded and counted
(register ``T10``).

3.3 Release
-----------

A release is given on a transfer of ``rel_valid`` and ``rel_ready``. Every
pop of a resting order, every scrub of a stale one and every refused insert
gives exactly one release.

==========  ======  ========================================================
bits        name    meaning
==========  ======  ========================================================
63:61       lane    lane number 0 to 7
60:59       status  0 live release, 1 drop notice, 2 refused (side full),
                    3 refused (trigger outside the price band)
58          side    0 rise, 1 fall
57:47       hndl    order handle
46:43       gen     generation stored with the order (0 for a refusal)
42:23       offset  trigger price minus base price, not complemented
                    (low 20 bits of the difference for status 3)
22:0        seq     low 23 bits of the order's sequence (0 for a refusal)
==========  ======  ========================================================

A live release (status 0) is the trigger of a resting order. A drop notice
(status 1) is a copy of a cancelled order leaving the heap, either popped with
a stale generation or removed by the scrub. The host counts a handle as free
of old copies when every copy that it inserted before the last cancel has come
back as a release or a drop notice.

The lane's ``rel_data`` is bits 60:0 of this format. The top adds the lane
number.

4 Function
==========

4.1 Lanes and binding
---------------------

The binding table at the top holds one contract number for each lane, with a
valid bit. A command or event whose contract equals a valid entry goes to that
lane. The host binds each contract to at most one lane. If two valid entries
hold one contract, the lower lane number is used.

Each lane has a base price (register ``L1``). The offset of a trigger is its
price minus the base price, taken modulo 2\ :sup:`32`. An insert whose offset
is 2\ :sup:`20` or more is refused with a release of status 3.

4.2 Ordering
------------

Commands and price events take effect in the order in which they are
accepted at the top's ports. A command and an event accepted in the same
cycle take effect command first. The result is defined by the following
reference behaviour, in which each command or event is applied completely
before the next.

* An insert stores its order on the given side with the handle's current
  generation and the next sequence of that side. An insert into a side that
  holds 341 orders is refused (status 2), and one whose trigger is outside
  the band is refused with status 3, which takes precedence. The sequence
  counter advances only for an order that is stored.
* A cancel increments the handle's generation on the given side, modulo 16.
* A price event at price P triggers every order resting at that moment on the
  rise side whose trigger is at most P, and every order on the fall side whose
  trigger is at least P. Each triggered order leaves as a live release if its
  stored generation equals the handle's current generation, and as a drop
  notice otherwise.

Within one side and one event, releases leave in key order: lower trigger
first on the rise side, higher trigger first on the fall side, and in
sequence order at one price. Releases of one side leave in the order of the
events that triggered them. The order between the two sides, and between
lanes, is free. Scrub notices (section 4.4) and refusals of one side leave in
order with that side's releases, as the reference behaviour places them.

An event price below the band (offset negative, read as P below the base
price) cannot reach any rise order and is ignored by the rise side. It reaches
every fall order. An event price above the band (P at least base plus 2\
:sup:`20`) reaches every rise order and is ignored by the fall side.

4.3 Meeting requests
--------------------

Where two requests meet on one handle or resource, the outcome is as below.

===============================  ============================================
case                             outcome
===============================  ============================================
cancel and a pop of the same     decided by acceptance order: an event
handle                           accepted before the cancel releases the
                                 order live; a cancel accepted before the
                                 event turns it into a drop notice
cancel and an insert of the      acceptance order; an insert after a cancel
same handle                      stores the new generation and is live
cancel and the scrub             a cancel only makes copies stale; the scrub
                                 removes a copy only if it is stale when the
                                 removal is decided, so it gives a drop notice
                                 and never removes a live order
two inserts of one handle        both copies rest and are released
                                 independently; one cancel makes both stale
event and queued commands        every command accepted before the event is
                                 applied before the event, and no insert
                                 accepted after it is triggered by it
full side                        the insert is refused (status 2)
full release queue               no release is lost; pops, refusals and scrub
                                 removals wait, and commands wait behind them
                                 (``cmd_ready`` falls when the queues fill)
unbound contract                 discarded and counted (``T9``, ``T10``)
trigger outside the band         refused (status 3)
sequence window                  section 4.5
sixteenth cancel                 section 4.6
===============================  ============================================

4.4 Scrub
---------

Cancelled copies stay in the heap until they are popped or scrubbed. When a
side has no command waiting and no order crossed, the lane walks the side's
slots, finds copies whose generation is stale and removes them, each with a
drop notice. The scrub never delays a command or a triggered order by more
than two cycles. The host cannot predict when a scrub notice appears, only
that it precedes the copy's pop.

4.5 Sequence window
-------------------

Sequences are compared modulo 2\ :sup:`24`: sequence a is older than b when
(b - a) mod 2\ :sup:`24` lies in 1 to 2\ :sup:`23` - 1. Two orders at one
price on one side therefore leave in arrival order while fewer than 2\
:sup:`23` stored inserts of that side separate them. At the full rate of one
insert every two cycles that is 18.6 ms, and at 100,000 inserts a second it is
84 s. This is an operating limit on the host. Outside it, the order between
the two is undefined but each is still released exactly once.

4.6 Generation limit
--------------------

The generation is 4 bits. A handle must not be cancelled a sixteenth time
while any copy inserted before the first of those cancels has not come back
as a release or a drop notice, because the generation would then match that
copy again and it would be released live.

4.7 Throughput and latency
--------------------------

Each side performs one operation (insert, cancel, refusal, pop or scrub step)
every two ``core_clk`` cycles, 450 million a second. A host that offers
commands for one side without a gap gets one accepted every two cycles on
average. The first triggered order leaves a lane's ``rel_valid`` at most 6
cycles after its event is presented on the lane's ``evt_valid``, when the
lane's release queue is empty and ``rel_ready`` is high. At the top, commands
and events reach a lane exactly two cycles after they are taken, and the
release merge adds three cycles when no other lane competes.

5 Ring and registers
====================

5.1 Ring frames
---------------

The ring carries 16-bit words on ``ring_clk``. A request frame is three words
on consecutive cycles with ``ring_in_valid`` high. A reply frame has the same
shape on ``ring_out``. The host sends a request only after the reply to its
previous request has come back. A request that arrives before that reply is
discarded and sets the overrun flag of the next reply.

=====  ========  =============================================================
word   bits      request
=====  ========  =============================================================
0      15        1 write, 0 read
0      14        0
0      13:10     target: 0 to 7 lane, 8 top registers
0      9:5       register address
0      4:0       0
1      15:0      write data 31:16 (any value for a read)
2      15:0      write data 15:0
=====  ========  =============================================================

=====  ========  =============================================================
word   bits      reply
=====  ========  =============================================================
0      15        copy of the request
0      14        error: target above 8, or the access was caught by a core
                 reset, or the core domain was in reset
0      13:5      copy of the request
0      4         overrun: a request was discarded since the last reply
0      3:0       0
1      15:0      read data 31:16 (write data for a write; 0 on error)
2      15:0      read data 15:0
=====  ========  =============================================================

The reply follows the request's last word after a latency that depends on
the core access. A write to a read-only register is ignored and gives no
error. A reset of the ring domain discards any request in progress without a
reply.

5.2 Lane registers
------------------

Each lane has the registers below (target 0 to 7). Unlisted addresses read 0.
Counters are 32 bits and wrap.

=====  ====================  ====  =============================================
addr   name                  type  contents
=====  ====================  ====  =============================================
L0     control               rw    bit 0 enable; commands and events reach a
                                   disabled lane's heaps only when it is enabled
L1     base price            rw    32-bit base price in ticks
L2     rise sequence         rw    next sequence of the rise side, 24 bits
L3     fall sequence         rw    next sequence of the fall side, 24 bits
L4     rise occupancy        ro    orders resting on the rise side, 11 bits
L5     fall occupancy        ro    orders resting on the fall side, 11 bits
L6     commands              ro    commands accepted
L7     releases              ro    live releases given
L8     drop notices          ro    drop notices given
L9     refusals              ro    refused inserts
L10    errors                w1c   bit 0 command overflow (a command arrived
                                   with no queue entry and was lost)
L11    status                ro    bit 0 ready (memories cleared after reset)
=====  ====================  ====  =============================================

Commands and events that reach a disabled lane are discarded. A disabled lane
still takes commands under the credit rule and counts none of them in ``L6``.
``L6`` counts commands that enter a queue, and ``L7`` to ``L9`` count
releases as they leave the lane. Writing the
sequence registers while orders rest is allowed and is meant for tests.

5.3 Top registers
-----------------

The top registers are target 8.

=====  ====================  ====  =============================================
addr   name                  type  contents
=====  ====================  ====  =============================================
T0-T7  binding, lane 0 to 7  rw    bit 16 valid, bits 15:0 contract number
T8     lanes ready           ro    bit k is set once lane k's ``cmd_ready`` has
                                   been high since reset
T9     discarded commands    ro    commands discarded at the top
T10    discarded events      ro    events discarded at the top
=====  ====================  ====  =============================================

6 Reset
=======

Each reset is asynchronous at the top's pin and is synchronized into its own
domain by two flops, then applied synchronously. The minimum low time of each
reset covers its synchronizers and the other domains that must see it.

============  ==========  ========================================================
reset         minimum     what it clears
============  ==========  ========================================================
core_rst_n    100 ns      command, event and release paths, the lanes, the
                          binding table, the core half of the ring handshake
ring_rst_n    100 ns      the ring port and the ring half of the handshake
feed_rst_n    10 ns       both stream slices (any beat in them is lost)
============  ==========  ========================================================

During and after a reset of a domain, no port of that domain accepts a
transfer until the logic behind it is out of reset: ``cmd_ready`` stays low
until every lane has cleared its memories (about 260 core cycles after
``core_rst_n`` rises, shown by ``T8``), ``rel_valid`` is low, events are
ignored, ``feed_in_tready`` and ``feed_out_tvalid`` are low, and
``ring_out_valid`` is low. A core reset empties every heap, clears the
generations to 0, the sequence counters to 0, every lane register and the
binding table. A reset of one domain alone leaves the others running. Because
both halves of the ring handshake are held in reset while either reset is
asserted, a ring access caught by a core reset, or arriving while the core
domain is in reset, gets a reply with the error bit set and is not applied. A
ring reset alone leaves the lanes and the binding table as they are. The ring
port stays in reset for the first two ``ring_clk`` edges at which
``ring_rst_n`` is high, ignores words presented at those edges, and takes a
request whose first word is presented at the third edge or later. A stream
reset alone affects nothing but the stream.

7 Lane ports
============

The lane's ports are below. Its command and event ports carry the fields that
a lane uses. All are on ``core_clk``, and ``core_rst_n`` is synchronous.

===============  ===  =====  ===================================================
port             dir  width  function
===============  ===  =====  ===================================================
core_clk         in   1      clock
core_rst_n       in   1      synchronous reset, active low
cmd_valid        in   1      command present
cmd_ready        out  1      credit, registered (section 7.1)
cmd_data         in   46     45:44 op (1 insert, 2 cancel), 43 side, 42:32
                             handle, 31:0 trigger price
evt_valid        in   1      price event present
evt_price        in   32     traded price in ticks
cfg_in_valid     in   1      configuration chain in
cfg_in_data      in   16
cfg_out_valid    out  1      configuration chain out, registered
cfg_out_data     out  16     registered
rel_valid        out  1      release present, registered
rel_ready        in   1      release taken
rel_data         out  61     release, bits 60:0 of section 3.3
scan_en          in   1      scan shift enable
scan_in          in   4      chain inputs
scan_out         out  4      chain outputs
===============  ===  =====  ===================================================

7.1 Command credit
------------------

The lane takes every command presented with ``cmd_valid`` high, so that the
top can give commands and events one fixed latency. Each side has an
eight-entry command queue. ``cmd_ready`` is high while each queue has at least
four free entries, and stays low after reset until the lane has cleared its
memories. A sender may present a command in cycle c only if
``cmd_ready`` was high in cycle c - 3. A command that finds its queue full
is lost and sets bit 0 of ``L10``. Commands with op 0 or 3 are ignored.
A command and an event presented in the same cycle take effect command first.

7.2 Configuration chain
-----------------------

The chain carries three-word frames from the top's ring controller through
lanes 0, 1, 2, 3, 7, 6, 5 and 4 in that order and back, so that it runs east
along the north row and west along the south row. The ring controller sets
the hop count to the lane's position in that order. Each lane forwards every
word one cycle later.

=====  ========  =============================================================
word   bits      chain frame
=====  ========  =============================================================
0      15        1 write, 0 read
0      14        done, set by the lane that served the frame
0      13:10     hop count; a lane serves a frame whose count is 0 and not
                 done, and decrements the count of every other frame not done
0      9:5       register address
0      4:0       0
1      15:0      data 31:16 (read data after a read)
2      15:0      data 15:0
=====  ========  =============================================================

Frames are sent with at least one idle cycle between them. A lane in reset
passes nothing on.
