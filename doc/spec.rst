.. ----------------------------------------------------------------------------
.. spec.rst : design specification of the trigger sorter
.. ----------------------------------------------------------------------------

======================================
Cordillera-STS design specification
======================================

Cordillera-STS keeps the resting stop and if-touched orders of one matching
core in hardware heaps and releases them in trigger order as prices trade. It
is built for ASAP7 at a 900 MHz core clock. The block ``sts_top`` holds eight
identical lane partitions (``sts_lane``), each bound to one contract, and the
shared logic that binds commands and events to lanes, merges releases,
configures the lanes and carries a neighbour's stream across the die. The
ports, formats, registers and ordering rules are given in the interface
specification. This document describes how the design meets them.

1 Lane
======

1.1 Heaps
---------

Each lane holds two heaps, one per side. Both are min-heaps on the key (offset,
then sequence). The fall side stores its offset complemented, so that its
highest trigger is its smallest key. A heap is four-ary with ``LEVELS``
levels, so level L holds 4\ :sup:`L` slots. ``LEVELS`` may be 5 or 6 and is
set to 5, which gives 341 slots a side.

The depth was set from the first synthesis, as below. Both depths lie well
above the planned 26,000 cells a lane, and five levels is the nearer one and
the only one under the 52,000-cell ceiling. The cell counts come from the
project's synthesis script with the kit's macros as black boxes.

========  =======  ==========  ==========  ========  =========
LEVELS    lane     heap, each  ingress     macros    slots
========  =======  ==========  ==========  ========  =========
6         55,906   22,473      6,999       10        1,365
5         46,157   17,642      6,873       6         341
========  =======  ==========  ==========  ========  =========

Every slot holds one order or is empty. The slot format of the memory levels
is below. Levels 0 to 2 are flops and widen the vacancy field to the size of
their subtree (9, 7 and 5 bits with five levels).

=======  =====  ===========================================================
bits     field  meaning
=======  =====  ===========================================================
63:44    price  offset, complemented on the fall side
43:20    seq    sequence
19:9     hndl   handle
8:5      gen    generation when inserted
4:0      vac    free slots in the subtree rooted here, this slot included
=======  =====  ===========================================================

A slot is empty when its vacancy equals the size of its subtree (341, 85, 21,
5 and 1 from level 0 down with five levels). An empty slot always has an
empty subtree, so an empty slot compares above every order. The side is full
when the root's vacancy is 0, and its occupancy is 341 minus that vacancy.

1.2 Storage
-----------

Each side stores its levels as below. A family is the four children of one
node, and each memory row holds one family, so a single read returns all four
children of a node. Node n of level L has its children in row n of level L+1.

=======  ======  ==============================  =============
level    slots   storage                         rows used
=======  ======  ==============================  =============
0        1       flops
1        4       flops, one clock gate a slot
2        16      flops, one clock gate a slot
3        64      ``fakeram7_64x256``             16 of 64
4        256     ``fakeram7_64x256``             64 of 64
gen      2,048   ``fakeram7_256x32``             256 of 256
=======  ======  ==============================  =============

A lane therefore holds six macros and the block 48. With six levels, level 5
would add 1,024 slots in two ``fakeram_256x128`` a side, slots 0 and 1 of a
family in one and 2 and 3 in the other. An operation writes one slot of a
flop level at a time, so each slot has its own clock gate and needs no hold
multiplexer. The generation table keeps eight 4-bit generations a row, handle
h in row h[10:3] at bits 4·h[2:0] + 3 to 4·h[2:0]. Every macro is single-port
without a write mask, so every write is a whole row. After reset the lane
writes every row of every macro (256 cycles), with all slots empty and all
generations 0, before it sets its ready status.

1.3 Operations
--------------

A side's heap performs five kinds of operation, each passing one level per
cycle from the root down. Stage L works on one node p of level L.

======  =====================================================================
op      at node p
======  =====================================================================
insert  if p is empty, p takes the incoming order and the operation carries
        nothing further; otherwise p keeps the smaller of its own key and the
        incoming key, the larger is carried down, and the operation descends
        into the lowest-numbered child whose vacancy is not 0; p's vacancy
        falls by 1
pop     p is the hole: it takes the smallest child and the operation descends
        into that child; if every child is empty, p becomes empty; p's vacancy
        rises by 1; stage 0 gives the old root to the ingress
