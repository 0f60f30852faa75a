.. ----------------------------------------------------------------------------
.. 23_port_taps_slew_estimate.rst : port-register taps, slew repair estimate, run 29
.. ----------------------------------------------------------------------------

=====================================================================
Run 29: taps for the port registers, a slew estimate that reads wire
=====================================================================

Runs record 22 left run 28 with two top misses at sign-off: ``core_clk``
port-register skew at SS (58.7 ps against 55.55, 16 of 169 over) and 34
slew pins at SS. This record finds the cause of each, fixes it in the flow,
and rebuilds the top from the clock tree on (run 29). The lane is unchanged
and was not rebuilt; the top reads run 27's lane, as run 28 did.

Port-register skew
==================

An STA probe of run 28's final database (``final.odb`` with ``final.spef``
at both corners, the SDC's own ``::clock_arrival`` as the flow's
``port_skew.tcl`` takes it) gave every ``core_clk`` port register's offset
from their mean. It read 171 registers where sign-off reads 169 (the two
reset synchronizer first stages, see below) and matched sign-off's worst
(``u_cmd_router/held_lane[4]``, +58.7 ps at SS). At SS:

.. code-block:: text

   registers                                   tap, leaf nets                  offset at SS
   u_rel_merge/g_pair[3] skid_data[5]          S2                              -39.2 ps
   u_rel_merge/rel_data (30)                   VS2                             -22 to -19 ps
   u_rel_merge/rel_data (34), rel_valid        S1                              -1 to +1 ps
   u_cmd_router, u_evt_broadcast held_price,
     held_handle, held_op, held_side (77)      N1, clknet_4_8 to clknet_4_15   +25 to +30 ps
   held_valid (2)                              N0, clknet_3_5_0, clknet_3_7_0  +32 ps
   u_cmd_router/cmd_ready                      moved by the closure round      +44 ps
   u_reset_sync/u_core.stage_first             N0, clknet_4_4                  +54 ps
   held_lane (16)                              N0, clknet_4_10, 4_14, 4_15     +57 to +59 ps

The balancing puts delay stages in front of each tap until the mean
arrival of all the registers below it reaches the common target. The port
registers of a region are a handful among its 80 to 350 registers, so
where they sit on the late branches of the tap's tree they stay late
whatever the mean does: the 16 ``held_lane`` registers lie together at
x = 154 to 158 um in channel N and hang on three of N0's 16 leaves.

Fix (e86afcf): the tree stage finds ``core_clk``'s port registers by the
timed paths from and to the ports (``port_register_names``, the closure
round's own list) and gives each region's port registers a tap of their
own, balanced like every other tap. The first trial, one port tap a region,
put every port register within +/- 12 ps of the mean at SS but two: the
reset synchronizer's first stage, about 100 um west of N0's group (+57.1
ps), and ``u_cmd_router/cmd_ready``, about 150 um west of N1's (+92.9 ps),
each behind two or three buffers that the tree's wire repair put on the
long leaf wire. A region's port registers are now split into groups that
lie within 50 um (the leaf wire length) of another member, one tap each.
On run 28's placement the tree stage then gave, on the placement estimate:

.. code-block:: text

   clock      port registers   SS offset          FF offset
   core_clk   171              -8.4 to +10.2 ps   -27.3 to +19.3 ps
   run 28     171              -39.2 to +58.7     -20.0 to +25.0   (routed, final.spef)

``feed_clk`` keeps its taps: 1,741 of its registers are port registers, so
its taps' means are theirs already (22.7 ps at SS in run 28).

Slew
====

The 34 slew pins of run 28 lay on nets that the closure round had
repaired or left. A probe on run 28's swap-round database (``6_eco.odb``
with ``eco.spef``) read the slew of the worst pins on the extraction and on
the estimates that the flow's stages use:

.. code-block:: text

   pin (net, driver)                                  extracted  global route  placement
   u_ring_ctrl/_2242_/B (event_discards[16], INVx2)    355.5      184.8         199.5
   output14708/A (net14703, BUFx16f)                   326.9      159.3         122.1
   u_feed_rank0/_3327_/A2 (net5565, BUFx12f)           324.3      173.4         146.5
   u_rel_merge/... skid_data[2] SE (net16208, BUFx16f) 324.8       44.7         144.0

