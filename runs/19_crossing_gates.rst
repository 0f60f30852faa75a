.. ----------------------------------------------------------------------------
.. 19_crossing_gates.rst : the first rank's C gates, V6 cut pitch, scan inputs
.. ----------------------------------------------------------------------------

==================================================================
Runs 25a to 25g: the first rank's C gates, V6 cut pitch, scan inputs
==================================================================

Run 24 (runs record 18) took three changes to global route and left 170
overflowing gcells. This record reads that overflow, finds its cause, and
takes the cure with the other changes through sign-off as run 25e. Every run
here ran under make with ``THREADS=8`` in a work tree of its own, on run
16's lane, and reached global route. Runs 25a and 25b ran side by side with
their processes bound to 7 and 8 of the 15 cores, as did 25c and 25d; 25e
and 25f ran unbound beside them. Only 25e went on to the detailed route,
and 25g took its routed database one stage further.

Grid: V6 cut pitch
==================

The grid's stack from the channel rails (M2) to the M7 pairs had pdngen's
default cuts, and sign-off's deck broke V6.S.1-2-3 35,376 times in it (run
22). The via definitions that pdngen wrote for run 24's floorplan, read back
from the database:

.. code-block:: text

   stack M2 to M7   V2 cuts  V3 cuts  V4 cuts  V5 cuts  V6 cuts, spacing
   default          15       10       9        1        8, 34 nm
   cut pitch 80 nm  7        7        7        1        7, 48 nm

The deck's V6 spacing is 45 nm. With ``-cut_pitch {0.08 0.08}`` on that
connection (6ff9afe) the V6 cuts stand 48 nm apart. The stack's single V5
cut, which carries each rail's current, is unchanged.

Run 24's overflow
=================

Runs 25a and 25b took run 24's flow with the new cut pitch, 25b with run
24's slew margin of 30% at global route and 25a without it (134adde). Both
overflowed (157 and 170 gcells) at the same place, so the margin was not
the cause; it cost 19 ps of setup (+5.3 against -14.1 ps), and it is
dropped. Runs 25c and 25d each took one of run 24's two placement changes
alone:

.. list-table::
   :header-rows: 1

   * - run
     - edge pins clear of the M7 pairs
     - ``held_valid`` in the match region
     - C gates in the rank region
     - overflowing gcells
     - setup at SS (ps)
     - hold at SS / FF (ps)
     - C peak, M2 / M4 / M6 (%)
   * - 22
     - no
     - no
     - no
     - 4
     - +5.0
     - +10.9 / +14.6
     - 99.7 / 100.0 / 94.1
   * - 25a
     - yes
     - yes
     - no
     - 157
     - +5.3
     - +10.2 / +14.4
     - 102.3 / 103.2 / 102.7
   * - 25b (30% slew margin)
     - yes
     - yes
     - no
     - 170
     - -14.1
     - +5.8 / +14.4
     - 103.3 / 103.6 / 102.7
   * - 25c
     - yes
     - no
     - no
     - 9
     - +6.8
     - +10.7 / +14.8
     - 100.0 / 98.0 / 94.7
   * - 25d
     - no
     - yes
     - no
     - 7
     - +9.8
     - +10.5 / +12.2
     - 98.7 / 97.6 / 90.4
   * - 25e
     - yes
     - yes
     - yes
     - 5
     - +8.5
     - +16.1 / +12.3
     - 88.3 / 94.0 / 84.5