delete  above the target level, p's vacancy rises by 1 and the operation
        descends along the target's path; at the target, p is given to the
        ingress and becomes the hole, as for a pop
probe   above the target level nothing changes; at the target, p is given to
        the ingress unchanged
none    nothing
======  =====================================================================

A target is a level and a node index within it. The path to node n of level
T passes node n >> 2(T - L) at level L.

1.4 Level pipeline
------------------

Each side issues at most one operation every two cycles, always on one parity
of the cycle count: the rise side on even cycles and the fall side on odd
cycles. An operation issued in cycle c is in stage L in cycle c + L.

Stage L reads the family of p's children in its own cycle and selects among
them. For a memory level the read is synchronous, so the address is the child
index chosen by stage L - 1 in the cycle before, taken straight from that
stage's select logic. The row of level L that holds p was read for stage L - 1
one cycle earlier and is kept in a row register. Stage L writes p's new value
into that row and puts the row with its address into a pending-write
register, and the memory is written from it in the next cycle. The schedule
of one operation issued in cycle c, for a memory level L, is below.

===========  ======================================================
edge         level L memory
===========  ======================================================
c + L - 1    read of the family (row = node of stage L - 1)
c + L        read data captured in the row register for stage L
c + L + 1    stage L's result captured in the pending-write register
c + L + 2    row written from the pending-write register
===========  ======================================================

Reads therefore fall on edges of one parity and writes on the other, and one
port serves each memory. The next operation of the same side reads level L at
edge c + L + 1, while the pending write of this one is still waiting, so the
pending row is forwarded into that read's data whenever the two row addresses
are equal. The equality is computed one cycle ahead and held in a register, so
the forwarding multiplexer's select comes from a flop. One forwarding source
is enough, because the write of the operation before has already reached the
memory. Flop levels are written at the end of the stage and need no
forwarding.

The memory addresses are driven as follows: from the row-clear counter while
the lane clears its memories, from the pending-write register in the write
parity and from the previous stage's select logic in the read parity. The
parity select comes from a register.

1.5 Critical loop
-----------------

With five levels the longest paths are stages 2 and 3. The level-3 macro's
256-bit read data passes the forwarding multiplexer and the select into the
level-2 slot and the level-4 read address, and the level-4 read data passes
the same logic into the level-3 pending row. With six levels the level-5
pair adds the same loop at stage 4. For a pop the select compares the four
child keys in six parallel 44-bit comparators and drives a one-hot 4:1
multiplexer. For an insert it
compares the incoming key with p and finds the first child with vacancy.
Sequence comparison is modulo 2\ :sup:`24`.

The loop budget at the slow corner is below. The SRAM figures come from the
kit's typical-only views with a 10% derate.

================================================  =======
item                                              ps
================================================  =======
period                                            1,111
setup uncertainty, 3%                             34
memory clock to output, 218 + 10%                 240
memory setup, 50 + 10%                            55
clock skew and OCV on launch and capture clocks   40
left for wires, forwarding and select             742
================================================  =======

1.6 Ingress
-----------

The ingress holds an eight-entry command queue for each side and schedules
each side's operations on its parity. At acceptance a command's trigger is
turned into an offset and checked against the band, and its side is
looked up.

Order against price events is kept as follows. An event's price is turned
into a key for each side (section 4.2 of the interface specification, with
the rise side ignoring prices below the band and the fall side prices above
it). For each side, the event's key is merged into the youngest command queued
on that side, or into the side's watermark if its queue is empty. Merging keeps
the highest rise key or the lowest fall key seen. A side issues, in its slot,
the first of:

1. a pop, when the heap is not empty and the root's price is at or beyond the
   watermark (the root is crossed) and a release credit is free;
2. the command at the head of the queue, when the root is not crossed; the
   watermark is cleared and the command's merged key, if any, becomes the new
   watermark;
3. a scrub step, when there is no command and the root is not crossed.

A crossed root with no free credit stalls the side. A command is thus issued
only after every event accepted before it has popped all that it triggered,
and an event accepted after a command is applied only after that command. An
insert that is refused (full side or out of band) needs a release credit too,
and so does a scrub delete.

The root is correct one cycle after stage 0, so the crossing test for the
next slot uses the updated root.

1.7 Generation table
--------------------