The four nets run 141 to 156 um, mostly on M2 and M3 (``report_wire_length``
on the routed database: net14703 155.5 um on M2, event_discards[16] 136.6 um
on M3, net5565 140.8 um on M4, net16208 69 um on M2 and 23 um on M3 for 43
pins). Their capacitance agrees with the estimate (31.7 fF extracted
against 29.6 fF for event_discards[16]); their wire delay does not (103.1
ps extracted against 38.1 ps, and 107.6 against 39.5 ps on net14703), so the
extracted wire acts as about 2.7 times the fitted signal resistance of
0.0208 kohm/um. The global-route estimate of net16208 (44.7 ps) is no
estimate of its wire at all. The closure round of run 28 repaired on the
global-route estimate with a 30% margin: it left three of these nets as
they were, and split net16208 with BUFx2 cells, which reached 413 ps after
the route.

The same probe at the placement estimate with the signal resistance scaled:

.. code-block:: text

   signal resistance      _2242_/B   output14708/A   _3327_/A2   skid_data[2] SE
   0.0323 kohm/um         215.0      165.5           198.8       209.3
   0.0646 kohm/um         320.5      320.9           385.4       404.0
   0.0969 kohm/um         437.1      477.4           575.1       598.8
   extracted              355.5      326.9           324.3       324.8

At 0.0646 kohm/um the estimate reads the four at -10% to +24% of the
extraction. Two more faults showed in the round's log: the nets
``event_discards[16]`` and ``feed_in_tdata[197]`` were held by dont_touch
while their pins were over, because the timer names a bus bit without the
database's escapes, so the round never repaired them.

Fix (436c632): the closure round repairs slew on the placement estimate at
``fix(slew_wire_res)`` = 0.0646 kohm/um with a 20% margin, and restores the
fitted estimate afterwards; the held-net test compares names without
escapes; and the round reports the pins still over on the repair's
estimate. A trial of the round to the route on run 28's swap-round
database (4 threads, outside make) repaired 14 nets with 43 buffers (run 28:
13 nets, 36 buffers), read no pin over on its estimate, and after its route
and extraction read 0 slew pins (run 28: 34), setup +1.3 ps, hold +6.5 ps at
SS and +8.1 ps at FF, 0 markers.

Run 29
======

Built by ``make top-eco THREADS=8`` at e86afcf's tree stage (the clock
tree from run 27's placement on, which the top's stamps kept) and ``make
top-final THREADS=8`` at 436c632, on run 27's lane. Flow figures, SS setup
and SS / FF hold in ps, from each stage's summary:

.. code-block:: text

   stage          setup    hold SS / FF    cells    other
   placement      +19.3                    25,855   run 27's, kept
   clock tree      -5.5    +2.8 / +16.5    32,255   27 core_clk taps, 8 of them port taps
   global route   +10.1   +10.0 / +10.4    33,062   8 overflowing gcells (run 28: 7)
   detailed route -31.0    -5.2 / +0.3              0 markers in 18 passes, 43 min 5 s (run 28: -88.4)
   swap round      +5.0    -5.2 / +0.3              62 threshold swaps
   closure round   +4.8    +4.6 / +7.7     33,111   slew pins 209 to 0, 3 hold cells, 66 nets routed again, 0 markers

The clock tree's -5.5 ps is an input path, ``cmd_data[65]`` into
``u_cmd_router/held_handle[0]``, behind three HB4xp67 hold cells; the port
registers it ends on are now clocked at their mean rather than up to 59 ps
after it. The closure round's skew step read ``u_reset_sync/u_feed.stage_first``
at -64.7 ps at FF and swapped one ``feed_clk`` tree buffer of tap C0 to RVT
for it (0 clock pins moved). Sign-off does not count that register: it is
the first stage of the reset synchronizer, reached from ``feed_rst_n`` only
under ``set_max_delay`` with no clock, and the flow's list of port registers
takes it in (see below).

