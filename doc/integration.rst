.. ----------------------------------------------------------------------------
.. integration.rst : requirements on the chip that carries the block
.. ----------------------------------------------------------------------------

===================
Integration notes
===================

Each engine chip carries two ``sts_top`` blocks, one for each matching core.
In run 29 the block is a hard macro of 813.312 x 305.664 um that contains
eight copies of the hardened lane partition (``sts_lane``, 188.514 x 135.0 um,
run 27) in two rows of four, and it is delivered as the views of section 7.
This document states what the chip must provide and what it may rely on.
Every measured figure names the run that produced it. Figures of run 29 are
those of the final databases of ``make top-eco`` and ``make top-final
THREADS=8`` at commit 436c632 on the lane of run 27 (built at 3c57736), as
recorded in runs record 23. Each level gave SIGNOFF PASS in its own run
(lane run 27, top run 29, signed off at 0bcf65b); the block counts as signed
off only once one ``make -j2 signoff`` run from a clean checkout repeats
both (see the README).
Budgets, periods and reset lengths are set by the constraints and the
interface specification, not by a run.

1 Placement and pins
====================

1.1 Pins
--------

The block's pins sit on the edges below. The chip's routing to them must
arrive from outside the block on the pin's own layer. Positions are in um
from the block's lower-left corner and come from the final layout of run 29,
read from its database.

===========================================  =====  =====  ============================
pins                                         edge   layer  position
===========================================  =====  =====  ============================
``cmd_*``, ``evt_*``                         north  M5     x 402.0 to 524.9
``core_clk``, ``core_rst_n``                 north  M5     x 523.3 and 410.7
``scan_en``, ``scan_in``, ``scan_out``       north  M5     x 288.2 to 525.1
``rel_*``                                    south  M5     x 404.3 to 411.0
``feed_in_*``, ``feed_clk``, ``feed_rst_n``  west   M4,    y 2.7 to 303.9, in the three
                                                    M6     channel rows; the clock and
                                                           reset at y 160.9 and 160.8
``ring_*``, ``ring_clk``, ``ring_rst_n``     west   M4     y 213.8 to 215.5
``feed_out_*``                               east   M4,    y 1.8 to 303.0, in the three
                                                    M6     channel rows
``VDD``, ``VSS``                             top    M9     the M9 straps of section 4
===========================================  =====  =====  ============================

The stream's bits are split over the north, centre and south channel rows by
bit number (0 to 140 north, 141 to 338 with the valid, ready and last bits in
the centre, 339 to 511 and the keep bits south). Each bit enters and leaves
in the same channel row.

1.2 Layers over the block
-------------------------

The block uses every layer from M1 to M9 over its whole outline, with
signals on M2 to M7 and supply straps up to M9. Its abstract obstructs M1 to
M9 across the outline, so the chip must not route over the block, and it
joins the block's supply only at the M9 pins.

2 Clocks
========

The three clocks are asynchronous to each other and need no phase
relationship. The constraints time every port against the clock as it
reaches the block's own registers, so the chip needs the mean clock arrival
inside the block from the pin. It is given below in ps, measured over the
top's registers (the lanes' registers and the memories are left out) on the
final layout of run 29 with extracted parasitics, in function mode, as
measured by ``make handoff`` at 1dea219.

============  =====  ===============  =======  =======  =======
clock         edge   period (ps)      SS       TT       FF
============  =====  ===============  =======  =======  =======
core_clk      north  1,111            823.8    619.2    500.8
feed_clk      west   1,241            668.4    505.9    411.2
ring_clk      west   10,000           106.7    79.1     63.5
============  =====  ===============  =======  =======  =======

In shift mode every clock runs at 10,000 ps, and the mean arrival of
``feed_clk`` becomes 672.2, 495.6 and 392.8 ps on the same databases. The
others do not change.

A signed-off block keeps the clock arrival at every port register within 5%
of the period of the mean (55.55 ps for ``core_clk`` and 62.05 ps for
``feed_clk``). Run 29's sign-off meets this at every corner: the widest
distance from the mean is 48.1, 40.9 and 36.4 ps for ``core_clk`` at SS, TT
and FF (``u_rel_merge/g_pair[3].u_node.skid_data[5]``), and 21.5, 27.0 and
32.5 ps for ``feed_clk``.

3 Port timing
=============

3.1 Budgets
-----------