Each side's table is accessed at most twice per operation, on two fixed
cycles of the side's slot. An insert reads its handle's generation in time for
stage 0. A cancel reads the generation, increments it and writes the row back
in the following cycle. A pop reads the generation of the root's handle as the
pop issues, and the popped order becomes a live release if the two generations
are equal and a drop notice otherwise. The scrub reads generations in cycles
that no operation uses. Because all accesses follow issue order, the issue
order decides every race between a cancel and a pop, insert or scrub of one
handle.

1.8 Scrub
---------

The scrub walks the side's slots by level and node. For each slot it issues a
probe, reads the returned handle's generation, and if the slot holds a stale
copy it issues a delete at that slot, provided no other operation of the side
has issued since the probe and a release credit is free. Otherwise the step
is abandoned and the walk goes on. Because the probe travels through the
pipeline in issue order, it sees every earlier operation's result.

1.9 Release queue and credits
-----------------------------

The release queue holds eight releases in arrival order, seven in its entries
and one in the output register that drives ``rel_valid`` and ``rel_data``.
Queue entries and command-queue entries are written through clock gates
rather than hold multiplexers. One credit counter covers both sides.
A pop, a refused insert or a scrub delete takes a credit when it issues, and
a credit returns when a release leaves the lane. Because the two sides issue on
opposite parities, at most one side takes a credit in any cycle.

1.10 Latency
------------

The event is registered at the lane's port. In the next cycle its key is
formed, merged and compared with the root, and a pop issues in the side's next
slot. The generation is read and compared as the pop issues, and the release
reaches the output register one or two cycles later. The first triggered order
leaves 4 to 5 cycles after its event is presented.

2 Top
=====

The top's units are below.

=====================  =========================================================
unit                   function
=====================  =========================================================
``sts_cmd_router``     contract match from the port into a registered lane
                       select, then the selected lane's own command register;
                       fixed two-cycle latency; discards and counts unbound
                       commands; drives ``cmd_ready`` from the lanes' credits
``sts_evt_broadcast``  the same match and registers for events, with the same
                       two-cycle latency
``sts_rel_merge``      three levels of registered two-input round-robin nodes,
                       adding the lane number; the root drives ``rel_``
``sts_ring_ctrl``      ring frames on ``ring_clk``, a request and acknowledge
                       handshake into ``core_clk``, the chain master, the
                       binding table and the top registers
``sts_feed_slice``     one full register slice of the stream, used twice; its
                       data and skid registers are written through one clock
                       gate for each 64 bits
``sts_reset_sync``     the reset synchronizers of the three domains
=====================  =========================================================

The configuration chain returns from ``u_lane7`` to the ring controller
through one register stage, because that wire crosses the die.

The ring handshake carries a held request word and a returned word, each
qualified by a toggle that is synchronized into the other domain. Each of
``ring_rst_n`` and ``core_rst_n`` is synchronized into both domains, and both
halves of the handshake are held in reset while either is asserted, so the
toggles always restart together. The minimum reset length of 100 ns is ten
``ring_clk`` cycles, which covers two synchronizer stages in the slower domain
with margin.

3 Floorplan
===========

3.1 Lane
--------

The lane's core was derived at run 08 from 53% utilization, counted as
standard-cell area plus macro area over core area on the scan netlist at
floorplan, and an aspect of 1.4. Since then the core is fixed in the lane's
floorplan settings, and the floorplan stops if the utilization rises above
56%, so an RTL change that grows the netlist cannot grow the outline. The
table gives the derivation and the figures of run 13, whose netlist has
46,691 synthesized cells.

================================  ================  ====================
item                              run 08            run 13
================================  ================  ====================
macro area, six macros            6,926.6 um2       6,926.6 um2
standard-cell area, scan netlist  6,371.8 um2       6,420.0 um2
core area                         25,091 um2        25,101 um2
utilization at floorplan          53.0%             53.2%
core                              187.4 x 133.9 um  187.434 x 133.920 um
die, core inset by two rows       188.5 x 135.0 um  188.514 x 135.000 um
================================  ================  ====================

The die of 25,449 um2 lies within the specification's outline of 25,450 um2.

