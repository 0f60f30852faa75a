.. ----------------------------------------------------------------------------
.. 27_top_closure_mend.rst : top closure round, mend stage and sign-off, run 33
.. ----------------------------------------------------------------------------

==========================================================================
Run 33: top closure round, mend stage and sign-off of the mended RTL
==========================================================================

Run 33 continues run 32 on its build folder: the top's closure round ran
from run 32's swap round, and a new stage after it, ``6_mend``, mends what
the round left. Everything before the closure round is run 32's (runs
record 26): the lane up to its swap round from run 31, its slew round,
final and views from run 32, and the top from synthesis to its swap round
from run 32.

1 Closure round
===============

``make top-final THREADS=8`` at bc41d9d, from 06:24; the closure round
ended at 07:27 and the final stage at 07:29.

.. code-block:: text

   fix_before: setup +5.4 ps, hold -8.2 ps at SS, +6.6 ps at FF
   port skew: u_reset_sync/u_feed.stage_first$_DFF_P_/CLK -64.6 ps at fast, 1.04 of the limit
   port skew: clkbuf_1_0__f_feed_clk_tap_C0_out BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, worst 1.04 to 1.01 of the limit
   fix: 2001 port registers, 1 tree cells swapped, farthest u_reset_sync/u_feed.stage_first$_DFF_P_/CLK at -62.7 ps (fast), 1.01 of the limit
   fix: 146 pins over the slew limit, 2 endpoints under 5 ps of hold, 1 nets under router markers
   fix: u_feed_rank0/skid_beat[287]$_DFF_P_/D hold -8.2 to 37.1 ps
   fix: u_feed_rank0/skid_beat[279]$_DFF_P_/D hold 0.4 to 34.2 ps
   fix: 16 nets to repair for slew ...
   fix: 2 hold cells, 34 cells new or changed, 53 nets to route again
   fix: slew pins 146 to 1, ...; setup 5.4 to 4.7 ps, hold -8.2 to 6.6 ps (scan_en free before); 53 nets routed again in 1 router runs, 2 markers

The split port trees of run 32 left the round no ``core_clk`` port
register to move: the farthest register on the flow's count is the first
stage of the ``feed_clk`` reset synchronizer, which the sign-off does not
count (README, open work). The router ran 63 passes, from 908 markers in
the first to the same 2 M6 shorts of ``u_evt_broadcast/net16099`` that run
32's route had left, and one pin stayed over the slew limit,
``place14319/A`` at 320.9 ps at SS.

A sign-off run of some checks on that final database
(``signoff run signoff/sts_top.toml -j 6 --only
parasitics,electrical,slack,corners,clocks,routing,lvs``, its own output
folder, not a sign-off) agreed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place14319/A 0.3209 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place14319/A 0.3209 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VSS to u_evt_broadcast/net16099
   PASS  clocks       22 of 22 items passed
   FAIL  routing      4 of 6 items passed
           fail rules/Short/M6: 2 ... at 199.326 251.728 um ...
   figures: wire_length_um=8.769e+05 period_ns=1.111 setup_slack_ns=0.004728 hold_slack_ns=0.006196

Setup, hold and port skew passed there; only the slew pin and the short
failed.

2 The two faults
================

``place14319/A`` is the load of ``cfg_data[31:16][21]``, which
``u_lane0``'s output ``cfg_out_data[5]`` drives over 150 um of wire along
the north edge (M4 and M6 at y = 294.35 um) to the BUFx3 that placement put
beside ``u_lane1``. No threshold flavour of the driver exists, so neither
the swap round nor the closure round's own slew repair, whose estimate read
it under the limit, mended it.

``u_evt_broadcast/net16099`` runs from ``wire16108`` in channel N (185.2,
294.6 um) to ``wire16107`` in the channel between ``u_lane0`` and
``u_lane1`` (201.3, 214.1 um). Its global route runs down M7 in the gcell
column over ``u_lane0``'s east edge (198.93 to 199.50 um) and steps east on
M6 at y = 253.7 um. Under that column the lane's obstructions cover M1 to
M6 up to x = 199.643 um and its VSS and VDD pins fill the rows between
them, so the router has no legal place to come down, and it put the M6
step on a VSS pin.

