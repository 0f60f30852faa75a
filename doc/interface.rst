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
copy              one stored insert of a handle, of which there can be several
stale             a copy whose stored generation differs from its handle's
                  current generation
generation        4-bit count of cancels of one handle, kept by the lane
offset            trigger price minus the lane's base price, 20 bits
key               offset (complemented on the fall side), then sequence
sequence          24-bit arrival number on one side, assigned by the lane
transfer          a cycle in which valid and ready are both high
================  ============================================================

1.2 Clocks and resets
---------------------

All clocks are asynchronous to each other. Every port is sampled on the
rising edge of its clock. ``feed_clk`` may stop or never start, and
``ring_clk`` may stop between ring accesses. ``core_clk`` and ``ring_clk``
must both run while ``core_rst_n`` or ``ring_rst_n`` is low, and ``feed_clk``
while ``feed_rst_n`` is low.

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
never reordered, dropped or duplicated. Each beat keeps the ``tdata``,
``tkeep`` and ``tlast`` with which it entered. ``feed_in_tready`` depends only
on registers.

3 Data formats
==============

3.1 Command
-----------

A command is taken on a transfer of ``cmd_valid`` and ``cmd_ready``.
``cmd_valid`` may fall before a transfer, and the command is then not taken.

==========  =====  =========================================================
bits        name   meaning
==========  =====  =========================================================
95:93       op     1 insert, 2 cancel, any other value discarded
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

A cancel of a handle that has no copy resting, because it was never inserted
or every copy has already left, only increments the generation and gives no
release. There is no modify command. The host changes an order by a cancel
followed by an insert of the same handle, and the new copy is live because it
takes the generation left by the cancel. A release given before the cancel
stands. Each side has its own 2,048 handles and generations, so handle h on
the rise side and handle h on the fall side never interact.

The port takes at most one command a cycle. ``cmd_ready`` is high only while
every lane, bound or not, has credit for a command (section 7.1), so one lane
whose command queues are full holds back the commands of every lane.

3.2 Price event
---------------

A price event is taken in every cycle in which ``evt_valid`` is high,
whatever the state of ``cmd_ready``.

==========  =====  =========================================================
bits        name   meaning
==========  =====  =========================================================
63:48       cntr   contract number
47:32              reserved, ignored
31:0        price  traded price in ticks
==========  =====  =========================================================

An event whose contract matches no bound lane is discarded and counted
(register ``T10``). An event that reaches a bound, enabled and ready lane is
never lost. Events that reach a side while it is still applying earlier ones
are combined, which gives the same releases as applying them one by one.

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
back as a release or a drop notice. A refusal carries the side, handle and
offset of the refused insert.

Once ``rel_valid`` is high it stays high, with ``rel_data`` unchanged, until
the transfer. ``rel_ready`` may be held low for any number of cycles, and no
release is lost (section 4.3).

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

Each lane has a base price (register ``L1``). Its price band is the prices
from the base price to base plus 2\ :sup:`20` - 1, taken as numbers, so the
band does not wrap past 2\ :sup:`32` - 1. The offset of a trigger is its
price minus the base price. An insert priced outside the band, below the base
price included, is refused with a release of status 3.

The lane turns an insert's trigger into an offset, and compares an event's
price with its resting triggers, using the base price of the cycle in which
the command or event reaches it. Offsets already stored or queued are not
changed by a later write of ``L1``, so such a write moves the trigger of every
order already in the lane by the change. The base price is therefore written
at session open, before the lane is enabled (section 5.4).

A command or event that reaches a lane that is disabled (``L0`` bit 0 clear),
or a lane that is still clearing its memories after reset, is discarded there.
It is counted in none of ``T9``, ``T10`` and ``L6``, and a discarded insert
gives no release.

4.2 Ordering
------------

Commands and price events take effect in the order in which they are
accepted at the top's ports. A command and an event accepted in the same
cycle take effect command first. The result is defined by the following
reference behaviour, in which each command or event is applied completely
before the next.

* An insert stores its order on the given side with the handle's current
  generation and the next sequence of that side. An insert into a side that
  holds 341 copies, stale ones included, is refused (status 2), and one whose
  trigger is outside the band is refused with status 3, which takes
  precedence. The sequence counter advances only for an order that is
  stored.
* A cancel increments the handle's generation on the given side, modulo 16.
* A price event at price P triggers every order resting at that moment on the
  rise side whose trigger is at most P, and every order on the fall side whose
  trigger is at least P. Each triggered order leaves as a live release if its
  stored generation equals the handle's current generation, and as a drop
  notice otherwise.