The rise side sits in the west half and the fall side in the east half as
mirror images. In each half the level-3 and level-4 macros face each other
across the stage logic that reads one and addresses the other, and the
generation table stands beside the ingress near the north edge. Levels 0 to
2, the ingress and the release queue fill the centre column. Commands,
events, the clock, the reset and the configuration chain enter at the north
edge centre, releases leave at the south edge centre, and the scan pins sit
on the west edge. Macros are placed at R0 or MY with their pins on the M4
tracks, and flush with the core edge where a row beside them would be under
14 um. Signals route on M2 to M6.

3.2 Top
-------

The top places the eight lanes at R0 in two rows of four, ``u_lane0`` to
``u_lane3`` in the north row from west to east and ``u_lane4`` to
``u_lane7`` in the south row, with channels between and around them. Lane
origins are snapped to 0.576 um in x (the M3, M5 and M7 pitches) and 0.192
um in y (the M4 and M6 pitches), so that the lanes' pins stay on the top's
tracks. The outline follows as below.

=====================  ==========================================  ==========
item                   derivation                                  value
=====================  ==========================================  ==========
north-south channel    lane pitch less lane width, at most 12 um   11.934 um
east-west channel      lane pitch less lane height, at most 12 um  11.880 um
die width              5 channels and 4 lanes                      813.312 um
die height             3 channels and 2 lanes                      305.664 um
die area               within the outline of 248,601 um2           248,601 um2
=====================  ==========================================  ==========

Over a lane the top routes only on M7, which runs north to south, so every
east-west wire of the top runs in the north (N), centre (C) or south (S)
channel on M2, M4 and M6. The track budget of one east-west channel of
11.88 um is below. The M2 rails of the 22 rows take one track each, and the
global router holds back 25% of M2 and 15% of M4 and M6 as its reserve.

=====  ========  ======  ============  ===============
layer  pitch     tracks  less rails    less reserve
=====  ========  ======  ============  ===============
M2     0.039 um  304     282           211
M4     0.048 um  247     247           210
M6     0.064 um  185     185           157
total                                  578
=====  ========  ======  ============  ===============

The stream's 577 bits are split over the channels by clock-gate group, so
that the 64 registers below each gate stand in one channel: bits 0 to 191 in
N, 192 to 383 with the control in C and 384 to 576 in S. A group split over
two channels hung its registers up to 130 um apart below one gate, and its
latest register missed the port-register skew of ``feed_clk`` (78.3 ps
against 62.05 ps, run 17). Beside the stream, N carries the commands and
events to the north row of lanes, C carries the north row's releases and the
south row's commands and events, and S carries the south row's releases and
the merge to the south edge.

The ranks stand at the crossings of N, C and S with the north-south channels
between columns 0 and 1 and between columns 2 and 3. In C a rank's registers
and each C bit's slice cells (the cells named for the N and S slices below)
fill a region of the north-south channel centred on C, 54 um long at the
rank fill of 0.35, and its bits leave the crossing half upward and half
downward. With the registers alone in it, the placer set the C bits' gates
in channel C just west of the first rank, where their local nets filled M2,
M4 and M6 across one cut (157 overflowing gcells, run 25a; 5 with the gates
in the region, run 25e). In N and S each bit is a slice
of five cells in one row, in the order of the data: the skid register, the
gate that it drives, the multiplexer, the output register and its inverter.
The slices stand in six columns 6.5 um apart, centred on the north-south
channel, with the bits in order from the west column, so that a bit crosses
any vertical cut of the rank on one wire and a clock-gate group keeps to
about two columns. They are fixed for global placement and released after
it. The region that let the placer scatter these cells carried 650 to 740
wires at the edges of the crossings against the budget of 578 (run 20, 951
overflowing gcells at global route), so finding R8 was a matter of the
ranks' placement and not of the track budget.

Commands and events enter at the north edge centre, and the root of the
release merge drives the south edge centre. The ring controller stands in
the west channel.

The command router and the event broadcast match the contract of each
arriving port word against the eight bound contracts in the cycle it
arrives. The binding table (136 registers) stays with the ring controller in
the west channel. The match cones, their lane registers and the valid
registers beside them (``held_valid`` of the router and the broadcast) stand
in a
region of channel N, 50 um long, that ends 16 um west of the first rank's
north-south channel. The table's bits then keep clear of the rank, and the
port paths from the command pins are about 150 um shorter than with the
match beside the table, where the placer had put it (setup at placement
+61.2 ps against +1.2 ps on one floorplan). Moving the table to the pins as
well took its write data and read-back across the first rank, and global
route read -739 ps on the table's write path (run 16).