Neither change alone overflows much, and run 22 had channel C at 99.7 to
100% already: the crossing was at its limit, and a small change of the
placement tipped it. A map of the global-route grid's use against capacity
around the first rank (run 25a's database, gcells 0.57 um square) showed
where: every horizontal layer of channel C is full over the 3 um just west
of the north-south channel (x = 197 to 200 um), while 10 um further west
each layer keeps spare tracks. Run 25a's placement had 257 of the first
rank's cells in channel C between x = 190 and 200 um, run 22's 201. The C
region held only the rank's registers, so the placer set the C bits' gates
(the skid register's loads, the output register's feeders and loads) in the
channel beside it, and their local nets filled the cut.

Each C bit's slice cells, chosen as for the N and S slices, now join the C
region and count in its size (1ae4cef): 963 cells where there were 387, and
the region grows from 41 to 54 um along the north-south channel. Run 25e
keeps one cell of the rank in that stretch of channel C, its C peak falls to
88.3, 94.0 and 84.5%, and its five overflowing gcells are single tracks at
the east edge of the first rank's north crossing, as run 22's four were.
``core_clk`` registers lie within 809.5 and 877.0 ps at SS (mean 835.0), no
longer with ``held_valid`` the latest.

Run 25f took 25e's tree with a 15% slew margin on the last repair at global
route only: it buffered 8 nets, kept setup at +8.5 ps, took FF hold from
+12.3 to +8.0 ps and overflowed 6 gcells. Its margin reached too few of the
nets that miss after the route, and it was not taken further.

Flat timing: scan inputs in function mode
=========================================

Function mode holds ``scan_en`` at 0 by case analysis, but the kit's scan
flops check SI against the clock with no condition on SE, so flat timing
timed scan hops (``u_lane3`` into ``u_lane4``, ``scan_in`` into
``u_lane0``) in function mode, where they cannot capture. The function
sessions of ``make flat-timing`` now take each SI pin off timing by a false
path where the mode's constants hold that flop's SE at 0, and fail if any
scan flop's SE is not held at 0; that constant is the proof the exception
rests on. Shift sessions time every SI pin. A fault case
(``tests/cases/sts_top_scan_free.sdc``, no case analysis) must fail, and
did: ``63309 scan flops whose SE is not held at 0 in function mode``.

On run 22's databases the slow function session went from -51.7 ps to
-16.2 ps: 63,309 scan inputs taken off, and the remaining misses are
``u_reset_sync/lane_reset_n`` into ``u_lane3``'s level-3 memory control
(nine endpoints, -5.7 to -16.2 ps).

Run 25e: route, repair and sign-off
===================================

``make top-final THREADS=8`` took run 25e from global route through the
detailed route, the swap round and the final views.

.. code-block:: text

   iteration   0      1     2    3   4   5   6   7
   run 22      10711  1054  620  126 78  65  65  46  ... 29 after 20
   run 25e     10564  1104  670  49  23  20  20  0

The route ended clean after 8 iterations in 52 min 22 s on 8 threads. With
the edge pins 1 um clear of the M7 pairs, none of run 22's 28 markers at the
via stacks came back.

.. list-table::
   :header-rows: 1

   * - figure (flow, ps)
     - global route
     - routed
     - after the swap round
   * - setup WNS / TNS at SS
     - +8.5 / 0
     - -48.8 / -449.0
     - -9.1 / -33.5
   * - hold WNS at SS / FF
     - +16.1 / +12.3
     - +10.8 / -8.5
     - +20.9 / +1.1
   * - cells
     - 31,919
     - 31,919
     - 31,919

The swap round made 24 setup, 24 slew and 7 hold swaps. The six paths left
under zero end on gating checks of the first rank's output gates in channel
N (``feed_in_tvalid`` through the valid logic in C to ``u_out_gate`` ENA,
86 ps of setup at SS), which the round does not swap.

Run 25g: clock gates to SLVT, withdrawn
---------------------------------------

A top-only stage after the swap round (92d7e0b, branch ``run25g``) moved
each clock gate that ends a failing setup check to SLVT when that raised its
check and kept the worst slacks: six gates, setup -9.1 to +0.7 ps on the
round's extraction, hold unchanged. The final stage reads the SDC again on
its own extraction, and there the stream's input-delay reference, the
``feed_clk`` register that ``at_mean_arrival`` finds nearest the mean, had
moved: FF hold fell to -39.8 ps on ``feed_out_tready`` into
``u_feed_rank1/in_tready``. The sign-off below ran on run 25g's database,
started before that was read; run 25e's own slack was then signed off alone
(``--only slack``), and the stage is not in the flow.

Sign-off
--------

``signoff run signoff/sts_top.toml --record -j 8`` ran whole on run 25g's
database (run 25e's layout, six clock gates in SLVT), in its work tree with
run 16's lane sign-off (SIGNOFF PASS) beside it, and with the pending rows
of run 22 still listed:

.. code-block:: text

   FAIL  routing      6 of 7 items passed   nothing fails under the pending row: remove the row
   FAIL  drc          3 of 4 items passed   nothing fails under the pending row: remove the row
                      deck on 509 of the die's 2542 windows
   FAIL  clocks       22 of 23 items passed nothing fails under the pending row: remove the row
   OPEN  lvs          6 of 7 items passed   1 shorts: cfg_data[31:16][18] to net12861
   OPEN  electrical   7 of 13 items passed  41 pins over at SS, worst u_feed_rank1/_3537_/A2 0.4618 ns
   FAIL  slack        24 of 30 items passed hold/func/FF -0.039816 ns, feed_out_tready to u_feed_rank1/in_tready
   PASS  ir           VDD 1.6089 % at u_lane2, VSS 1.6165 % at feed_clk_tap_S1_gate24 (at most 1.7)
   PASS  power        336.9 mW
   SIGNOFF FAIL sts_top (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: lvs, electrical

Port skew now passes at every corner (``core_clk`` 46.2 ps at SS against
55.55 ps, ``feed_clk`` 36.8 ps against 62.05 ps), clock slew is 43.4 ps at
TT. The one LVS short joins ``cfg_data[31:16][18]``, which leaves
``u_lane0/cfg_out_data[2]``, to ``net12861``, which enters
``u_lane0/cfg_in_data[14]`` at (110.4, 293.7) um on the lane's north edge;
the router left no marker there, and the short was not read further. The
DRC markers list no V6.S.1-2-3 (35,376 in run 22) and none of the
deck's judged rules on its 509 windows; its 356,562 markers lie in the 18
rules that the tool does not judge. VSS drop rose from 1.53% to 1.62%, again
at the first rank's ``feed_clk`` gates in channel S, within 1.7%; the
thinner V2 to V4 arrays of the rail stacks are a likely part of it, not
measured.

``signoff run signoff/sts_top.toml --only slack`` on run 25e's own database
(an output folder of its own):

.. code-block:: text

   FAIL  slack        26 of 30 items passed
         fail hold/func/SS: -0.012619 ns, feed_out_tready to u_feed_rank1/in_tready$_SDFF_PN0_/D; 1 of 10433 endpoints
         fail hold/func/TT: -0.028216 ns, feed_out_tready to u_feed_rank1/in_tready$_SDFF_PN0_/D; 3 of 10433 endpoints
         (and the same two in shift)
   figures: setup_slack_ns=0.006525 hold_slack_ns=-0.028216

Setup passes at every corner (+6.5 ps at SS) where the flow read -9.1 ps,
for the same reason as the hold miss below: at SS sign-off counts
``feed_in_tvalid``'s input delay from ``u_feed_rank0/in_tready``'s clock
(696.1 ps), the flow's session from ``u_feed_rank1/out_tdata[318]``'s
(738.6 ps), so the gating check of ``g_group[1].u_out_gate`` reads +33.4 ps
at sign-off against -9.1 ps in the flow. Hold at FF passes. In the report, the input
delay of ``feed_out_tready`` counts from ``u_feed_rank0/in_tready``'s clock
(466.4 ps at TT) and the capturing ``u_feed_rank1/in_tready`` is clocked at
585.8 ps. The flow's sessions, with both corners loaded, take another
register as the reference (427.9 ps at FF in a session on the final
database) and time the path as met, so no stage repaired it.

A session in ``sta`` with one corner loaded, on run 25e's final netlist and
extraction with the sign-off's SDC, reproduced the misses (-28.2 ps at TT,
-12.6 ps at SS) and tried slower flavours on the path's data cells:

.. code-block:: text

   swap (cumulative)                      hold TT   hold SS   setup SS
   none                                   -28.2     -12.6     +372.9
   u_feed_rank1/place14171 SLVT to RVT    -16.4      +6.0     +348.4
   u_feed_rank1/_4306_ SLVT to RVT         -6.5     +19.9     +328.8
   u_feed_rank1/_4311_ LVT to RVT          -3.9     +24.7     +321.4

Swaps alone leave TT 3.9 ps short, so the path needs a delay cell, that is
a round that adds cells and routes them on the routed top, or a reference
for the stream's input delays that matches the capturing registers.
``runs/signoff.csv`` holds the whole run's figures with the slack figures of
run 25e's own run (``--only slack --record``).

Own checks on run 25e
=====================

.. code-block:: text

   flat timing slow  func  setup wns     -0.2 tns       -0.2  hold wns    -12.6
   flat timing slow  shift setup wns    410.9 tns        0.0  hold wns    -12.6
   flat timing fast  func  setup wns    144.8 tns        0.0  hold wns      1.1
   flat timing fast  shift setup wns    653.4 tns        0.0  hold wns    -39.8
   place       +25.2     -9.1     34.3     60.0  ok
   cts         +19.1     -9.1     28.2     35.0  ok
   groute       +8.5     -9.1     17.6     15.0  FAIL
   M7         387     12.50    12.50     -0.0    0.1254   0.1468    -14.6  FAIL C
   SCAN SHIFT PASS (sts_top)

Flat timing's misses are the sign-off hold path above and ``cmd_data[87]``
into ``u_cmd_router/held_lane[3]`` at -0.2 ps; ``lane_reset_n`` into
``u_lane3`` no longer misses. The stage margins compare against the flow's
final WNS (-9.1 ps), not sign-off's. The scan shift of run 25g's netlist
first stopped on a clock gate in SLVT, which its simulation models lacked;
with each flavour modelled (6f63196, 171bd98 on the main line) it passed
there and on run 25e.

The slew round on branch ``slew-round``
=======================================

A round that buffers on the routed top's extraction, legalises only the new
and resized cells and routes the changed nets again (``repair_design``,
``global_route -start_incremental``, ``detailed_route``) was tried outside
make on run 22's swap-round database with 6 threads: 69 pins over the slew
limit before, 15 nets repaired with 10 buffers, 20 nets routed again. The
detailed route reworked the whole die: 408, 34, 31 ... 22 markers in 20
iterations in about 1 h 15 min, and the run was stopped before its reports,
so its slew figure after repair is not known. It is kept on its branch
(eed41d3) and not wired into make.

What went unchecked
===================

* The whole sign-off ran on run 25g's database, not run 25e's; run 25e was
  signed off for slack alone. Routing, DRC, LVS, IR drop, power, clocks and
  electrical of run 25e's layout are read from run 25g's run, whose layout
  differs in the flavour of six clock gates.
* The DRC deck ran on 509 of the die's 2,542 windows.
* ``make own-check-faults`` ran whole on run 25e after the new flat-timing
  case joined it: every own check failed on its bad input. The correlation
  faults (``make correlation-check-faults``) were not run again.
* Runs 25a to 25d and 25f stopped at global route; no run of this record
  started from an empty build folder, and each held run 16's lane.
* The flow's timing sessions load both corners, so the SDC's
  ``at_mean_arrival`` picks one reference register for both, while sign-off
  picks one a corner. Which stages this misleads beyond the stream's ports
  was not read.