Sign-off of run 29
==================

``signoff run signoff/sts_top.toml --record -j 8`` in a copy of the build
(worktree at 436c632 with ``build`` linked to the copy; the lane's sign-off
folder of run 27 copied in): **SIGNOFF FAIL**, 27 passed, failed clocks and
electrical, each on one item only: ``nothing fails under the pending row
sts_top:clocks: remove the row`` (and the same for electrical). Every
measured item of both checks passed. The rows were removed (0bcf65b) and
the sign-off run again on the same databases (below).

.. code-block:: text

   item                               run 29                                          run 28
   setup, func, SS                    +4.8 ps  cmd_data[87] into held_lane[6]          +1.7 ps
   hold, func, SS / TT / FF           +4.6 / +10.0 / +7.7 ps                          +6.2 / - / +3.5 ps
   core_clk port skew SS / TT / FF    48.1 / 40.9 / 36.4 ps (at most 55.55), 0 of 169  58.7 ps, 16 over
   feed_clk port skew SS / TT / FF    21.5 / 27.0 / 32.5 ps (at most 62.05)           22.7 / 28.3 / 35.0
   clock slew at TT                   58.6 ps (at most 60), lane_cmd_data[213]        54.9 ps
   slew pins SS / TT / FF             0 / 0 / 0; worst u_lane3/scan_in[2] 318.2 ps    34 / 13 / 8
   IR drop VDD / VSS                  1.609% / 1.594% (at most 1.7%)                  1.61% / 1.60%
   power                              336.96 mW                                       336.8 mW
   routing, DRC, LVS                  pass, 0 router markers, 0 DRC                   pass

The worst port register is now ``u_rel_merge/g_pair[3].u_node.skid_data[5]``,
the one register of the S2 port tap, 48.1 ps before the mean at SS. Clock
slew at TT (58.6 ps against 60) and the worst slew pin (318.2 ps against
320) are met with little room.

Flat timing
===========

The own checks ran with ``make THREADS=8`` on the main build (run 29's
databases). Every one passed but flat timing, which failed at slow func:
setup -9.8 ps, TNS -65.7 ps, on ``cmd_data[87]`` into
``u_cmd_router/held_lane[6]`` and nine more input paths into the
``held_lane`` registers and ``rel_data[63]``. The same paths passed at
sign-off (+4.8 ps). The difference was the port reference: the SDC's
``sts_port_reference`` takes the register nearest the clock's mean arrival,
and the mean is over every register that the session sees. Sign-off sees
the lanes as macros, so the mean is the top's own (823.8 ps at SS); the
flat session links every lane's netlist in, so the mean fell among the
lanes' registers and the reference became ``u_lane5/u_heap_fall/root_handle[6]``
at 891.9 ps, against 788.9 ps at ``held_lane[6]``. Flat timing thus held the
ports to a budget about 95 ps later than sign-off's. Run 28 passed flat
timing (+1.7 ps) only because its ``held_lane`` registers were clocked 58
ps after the mean.

Fix (the commit after 0bcf65b): in a session that sees registers inside a
lane, ``sts_port_reference`` takes the mean of the top's own registers and
the register nearest it, by the rule and tie-break of the sign-off's
``at_mean_arrival``. A session that sees no lane register, every flow stage
and the sign-off among them, takes the same words as before. ``make
flat-timing THREADS=8 FLAT_DIR=...`` on run 29's databases with that SDC,
run by hand outside the full target:

.. code-block:: text

   session       setup WNS   hold WNS   reference
   slow func     +4.8 ps     +4.6 ps    u_rel_merge/g_pair[0].u_node.skid_data[36]
   slow shift    +467.2      +24.8
   fast func     +158.5      +7.7
   fast shift    +654.9      +7.7

The slow and fast func figures equal the sign-off's setup and hold at SS and
FF to the tenth. Run 29's databases were built with the SDC before the fix;
the flow's sessions see no lane register, so they take the same reference
with either.