4 Clocks and test
=================

4.1 Lane
--------

The lane's ``core_clk`` enters at its north edge centre. Its tree is built
on the registers with the macro clock pins disconnected, and the macros are
then hung on the nearest leaf of the register tree, so that they are
clocked with the registers that they talk to. Tree buffers whose sinks see
more than 50 ps at SS take the next stronger buffer, and clock nets longer
than 50 um are split, because the estimate at the tree fell short of the
routed clock slew (runs records 10 and 13). Run 13 routed to an insertion of
268 to 398 ps at SS (mean at the port registers 331 ps), port skew 22.7 ps
and clock slew 40.6 ps at TT.

4.2 Top
-------

The top's ``core_clk`` is a trunk of BUFx12 repeaters, at most 90 um apart
on the channels' centre lines, from the port on the north edge to the
crossings of the north-south channels with N, C and S. From there a leaf
runs above each lane column, and each register region (a channel segment
beside one lane column, or one clock gate) gets a tap of its own, below
which the tree builder builds the tree. Each lane's clock pin has a driver
just outside it. Delay stages then balance the taps and lane drivers to
one target, which is set so that the lanes' internal
registers and the top's registers are clocked together:

* top register taps at the latest tap's arrival, T
* lane clock pins at T less the lane's insertion delay, taken from its SS
  timing view midway between its shortest and longest branch (299.9 ps on
  the views of run 16)

The delay stages are HB1xp67 cells of the trunk's flavour, about 21 ps a
stage at SS (21.6, 20.7 and 22.0 ps in the three balancing passes of run
28). They were BUFx4 (about 24 ps) up to run 27, whose ten or more stages
beside each of ``feed_clk``'s channel S gates drew the die's worst VSS drop
(section 5): an HB1xp67 gives 19.0 ps at SS for 0.57 uW at TT where a BUFx4
gives 24.1 ps for 2.12 uW, a chain of six with one stage as load and two
toggles a cycle, so the same delay costs 2.8 times less power. Its delay
scales from SS to FF by 1.9, a BUFx4's by 1.7, so at FF each 100 ps of
chain at SS arrives about 5.5 ps earlier than a BUFx4 chain would; run 28's
longest chain, 25 stages at ``feed_clk_tap_C0``, is about 525 ps at SS.