Within one side and one event, releases leave in key order: lower trigger
first on the rise side, higher trigger first on the fall side, and in
sequence order at one price. A trigger equal to the event price is reached on
either side. Releases of one side leave in the order of the events that
triggered them, and refusals of one side leave in order with that side's
releases, as the reference behaviour places them. Drop notices may leave
ahead of their place (section 4.4).

One event can trigger both sides of a lane, for example a rise order at or
below P together with a fall order at or above P. Both sides then release,
each in its own order. The interleaving of the two sides, and of the lanes
(section 4.8), is free, and a checker must accept any interleaving that keeps
the order of each side.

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
two commands in one cycle        cannot occur, because each port takes one
                                 command a cycle. Commands to one handle and
                                 side take effect in acceptance order, however
                                 close together.
command and event in one cycle   the command takes effect first
cancel and pop of one handle     decided by acceptance order. An event
                                 accepted before the cancel releases the
                                 order live, and a cancel accepted before the
                                 event turns it into a drop notice.
cancel and insert of one handle  decided by acceptance order. An insert after
                                 the cancel stores the new generation and is
                                 live, and a copy inserted before it becomes
                                 stale.
cancel with no copy resting      the generation is incremented and nothing is
                                 released (section 3.1)
modify of an order               there is no such command (section 3.1)
cancel and the scrub             a cancel only makes copies stale. The scrub
                                 removes a copy only if it is stale when the
                                 removal is decided, so it gives a drop notice
                                 and never removes a live order.
stale copy at scrub and pop      exactly one drop notice, from whichever
                                 removes the copy first
two inserts of one handle        both copies rest and are released
                                 independently, and one cancel makes both
                                 stale
equal triggers on one side       sequence order (section 4.5). Two copies
                                 with equal sequences, which only a write of
                                 ``L2`` or ``L3`` can make, leave in either
                                 order.
event that triggers both sides   both sides release, and their interleaving
                                 is free (section 4.2)
event and queued commands        every command accepted before the event is
                                 applied before the event, and no insert
                                 accepted after it is triggered by it
full side                        the insert is refused (status 2). Stale
                                 copies count until they leave, so section
                                 4.4 allows either outcome when the side is
                                 full only because of them.
full release queue               no release is lost. Pops, refusals and scrub
                                 removals wait, commands wait behind them
                                 (``cmd_ready`` falls when the queues fill),
                                 and events are still taken.
releases of different lanes      section 4.8
one handle number on both sides  two unrelated orders (section 3.1)
one contract bound to two lanes  the lower lane number is used (section 4.1)
unbound contract                 discarded and counted (``T9``, ``T10``)
disabled or clearing lane        discarded and counted nowhere (section 4.1)
trigger outside the band         refused (status 3)
register write during traffic    section 5.4
register read while it changes   section 5.4
second ring request              section 5.1
reset during traffic             section 6
sequence window                  section 4.5
sixteenth cancel                 section 4.6
===============================  ============================================

4.4 Scrub
---------

Cancelled copies stay in the heap until they are popped or scrubbed. When a
side has no command waiting and no order crossed, the lane walks the side's
slots, finds copies whose generation is stale and removes them, each with a
drop notice. The scrub never delays a command or a triggered order by more
than two cycles. Each removal needs a place in the release queue, so the
scrub also waits while that queue is full.

The host cannot predict when a scrub notice appears, only that it precedes
the copy's pop. A stale copy leaves exactly once, as a drop notice from either
the scrub or its pop. A checker must accept a drop notice for a stale copy at
any time after the cancel that made it stale was accepted, and no later than
the first live release or refusal of the side that the reference behaviour
places after the copy's pop. Drop notices of one side may therefore leave in
any order among themselves, while every live release and refusal keeps its
place.

A removal also frees the copy's slot. An insert that meets a side whose 341
copies include stale ones may therefore be stored or refused (status 2), and
a checker must accept either and follow it, since only a stored insert takes
a sequence. An insert that meets fewer than 341 copies is always stored.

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
lane's release queue is empty, ``rel_ready`` is high and no command waits on
that side. The cycles are counted from the ``core_clk`` edge that takes the
event to the first edge at which ``rel_valid`` is high: 4 or 5 at the lane,
and 9 or 10 at the top. At the top, commands and events reach a lane exactly
two cycles after they are taken, and the release merge adds three cycles when
no other lane competes.

4.8 Release merge
-----------------