Each port's budget is counted from the clock edge at the mean arrival of
section 2. An input must reach its pin within the budget after that edge,
and an output leaves the block early enough that the chip's path from the
pin to its capturing register, with that register's setup, may take the
whole budget. The constraints name one register of each clock whose clock
pin lies nearest the mean (``-reference_pin``). The sign-off times one corner
a session and takes that register at each corner. The handed-over SDC names
the register that it takes at SS, and ``make handoff`` fails if a written SDC
names any other. The budgets assume that
``BUFx2_ASAP7_75t_R`` drives every input, the clock pins included, and that
10 fF loads every output. They are given below in ps, and the minimum delay
of every port is 0.

=====================================================  ========  =====  =====  =====
ports                                                  clock     in     out    shift
=====================================================  ========  =====  =====  =====
``cmd_valid``, ``cmd_data``, ``evt_*``, ``cmd_ready``  core_clk  500    500    4,000
``rel_ready``, ``rel_valid``, ``rel_data``             core_clk  445    445    4,000
``feed_in_*``, ``feed_out_tready``                     feed_clk  620    \-     4,000
``feed_in_tready``, ``feed_out_*``                     feed_clk  \-     560    4,000
``ring_*``                                             ring_clk  4,000  4,000  4,000
``scan_in[3:0]``, ``scan_out[3:0]``                    core_clk  555.5  555.5  4,000
``scan_in[6:4]``, ``scan_out[6:4]``                    feed_clk  620.5  620.5  4,000
``scan_in[7]``, ``scan_out[7]``                        ring_clk  5,000  5,000  4,000
=====================================================  ========  =====  =====  =====

The scan pins carry no data in function mode and take half their chain
clock's period there. The reset pins are not timed against a clock (section
5).

3.2 Timing at the ports
-----------------------