The closure round strips the wires of a marker net and routes it again, and
so did the first run of the mend stage, with a blockage over the marker.
Both met the lane again (the mend stage's first run: 5 markers on M4, M5
and M6 at y = 249.2 um, same column). A trial on the closure round's
database showed why: the incremental global route of a new OpenROAD
session reported ``rerouting 0 nets`` after the net's wires were stripped,
after one of its cells was moved and put back, and after one of its pins
was disconnected and connected again, and its demand map was empty. A net
that it did not make keeps its old guide. Destroyed and made again with the
same pins, the net was routed anew (``rerouting 1 nets``): down M3 in the
column at the lane's edge (199.50 to 200.07 um), where the strip between
the lane's obstructions and its outline and the channel hold free tracks.

3 Mend stage
============

``flow/sts_top_mend.tcl`` (stage ``6_mend``, ``make top-mend``) runs after
the closure round on its extraction and feeds the final stage:

* a pin over the slew limit gets its driver's faster threshold flavour
  where that brings it 2 ps under the limit within the setup and hold
  floors, and otherwise, where its setup slack has 30 ps of room, a BUFx4f
  halfway between the driver's pin and its own;
* each of the closure round's markers gets a routing blockage on its layer
  over its box, widened by 0.5 um, and its nets are made anew, so that the
  global router routes them again;
* the new cell alone is legalised, the changed nets are routed, and the
  blockages are removed before the database is saved.

Runs of the stage on the closure round's database (8 threads):

.. table:: Mend stage runs
   :widths: auto

   ======  ========  =============================================  ===================================
   run     commit    change                                         result
   ======  ========  =============================================  ===================================
   1       5564799   flavour swaps and marker blockages             stopped before routing: the pin's
                                                                    driver is a lane
   \-      f311d27   halfway buffer                                 stopped with a Tcl error: the new
                                                                    cell's name has a number appended
   2       7f8aa02   halfway buffer; the marker net only stripped   slew pins 1 to 0; markers 2 to 5
                                                                    (same lane edge, 60 passes)
   3       ec7565a   marker nets made anew                          slew pins 0; markers 2 to 1 (M6 at
                                                                    y = 286.8 um, same lane edge, 64
                                                                    passes)
   4       00329b5   the new guides widened by one gcell            slew pins 0; markers 2 to 0 in 4
                                                                    passes; setup +4.8 ps, hold +8.7 /
                                                                    +6.6 ps
   ======  ========  =============================================  ===================================

In run 3 the net's new guide ran down M3 in the gcell column at the lane's
edge (199.50 to 200.07 um). The top's floorplan blocks M1 to M5 over each
lane up to 0.3 um inside its outline and M6 over the whole outline, so that
column leaves M1 to M5 a 0.3 um strip and M6 nothing. The router took the
net down M5 in the strip and, at y = 286.8 um, up through V5 and V6 to M7,
whose M6 landing lies in the M6 blockage. Run 4 widens each new guide of a
marker net by one gcell (0.57 um) on every side, and the router took M5 at
x = 200.412 um in the channel, with its step to M7 at y = 293.2 um east of
the lane's outline.

Run 4 (``make top-mend THREADS=8`` at 00329b5, 10:27 to 11:25, of which 49
minutes in the router) ends:

.. code-block:: text

   mend: place14319/A buffered by mend_slew022722 at 181.272 294.223, setup 429.4 ps before
   mend: 3 nets to route again, 1 of them made anew
   mend: 15 guides of u_evt_broadcast/net16099 widened by 1 gcells (0.57 um)
   router passes: 32, 6, 5, 0 markers
   mend: slew pins 1 to 0, 0 drivers swapped, 1 buffers; markers 2 to 0 in 1 router runs, 3 nets routed again; setup 4.7 to 4.8 ps, hold 6.6 to 6.6 ps (scan_en free)

The final stage (``make top-final THREADS=8``, 11:25 to 11:28) read
``6_mend.odb``; its electrical report lists no pin over a limit. Each
router run of the stage took 45 to 50 minutes, nearly all of it in the
router's first two passes over the whole top.

The closure round's own handling of marker nets (``flow/sts_top_fix.tcl``)
strips their wires only, so its router meets the same guide again; it was
left as it is, since a change there reruns the round, and the mend stage
now takes those nets.