Noticed and left alone
======================

* The flow's list of port registers (``port_register_names``) takes every
  register that a timed path from or to a port reaches, and so takes in
  the three reset synchronizers' first stages, which the reset pins reach
  under ``set_max_delay`` with no clock: 171, 1,742 and 69 registers where
  sign-off counts 169, 1,741 and 67. A probe that skips path ends whose
  start (or, for outputs, end) has no clock gave sign-off's counts on run
  29's final database. It was not put in the flow: the tree stage reads the
  same list, so it would change the clock tree of the next build, and
  run 29 is the build that the next uninterrupted ``make -j2 signoff``
  should repeat. It gave the core reset synchronizer a port tap of its own
  in run 29 (+40.4 ps at SS, not counted) and made the closure round swap
  one ``feed_clk`` tree buffer to RVT for ``u_reset_sync/u_feed.stage_first``.
* The placement estimate's wire delay on the long M2 and M3 nets above is
  about 2.7 times short of the extraction, although the top's RC
  correlation passes on every layer (M2 R 29.71 ohm/um estimated, 29.70
  extracted, on run 29). The fitted signal estimate (0.0208 kohm/um) is the
  average of all layers, most of it M4 and M6, and these nets lie on M2 and
  M3 (0.030 kohm/um), which explains a factor of about 1.45; the rest was
  not traced. The same shortfall would explain part of the drop from global
  route to the routed database (+10.1 to -31.0 ps in run 29, +5.4 to -88.4
  in run 28). Only the closure round's slew step takes it into account.
* Clock slew at TT (58.6 ps against 60, ``u_cmd_router/lane_cmd_data[213]``)
  and the worst slew pin (``u_lane3/scan_in[2]``, 318.2 ps against 320) pass
  with little room.
* The tree stage's -5.5 ps (an input path behind three HB4xp67 hold cells)
  was repaired by the later stages and not read further.

Not run
=======

* No uninterrupted ``make -j2 signoff`` from an empty build: run 29 reuses
  run 27's synthesis, floorplan and placement and run 27's lane (built at
  3c57736, no lane input changed since).
* The flat-timing rerun with the new SDC was ``make flat-timing`` with its
  own ``FLAT_DIR``, on the same databases, not the ``make signoff`` chain.
* ``make own-check-faults THREADS=8`` on run 29 at b41254a ended "every own
  check failed on its bad input". ``make ci THREADS=8`` at b41254a, in a
  work tree of its own with an empty build folder and an empty ``HOME``,
  passed in 1,125 s.

Sign-off of run 29 with the rows removed
========================================

``signoff run signoff/sts_top.toml --record -j 8`` on the same copy of the
build, with the worktree at 0bcf65b (signoff/pending now empty). Its lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  rtl          6 of 6 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 138 s
   PASS  grid         7 of 7 items passed, 361 s
   PASS  placement    4 of 4 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  macros       7 of 7 items passed, 526 s
   PASS  power        5 of 5 items passed, 615 s
   PASS  crossings    5 of 5 items passed, 628 s
   PASS  parasitics   3 of 3 items passed, 667 s
   PASS  electrical   13 of 13 items passed, 667 s
   PASS  slack        30 of 30 items passed, 667 s
   PASS  corners      11 of 11 items passed, 670 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  clocks       22 of 22 items passed, 921 s
   PASS  constrained  19 of 19 items passed, 921 s
   PASS  exceptions   3 of 3 items passed, 921 s
   PASS  sdc          22 of 22 items passed, 922 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  routing      6 of 6 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 3095 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sts_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the first run repeated (setup +4.8 ps, hold +4.6 ps,
``core_clk`` port skew 48.1 ps at SS, power 336.96 mW, IR drop 1.609% and
1.594%); ``runs/signoff.csv`` holds this run's figures. A run of slack,
clocks, electrical, sdc, constrained and exceptions alone (``--only``, its
own ``--out``) at 1dea219, on the same databases, gave the same 109 item
texts as the first run at 436c632: the SDC fix leaves the sign-off's
sessions as they were.