The release merge is a tree of registered two-input nodes. It joins lanes 0
and 1, 2 and 3, 4 and 5, and 6 and 7, then the pairs, and then the two
halves. Each node holds one release in its output register and one in a skid
register for each input, so a lane's releases keep their order and none is
lost or duplicated while ``rel_ready`` is low. When both inputs of a node
offer a release, the node takes the input that it did not take last. After a
core reset each node first takes its lower-numbered input.

Beyond this rule the order between lanes is free. A checker must accept any
interleaving of the lanes' releases that keeps each lane's own order. It may
also require that, while a lane holds its ``rel_valid`` high, at most seven
releases of other lanes leave the top between two releases of that lane,
which follows from the rule above.

5 Ring and registers
====================

5.1 Ring frames
---------------

The ring carries 16-bit words on ``ring_clk``. A request frame is three words
on consecutive cycles with ``ring_in_valid`` high. A reply frame has the same
shape on ``ring_out``. If ``ring_in_valid`` falls before the third word,
the words are ignored and no reply follows. A fourth word in a row with
``ring_in_valid`` high starts a new request.

The host sends a request only after the reply to its previous request has
come back, and the first word of the next request may be presented in the
same cycle as the last word of that reply. A request that arrives earlier is
discarded whole. It gets no reply, is not applied and sets the overrun flag
(bit 4) of a later reply. The flag of a reply covers every request discarded
since the previous reply whose last word came before the reply's first word,
and a request discarded while a reply is leaving is flagged in the next one.

=====  ========  =============================================================
word   bits      request
=====  ========  =============================================================
0      15        1 write, 0 read
0      14        0 (ignored)
0      13:10     target: 0 to 7 lane, 8 top registers
0      9:5       register address
0      4:0       0 (ignored)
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
1      15:0      read data 31:16 (write data for a write, 0 on error)
2      15:0      read data 15:0 (write data for a write, 0 on error)
=====  ========  =============================================================

The reply follows the request's last word after a latency that depends on
the core access. A write to a read-only register is ignored and gives no
error. A reset of the ring domain discards any request in progress without a
reply. A write caught this way may or may not have been applied, so the host
reads the register back after the reset.

5.2 Lane registers
------------------

Each lane has the registers below (target 0 to 7). Unlisted addresses read 0.
Counters are 32 bits and wrap.

=====  ====================  ====  =============================================
addr   name                  type  contents
=====  ====================  ====  =============================================
L0     control               rw    bit 0 enable (section 4.1)
L1     base price            rw    32-bit base price in ticks
L2     rise sequence         rw    next sequence of the rise side, 24 bits
L3     fall sequence         rw    next sequence of the fall side, 24 bits
L4     rise occupancy        ro    copies resting on the rise side, 11 bits
L5     fall occupancy        ro    copies resting on the fall side, 11 bits
L6     commands              ro    commands accepted
L7     releases              ro    live releases given
L8     drop notices          ro    drop notices given
L9     refusals              ro    refused inserts
L10    errors                w1c   bit 0 command overflow (a command arrived
                                   with no queue entry and was lost)
L11    status                ro    bit 0 ready (memories cleared after reset)
=====  ====================  ====  =============================================

Writes to read-only or unlisted addresses are ignored. Bits that are not
listed read 0 and are ignored on write, so ``L0`` keeps only bit 0 and ``L2``
and ``L3`` keep bits 23:0. Writing 1 to bit 0 of ``L10`` clears it, and
writing 0 has no effect.

A disabled lane still takes commands under the credit rule and discards them
(section 4.1). ``L4`` and ``L5`` count every copy in the heap, stale ones
included. ``L6`` counts commands that enter a queue, cancels and refused
inserts included. ``L7`` to ``L9`` count releases as they leave the lane, so
a release still inside the top's merge is already counted, and ``L9`` counts
both kinds of refusal. Writing the sequence registers while orders rest is
allowed and is meant for tests.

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

Unlisted addresses (11 to 31) read 0. Writes to them and to ``T8`` to ``T10``
are ignored, and bits that are not listed read 0 and are ignored on write.
``T9`` and ``T10`` are 32 bits and wrap.

5.4 Register access during traffic
----------------------------------

A ring access reaches its register in one core cycle, between the last word
of its request and the first word of its reply. Commands and events meet that
cycle in the order in which the top takes them, so there is one switch point
in that order, with the old value before it and the new value after it. A
checker that cannot tell where the cycle falls must accept any single switch
point inside that window. Only one ring access is in progress at a time, so
two accesses never meet on one register. A register can still meet the
design's own updates, with the outcomes below.

=================  ===========================================================
register           outcome
=================  ===========================================================
``T0``-``T7``      a command or event is steered by the entry as it stands in
                   the cycle in which it is taken. Orders already in a lane
                   stay there when the lane is rebound and are then reached
                   by events of its new contract.