The core reset path that set run 32's routed WNS (-73.1 ps) was traced on
the route stage's reports: the reset tree's wires from ``wire16125`` to
``place13205`` and from ``wire16104`` to ``u_evt_broadcast/_2575_`` read
63.5 and 54.2 ps at global route (192 and 164 ps of slew at their ends) and
83.2 and 82.1 ps extracted (251 and 248 ps), and the path from the reset
register's clock pin to the output of ``_2575_`` took 90 ps longer routed
(820.0 ps against 730.0). The same long-wire shortfall of the estimate is
recorded in runs record 23; no flow change was made for it.

4 Sign-off
==========

``make -j2 signoff THREADS=8`` at 00329b5 in the work tree of the same
build folder, from 11:29 (the lane's sign-off first, the own checks beside
it, then the top's sign-off); ``make handoff THREADS=8`` ran beside the
top's sign-off from 11:58.

.. code-block:: text

   SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing: PASS (exit 0)
   lane-rc-correlation: PASS (exit 0)
   lane-reset-xcheck: PASS (exit 0)
   lane-scan-shift: PASS (exit 0)
   lane-stage-margins: OPEN (exit 0)
   top-rc-correlation: PASS (exit 0)
   top-reset-xcheck: PASS (exit 0)
   top-scan-shift: PASS (exit 0)
   top-stage-margins: OPEN (exit 0)
   HANDOFF REFERENCE PASS: build/handoff/sts_top/sts_top_func.sdc names the register of core_clk, feed_clk, ring_clk that the sign-off takes at SS (2874 port delays)
   HANDOFF REFERENCE PASS: build/handoff/sts_top/sts_top_shift.sdc names the register of core_clk, feed_clk, ring_clk that the sign-off takes at SS (2874 port delays)
   HANDOFF PASS: every view of sts_lane and sts_top in build/handoff

The lane's sign-off repeats run 32's figures (setup +14.8 ps at SS, hold
+9.1 ps at FF, 40.10 mW, mutants 26 of 30 and 18 of 20), as its databases
are run 32's. Top figures:

.. code-block:: text

   figures: bench_side_mops=457.1 bench_cycles=8015 synth_cells=20117 die_area_um2=2.486e+05 core_area_um2=2.4836e+05 cell_area_um2=4742.5 wire_length_um=8.7691e+05 power_mw=337.02 period_ns=1.111 setup_slack_ns=0.004823 hold_slack_ns=0.006198 timed_endpoints=22216 exceptions=8 excepted_endpoints=264
   clocks: port skew 52.4 ps (limit 55.55), clock slew 36.0 ps, clock skew 134.3 ps
   drc: PASS, 3 of 3, the deck on 509 of the die's 2542 windows (4,927 s)
   flat timing slow  func  setup wns      4.8 tns        0.0  hold wns      8.7 tns        0.0  unannotated 0  659 s
   flat timing slow  shift setup wns    421.2 tns        0.0  hold wns     19.5 tns        0.0  unannotated 0  412 s
   flat timing fast  func  setup wns    193.9 tns        0.0  hold wns      6.2 tns        0.0  unannotated 0  516 s
   flat timing fast  shift setup wns    628.0 tns        0.0  hold wns      6.2 tns        0.0  unannotated 0  405 s
   ir: VDD 1.61 %, VSS 1.36 % (static, at the 864 and 750 points of power.sources)
   top-rc-correlation: M5 C +7.4 % (539 nets), M3 C -2.7 %, M7 C +2.9 %, every R within 0.1 %

The top's mutant survivors: 13 (all; a stuck address bit of a lane's
level-3 heap memory) and 93, 95 and 105 (control; the lane's scrub logic),
29 of 30 and 17 of 20 caught. The stage-margin checks stay OPEN on the
rows of ``signoff/pending`` (top: 74.1, 106.4 and 83.9 ps against -73.1
ps routed; lane: 37.3 and 23.4 ps against -20.7 ps).

The hand-off SDC of the top names, at SS, ``u_rel_merge/g_quad[0].u_node.
skid_data[112]`` for ``core_clk`` in both modes, ``u_feed_rank0/skid_beat
[350]`` (function) and ``u_feed_rank0/in_tready`` (shift) for
``feed_clk``, and ``u_ring_ctrl/request_word[0]`` for ``ring_clk``.

Not run
=======

* A rebuild of both levels from an empty build folder on the mended RTL;
  this layout's stages come from runs 31, 32 and 33 on one folder.
* ``make ci`` and ``make own-check-faults`` at this record's commits.
* A second run of the mend stage to check that it repeats.