Run 29 meets the budgets at every corner and mode. Its sign-off gives a
setup slack of +4.8 ps at SS, on ``cmd_data[87]`` into the command router's
``held_lane[6]``, and a hold slack of +4.6 ps at SS (``feed_in_tdata[266]``
into the stream's first rank), +10.0 ps at TT and +7.7 ps at FF. Both
worst paths start at a port, so a budget cannot be widened without a new
run of the block.

4 Power
=======

4.1 Supply straps
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. Its straps in run 17 are
below, and the M9 straps are its supply pins. Positions are in um from the
block's lower-left corner, with k = 0, 1, 2 and so on.

=====  ===========  =====  ============================================
layer  direction    width  position
=====  ===========  =====  ============================================
M9     vertical     2.0    groups of three, 5 um apart, ``VSS`` about
                           x = 10 + 50k and ``VDD`` about x = 35 + 50k
M8     horizontal   2.0    pairs every 6.24 um, 1.12 um apart
M7     vertical     0.544  pairs at a tenth of the lane pitch, over the
                           lanes' M6 supply pins and in each channel
=====  ===========  =====  ============================================

4.2 Bumps and IR drop
---------------------

The chip must feed each rail from bump sites on a 50 um pitch, ``VDD`` rows
at y = 25 + 50k and ``VSS`` rows at y = 50 + 50k, each bump landing on the
rail's M9 strap under a 16 um pad. The block's static IR-drop budget is
2.5% of the supply on each rail, counted from those bumps to the cells. It is
shared as 1.7% at the top and 0.8% inside each lane, so the whole 2.5% lies
inside the block and the chip's own drop to the bumps comes on top.

Run 29's sign-off gives 1.609% (10.1 mV) on ``VDD`` and 1.594% on ``VSS``
at the top, within its 1.7%, with each lane counted at the 40.09 mW of its
own run (run 27, which repeats run 16) and the block at 336.96 mW on the
sustained workload. Inside the lane, run 16 gives 0.35% on ``VDD`` and
0.39% on ``VSS``, within its 0.8%. The
specification gives each ``fakeram7_64x256`` 3.5 mW and each
``fakeram7_256x32`` 1.5 mW, which is 136 mW for the 48 memories of a block.

5 Resets
========

Each reset is asynchronous at the pin and active low, and it may be asserted
at any time. It must be held low for at least the time below on a running
clock, and it may rise on any edge, because each domain synchronizes it with
two flops. The pin's path to every first synchronizer stage is bounded to
1,000 ps, with no hold check. The lengths below and the clear time after
reset are those of the interface specification, section 6.

============  ========  ==========================================
reset         minimum   clears
============  ========  ==========================================
core_rst_n    100 ns    the lanes, the command, event and release
                        paths, the binding table and the core half
                        of the ring handshake
ring_rst_n    100 ns    the ring port and its half of the handshake
feed_rst_n    10 ns     both stream slices
============  ========  ==========================================

After ``core_rst_n`` rises, ``cmd_ready`` stays low until every lane has
cleared its memories, for the number of ``core_clk`` edges that the interface
specification gives in section 6. The four-state reset
simulation passes at both levels, in RTL and in the synthesized netlists
(``make lane-reset-xcheck`` and ``make top-reset-xcheck`` on run 29).

6 Test
======

In shift mode ``scan_en`` is high and every clock runs at 10 ns. The block
has eight scan chains, each in one clock domain, with the lengths below from
the scan reports of run 29 and its lane. Each ``core_clk`` chain runs through the same
chain of the eight lanes and then the top's own flops.

=======  ==========  ===========  =====================================
chain    clock       flops        path
=======  ==========  ===========  =====================================
0 to 2   core_clk    15,232 each  8 lane chains of 1,829, then 600
3        core_clk    15,222       8 lane chains of 1,828, then 598
4 to 6   feed_clk    772 each     the stream ranks
7        ring_clk    75           the ring controller
=======  ==========  ===========  =====================================

Each chain ends at the flop nearest its ``scan_out`` port, and the scan
shift simulation of run 29 shifts every chain of the final netlists of both
levels (``make top-scan-shift``).

7 Hand-off views
================

7.1 Views
---------

``make handoff`` writes the views below from the final databases of both
levels, one folder a level, and fails unless every view is there and holds
data. On run 29 and its lane it gave HANDOFF PASS at 1dea219. The chip needs the top's views. The lane's views serve a flat timing
run and checks inside the block.

=======  =====================================  =====================================
view     top (``sts_top/``)                     lane (``sts_lane/``)
=======  =====================================  =====================================
GDS      ``sts_top.gds``, with the eight        ``sts_lane.gds``
         lanes' layout merged
LEF      ``sts_top.lef``                        ``sts_lane.lef``, the abstract that
                                                the top is built with
Liberty  ``sts_top_SS.lib``, ``_TT``, ``_FF``   ``sts_lane_SS.lib``, ``_TT``, ``_FF``
netlist  ``sts_top.v``, with fill and tap       ``sts_lane.v``, with fill and tap
         cells                                  cells, and ``sts_lane_logic.v``
                                                without them
SPEF     ``sts_top_SS.spef``, ``_TT``, ``_FF``  ``sts_lane_SS.spef``, ``_TT``, ``_FF``
SDC      ``sts_top_func.sdc``,                  ``sts_lane_func.sdc``,
         ``sts_top_shift.sdc``                  ``sts_lane_shift.sdc``
=======  =====================================  =====================================

7.2 Limits of the views
-----------------------

The kit has no layout of the memories, so they are empty cells in both GDS
files, and the chip's DRC and LVS must treat them as black boxes. The top's
abstract keeps its supply pins (the M9 straps, and with them the M8 straps
and the M1 and M2 rails at the outline) under the obstruction of every
layer, so a tool that checks the chip's connections to those pins against
the obstruction reports them. The kit has one set of extraction rules, so the three SPEF files of a
level hold the same extraction under each corner's name. The memories have
only a typical timing view, which every corner reads with a 10% derate, so
arcs through an SRAM are estimates at SS and FF. The top's Liberty views take
each lane from the lane's view of the same corner, and all Liberty views were
written from the function-mode constraints without the clock pin's driving
cell. The top's SPEF holds the top's nets only. A flat timing run reads the
netlists of both levels, the top's SPEF for each copy of the block and the
lane's SPEF for each lane, by instance path. Such a run (``make
flat-timing``) on run 29 and its lane, with the SDC of 1dea219, met every
check: in function mode setup +4.8 ps and hold +4.6 ps at SS, and hold
+7.7 ps at FF; in shift mode hold +24.8 ps at SS and +7.7 ps at FF. Its
function sessions take the scan flops' SI pins off timing where ``scan_en``
is held low, since the scan flop's SI setup arc is not conditioned on it.

7.3 Two copies per chip
-----------------------

The two blocks on a chip are identical and share nothing inside. Each takes
its own clocks, resets, ring and stream, and each is timed against its own
mean clock arrival (section 2), even where one clock source drives both.
Both are placed at R0, each with the bump pattern of section 4 at the same
offset from its lower-left corner, because the IR drop was computed for that
pattern and no other orientation has been checked.