``core_clk``'s port registers (those on a path from or to a port, 169 at
sign-off) get taps of their own: in each region they form one tap, or
several where they stand more than 50 um apart (single linkage at the leaf
wire length), hung on the region's own leaf. The balancing sets a tap's
mean arrival, not the spread of the branches below it, and up to run 28 the
port registers shared their regions' taps: the 16 ``held_lane`` registers
of the router and the broadcast sat on late leaves of tap N0, 57 to 59 ps
after the port registers' mean at SS, against the sign-off's 55.55 ps. With
taps of their own, the tree stage put every ``core_clk`` port register
within -8.4 to +10.2 ps of their mean at SS and -27.3 to +19.3 ps at FF, on
run 28's placement and the placement estimate (e86afcf). A single tap for
all of a region's port registers left the reset synchronizer's first stage
(about 100 um west of N0's group) and ``u_cmd_router/cmd_ready`` (about 150
um west of N1's) at +57 and +93 ps, behind the buffers that the tree puts
on a long leaf wire, hence the split. ``feed_clk`` keeps its taps: 1,741 of
its registers are port registers, so its taps' means are theirs already.
Routed and signed off (run 29, runs record 23), ``core_clk``'s port skew is
48.1 ps at SS, 40.9 ps at TT and 36.4 ps at FF, its farthest register the
one register of the S2 port tap, and clock slew at TT is 58.6 ps against 60.

``feed_clk`` runs from the west edge along C to a tap at each stream rank
and at each of the ranks' clock gates, and ``ring_clk`` drives only the ring
port with a stock tree. The targets are port registers within 5% of the
period of their mean at every corner (55.6 ps for ``core_clk`` and 62.1 ps
for ``feed_clk``) and a clock slew of at most 60 ps at TT.

The trunk's segments are set by the repeater distance alone. Leaf nets are
split at 50 um after the tree is built (below), and that split also cut
every 90 um trunk segment in two, so that run 16b reached ``u_lane4``'s
driver through 22 stages (637 ps at SS) and balanced every tap to 949 ps.
The buffers that the split puts on the trunk are now taken out again
(66ca0a0). On the same placement the taps balance to 786 ps, and global
route of run 17 gave the figures below at SS.

===========  ==========  ===========  ==========  =====================
clock        registers   mean (ps)    spread      lane clock pins (ps)
===========  ==========  ===========  ==========  =====================
core_clk     2,398       836.6        +30.1       513 to 551
feed_clk     2,316       723.1        +87.0       \-
ring_clk     75          126.8        +52.4       \-
===========  ==========  ===========  ==========  =====================

The spread is that of every register of the clock; the sign-off bound of
5% applies to the port registers alone. The ``feed_clk`` extreme is a
register of the second stream rank's skid buffer, and the ``ring_clk``
extreme is the ring's reset synchronizer.

The top's registers are clocked about 800 to 840 ps after the port at SS,
72 to 75% of the period, so the 5% OCV derate acts on a long clock path.
Between two registers the common part of the trunk is taken back by the
reconvergence credit. A port path gets no such credit, because its external
delay counts from the clock arrival at a reference register near the mean
(the port budget method of sign-off), so the launch takes the late arrival
of the reference and the capture the early arrival of the port register.
Sign-off picks that register at each corner in a session of its own. The
flow's sessions from the tree on load the slow and the fast corner
together, and there the constraints take the register that sign-off picks
at the slow corner, so that the flow's slow corner times every port as
sign-off's does; the register nearest both corners' means at once lay 42.5
ps later at SS on the stream ports and hid a hold miss there (runs records
19 and 20). A flat session, which links every lane's netlist in, sees the
lanes' registers as well, whose mean lay about 95 ps after the top's at SS
in run 29; there the constraints take the mean of the top's own registers
and the register nearest it, so that flat timing holds the ports to the
sign-off's budgets (runs record 23). On
interim lane views this cost the event inputs 113 ps at SS at global route
(1,074 ps against 960 ps, run 16). With the trunk's splits taken out the
worst port path at global route went from -85.8 ps (run 16b) to -22.6 ps
(run 17), on the same inputs (``evt_data`` into the event broadcast's lane
registers). The insertion that remains is the lane's own (about 300 ps)
on top of about 510 to 550 ps from the port to the lanes' clock pins.

Leaf clock nets longer than 50 um are split, as in the lane, because leaves
of up to 100 um left 32 registers of the second stream rank at 75.3 ps of
clock slew at TT (run 15).

4.3 Test
--------

Every flop maps to a cell with a scan twin and is replaced by its twin after
floorplan. Chains are stitched by location after global placement, one clock
domain a chain and never ending on a synchronizer's first stage, and each
chain of the top ends at the flop nearest its ``scan_out`` port. The lane
has four chains. In shift mode every clock runs at 10 ns.

A scan hop with no cell between its two flops has only the flop's clock to
output against the hold time and the skew. Routing moved that skew by up to
20 ps at FF (run 14), so every scan input with less than 25 ps of hold at
global route in the lane, and 30 ps at the top, gets an RVT delay cell
(HB1xp67) in front of it before hold repair. Shift runs at a tenth of the
function clock, and function holds ``scan_en`` low, so the cells cost no
setup.

5 Power
=======

The block has ``VDD`` and ``VSS`` only. The lane has M1 and M2 rails,
vertical M5 and horizontal M6 straps, and its M6 straps are its supply pins.
M5 straps over each macro join the macro's M4 supply pins. The static
IR-drop budget of 2.5% of the supply on each rail is shared as 0.8% inside
the lane and 1.7% at the top, because the drops add. Each
``fakeram7_64x256`` counts 3.5 mW and each ``fakeram7_256x32`` 1.5 mW.

Run 13's lane draws 40.06 mW at SS on the sustained workload, 32.6 mW of it
in its six macros, and drops 0.38% on VDD and 0.39% on VSS from its own M6
pins, within its 0.8%.

At the top each lane counts its own run's power, so the eight lanes draw
about 320 mW. The grid is sized for that current:

* M7 stubs of 0.544 um, ten to a lane pitch, join the lanes' M6 pins. One
  pair runs down the middle of each north-south channel, and pins on the
  north and south edges keep 1 um clear of each pair's nominal place, since
  an M5 pin over the pair's via stack to the rails shorted to it (28 router
  markers, run 22).