``L0``             the new enable decides for every command and event that
                   reaches the lane after the switch. Clearing it does not
                   empty the lane. Commands and events that reached it
                   before the switch are still applied in full and the scrub
                   goes on, but no later event triggers a resting order
                   until the lane is enabled again.
``L1``             the new base price is used for every command and event
                   that reaches the lane after the switch (section 4.1)
``L2``, ``L3``     these switch in the order in which the lane stores
                   inserts, not the order in which the top takes commands.
                   The written value is the sequence of the first insert
                   stored on that side after the switch, an insert taken
                   before the request but still queued in the lane
                   included, and later inserts count on from it. An insert
                   stored in the cycle of the write takes the old value. A
                   read gives the sequence of the next insert to be stored,
                   behind the inserts still queued. Resting copies keep
                   their sequences.
``L10``            an overflow in the cycle of a clear wins, so the bit stays
                   set. At the lane's ports the overflow's own cycle is one
                   later than the command's: a command that overflows when
                   presented in the cycle before the clear's third word, or
                   later, leaves the bit set, and one presented two or more
                   cycles before is cleared.
read-only          a read returns the value of one cycle inside the window,
                   with both halves taken in that cycle, so a counter never
                   tears
=================  ===========================================================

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
until every lane has cleared its memories (it is first high at the 262nd
``core_clk`` edge at which ``core_rst_n`` is high, shown by ``T8``),
``rel_valid`` is low, events are ignored, ``feed_in_tready`` and
``feed_out_tvalid`` are low, and ``ring_out_valid`` is low. Events are
ignored at the first two ``core_clk`` edges at which ``core_rst_n`` is high
and taken from the third. A core reset empties every heap, clears the
generations to 0, the sequence counters to 0, every lane register, the
binding table and ``T8`` to ``T10``. Commands, events and releases inside the
block when the reset is applied are lost, and every resting order is gone
without a release. While the lanes clear their memories the registers can be
read and written, and ``L11`` and ``T8`` show when each lane is ready.

A reset of one domain alone leaves the others running. Because both halves of
the ring handshake are held in reset while either reset is asserted, a ring
access caught by a core reset, or arriving while the core domain is in reset,
gets a reply with the error bit set and is not applied. ``core_rst_n``
reaches the ring port through two ``ring_clk`` flops, so a ring access that
ends or is answered within three ``ring_clk`` edges of an edge of
``core_rst_n`` may get either reply. A ring reset alone
leaves the lanes and the binding table as they are. The ring port stays in
reset for the first two ``ring_clk`` edges at which ``ring_rst_n`` is high,
ignores words presented at those edges, and takes a request whose first word
is presented at the third edge or later. A stream reset alone affects nothing
but the stream.

7 Lane ports
============

The lane's ports are below. Its command and event ports carry the fields that
a lane uses. All are on ``core_clk``, and ``core_rst_n`` is synchronous.
The lane's releases follow the rules of section 3.3.

===============  ===  =====  ===================================================
port             dir  width  function
===============  ===  =====  ===================================================
core_clk         in   1      clock
core_rst_n       in   1      synchronous reset, active low, low for at least
                             one ``core_clk`` cycle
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
memories: it is first high at the 258th ``core_clk`` edge at which
``core_rst_n`` is high. A sender may present a command in cycle c only if
``cmd_ready`` was high in cycle c - 3. A command that finds its queue full
is lost and sets bit 0 of ``L10``. Commands with op 0 or 3 are ignored and
take no queue entry. Commands and events presented while the lane clears its
memories are discarded without setting ``L10``. A command and an event
presented in the same cycle take effect command first.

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
0      13:10     hop count. A lane serves a frame whose count is 0 and not
                 done, and decrements the count of every other frame not done.
                 The serving lane sets done and leaves the count at 0.
0      9:5       register address
0      4:0       0
1      15:0      data 31:16 (read data after a read)
2      15:0      data 15:0
=====  ========  =============================================================

Frames are sent with at least one idle cycle between them. A lane in reset
passes nothing on.

A lane serves a write frame by writing the register when the third word
arrives, and the frame goes on with its data unchanged. A command or event
presented at the lane's ports in the cycle of the third word is gated by the
old ``L0`` and uses the new ``L1``. It serves a read frame
by putting the register in place of the two data words, both halves taken in
the cycle of the second word. A frame cut short writes nothing, and a frame
marked done passes unchanged. The ring controller sends a frame only for an
accepted ring request and waits for it to return, so only one frame is on the
chain at a time.