* The via stack from the channel rails to the M7 pairs has a cut pitch of
  80 nm, so that its V6 cuts stand 48 nm apart against the deck's 45 nm;
  pdngen's default put them 34 nm apart (V6.S.1-2-3, run 22).
* M8 straps of 2 um stand in pairs every 6.24 um, since M8 takes at most
  2 um a strap.
* Each rail's M9 is a group of three 2 um straps, 5 um apart, on the bump
  sites at x = 10 + 50k um (VSS) and 35 + 50k um (VDD), so that a bump's
  16 um pad covers its group and feeds all three straps.

The static analysis at sign-off hangs each lane's whole current (63.6 mA)
on its M6 supply straps at the lane's centre column. Three quarters of it
comes down the one M7 stub over that column, and in run 17 the drop into
that node divided as below (mean over the lane current, in mV, from the
analysis' own node voltages and branch currents).

=====  ====  ====
layer  VDD   VSS
=====  ====  ====
M9     0.6   1.4
V8     0.2   0.3
M8     3.9   2.0
V7     0.2   0.2
M7     0.7   0.8
V6     2.0   2.4
M6     3.1   2.8
=====  ====  ====

Run 17's feed points lay on the middle strap of each M9 group only, and it
read 1.78% on VDD and 1.74% on VSS. With the points on all three straps, run
22 reads 1.61% (10.1 mV, at the lane centres) on VDD and 1.53% on VSS, at
the first rank's ``feed_clk`` gates in channel S, against 1.7%. Run 23 added
one more M7 pair either side of each lane's centre stub and moved the bump
columns 12 um west, which took VDD to 1.32%, but VSS rose to 1.96% at those
gates, so that grid was not kept (runs record 18).

The worst VSS node has stayed at those gates since. Up to run 27 the tree
balanced them with ten or more BUFx4 stages each, placed beside the gate,
and run 27 read 1.81% there. With HB1xp67 stages (section 4.2), which draw
2.8 times less power for the same delay, run 28 reads 1.60% (10.1 mV at
``feed_clk_tap_S1_gate24``) on VSS and 1.61% (10.1 mV, at ``u_lane2``) on
VDD, for 336.8 mW in all (runs record 22). Run 29, whose port taps add
their own delay stages in channels N and S, reads 1.594% (10.0 mV, at the
same gate) on VSS and 1.609% on VDD, for 336.96 mW (runs record 23).

6 Stage margins
===============

Each stage's setup WNS at SS must lie within a recorded margin of the WNS
of the same run after detailed routing with extracted parasitics, taken
before the threshold swaps and the closure round, because those steps
repair the very gap that the margin bounds and a later stage only sees what
the estimate gave it. The margins are kept with their basis in the flow's
margin settings, and ``make lane-stage-margins`` and ``top-stage-margins``
check them. A miss stands in the sign-off's pending list under the check's
name, and the check is then open.

============  ======  =======================  ===========  ==========
stage         margin  what the estimate lacks  lane run 31  top run 32
============  ======  =======================  ===========  ==========
placement     60 ps   propagated clocks        47.4 ps      74.1 ps
clock tree    35 ps   the routed wires         37.3 ps      106.4 ps
global route  15 ps   detours and RC error     23.4 ps      83.9 ps
============  ======  =======================  ===========  ==========

Run 31's lane, which run 32 keeps up to its swap round, reads +26.7, +16.6
and +2.7 ps at the three stages against -20.7 ps routed, so the tree and
global route miss their margins. Run 32's top reads +1.0, +33.3 and +10.8
ps against -73.1 ps routed, on a reset path from ``u_reset_sync`` into
``u_evt_broadcast``, so every stage misses; run 31's top read gaps of
49.9, 49.1 and 35.5 ps. On that path the core reset's buffer tree has two
long wires, from ``wire16125`` to ``place13205`` and from ``wire16104`` to
``u_evt_broadcast/_2575_``, which global route read at 63.5 and 54.2 ps
with 192 and 164 ps of slew at their ends and the extraction at 83.2 and
82.1 ps with 251 and 248 ps, and the path from the reset register's clock
pin to the output of ``_2575_`` took 90 ps longer routed than at global
route (runs record 27). The fitted per-layer estimate leaves out via resistance on nets with
many pins (runs record 13), and the placement estimate reads long M2 and M3
nets about 2.7 times short of extraction (runs record 23).
