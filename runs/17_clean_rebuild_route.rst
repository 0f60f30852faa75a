.. ----------------------------------------------------------------------------
.. 17_clean_rebuild_route.rst : release 1.0 rebuilt clean, the top's route
.. ----------------------------------------------------------------------------

=====================================================================
Runs 18 to 20: release 1.0 from a clean checkout, the top's route
=====================================================================

Run 18 rebuilt release 1.0 from a clean checkout into an empty build folder
and signed both levels off with ``make -j2 signoff``. Run 19 took run 17's
global route on with the detailed router unbounded, and run 20 took the
top's next flow (two changes from run 17's reports) to global route. The
threshold-swap ECO round was wired for the top and tried by hand on run
17's routed database.

Run 18: ``make -j2 signoff`` from a clean checkout of release 1.0
=================================================================

A new work tree of tag ``release-1.0`` (5c02039), with ``build`` a link to
an empty folder, ran ``make -j2 signoff THREADS=8`` and then ``make handoff
THREADS=8``, uninterrupted, while the runs below shared the machine. The
lane reached GDS 1 h 48 min after the start and its sign-off ended 15
minutes later; the top reached GDS 3 h 30 min after the start.

Every stage repeated run 16 (lane) and run 17 (top): the lane's final
netlist, ECO database and timing views, and the top's netlist, placement,
tree, global route, detailed route and final database are byte for byte
those of runs 16 and 17 (SHA-256 compared). The lane's GDS and SPEF differ
only in their time stamps. So every figure that the README, runs records 15
and 16, ``doc/correlation.rst`` and ``doc/integration.rst`` give for runs 16
and 17 holds for this rebuild.

.. code-block:: text

   SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_side_mops=450.5 bench_cycles=9398 bench_trigger_cycles=5 synth_cells=46691
            die_area_um2=25449 core_area_um2=25101 cell_area_um2=7503.9 power_mw=40.087 ...

The whole run took 5 h 29 min (06:56 to 12:25 UTC) and ``make handoff``
then took 7 minutes and gave HANDOFF PASS. ``build/signoff/make_signoff.txt``:

.. code-block:: text

   sts_lane: SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sts_top: SIGNOFF FAIL sts_top (not signed off): 22 passed; failed: record; open: routing, ir, drc,
            lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   lane-scan-shift PASS, lane-reset-xcheck PASS, top-scan-shift PASS, top-reset-xcheck PASS,
   flat-timing FAIL, lane-rc-correlation PASS, top-rc-correlation FAIL, lane-stage-margins PASS,
   top-stage-margins FAIL

The top's open checks are those of run 17 with the same figures (runs
record 16). ``record`` failed because ``runs/signoff.csv`` at the release
commit lacks nine of the top's figures, which were recorded afterwards at
60c8d84. The make target exits non-zero, as it must while the top fails.

Run 19: run 17's global route, detailed route unbounded
=======================================================

The top's detailed route is bounded to two iterations because the channels
overflow at the stream ranks' crossings (finding R8). Run 19 asked whether
the router would resolve that overflow if left to run: ``flow/sts_top_droute.tcl``
by hand on run 17's ``5_groute.odb`` with ``ROUTE_END_ITERATION=40``, on 6
threads beside run 18 and run 20. Its first two iterations gave 14,031 and
2,138 violations, the same counts as run 17's route on 8 threads.

.. code-block:: text

   iteration   0      1     2    3    4    5    6    7    8    9   10   11   12   13   14   15   16    17
   violations  14031  2138  1614 982  916  854  691  683  637  625  570  501  485  461  388  382  390  1197

Iterations 13 to 16 took 17 to 27 minutes each, and iteration 17, the
router's next escalation, tripled the count. After 3 h 45 min the run was
stopped during iteration 18; it wrote no database. The violations stayed in
the hundreds where the global route had left 715 overflowing gcells, so
the unbounded route does not mend finding R8 within a session, and the
bound of two iterations stays. This is the fourth attempt at R8 (runs 10 to
12 placed and split the stream; this one left it to the router).

The ECO round on the routed top
===============================

``flow/eco.tcl``, the lane's round of threshold swaps that changes no wire,
now serves the top as well (239801d): a level whose settings define
``read_lane_views`` reads the lanes' views, a level without
``route(clock_slew)`` takes no clock-buffer swaps, a slew miss on a net
driven by an input port is skipped, and the hold loop may take 500 steps.
``make top-eco`` writes ``6_eco.odb`` between the route and the final
stage. The lane's round, run again with the new script, gave the same
database byte for byte (``6_eco.odb`` and ``final.gds``, SHA-256), so the
lane's sign-off at 5d709b9 stands for it.

By hand on run 17's bounded route (2 threads, outside make, hold loop still
bounded at 200 steps):

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 routed
     - after the round
   * - setup WNS / TNS at SS (ps)
     - -58.9 / -1,716.8
     - -58.9 / -663.8
   * - hold WNS / TNS at FF (ps)
     - -11.9 / -142.1
     - -2.7 / -5.9
   * - slew violators in the stage's report
     - 274
     - 226
   * - swaps (setup, slew, hold)
     - \-
     - 11, 78, 200
   * - SLVT share
     - 2.5%
     - 2.7%

The worst setup path, ``cmd_data[86]`` into ``u_cmd_router/held_lane[4]``,
is already SLVT on every cell: 285 ps of it is five repeaters and
their wire from the pins at the die's centre line to the router at the west
end of channel N, which no swap shortens.

A round that also adds cells and routes their nets (repair_design,
repair_timing and hold buffers, then the incremental global route and a
detailed route) was tried first. In a new session ``detailed_route`` laid
track assignment over every net again (145,113 vertical wires, against
142,775 in run 17's route), so it is a whole new route, not an ECO, and it
was stopped. That round stays out of the flow.

Run 20: the top's next flow to global route
===========================================

Two changes, each from a report of run 17 (c354433):

* The lanes' timing views give their input pins no max transition, so no
  stage repaired a top wire into a lane; the ``scan_in`` nets reached the
  lanes' first scan flops at 621 ps of slew (flat timing, run 17). The top's
  SDC now sets the kit's cell limit of 320 ps on the whole design.
* ``tlast`` shares the last clock-gate group of each stream rank with
  ``tkeep``, whose registers lie in channel S, while its own registers stood
  in C, about 130 um from the group's tree behind three repair buffers; it
  missed the port-register skew of ``feed_clk`` (78.3 ps against 62.05 ps).
  Bit 576 now goes to S with its pins and registers.

With this SDC on run 17's own database, sign-off's electrical check
(``signoff run signoff/sts_top.toml --only sdc,constrained,electrical``)
finds 325 pins over the limit at SS where the release's SDC gave 242, the
worst ``u_lane0/scan_in[1]`` at 672.3 ps (656.5 ps at TT). The lanes' pins
were over the limit all along and no check saw them; the sdc and
constrained checks pass with the new line.

``make top-groute THREADS=8`` in a build folder holding copies of run 16's
lane, at a lower priority than runs 18 and 19:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 20
   * - setup after the tree / at global route, SS (ps)
     - +4.6 / -22.6
     - -0.0 / +3.8
   * - hold at global route, SS / FF (ps)
     - +10.4 / +10.3
     - +12.8 / +10.0
   * - overflowing gcells at global route
     - 715
     - 951
   * - peak use at the crossings, N M2 / S M2
     - 113.8% / 129.7%
     - 115.1% / 123.9%
   * - slew violators in the stage's report
     - 5
     - 0 (the report now includes the lanes' pins)
   * - cells placed / tree / global route
     - 25,391 / 31,180 / 32,362
     - 25,332 / 30,999 / 32,192

At global route the register with the latest ``feed_clk`` arrival is no
longer ``out_tlast`` but ``u_feed_rank1/out_tdata[383]``, 64.8 ps after the
mean of all ``feed_clk`` registers at SS (sign-off measures port registers
against their own mean, which this report does not). The overflow rose by
236 gcells, all at the same crossings; the placement changed throughout,
and one bit moved from C to S, so the rise says more about the spread of
placement than about the change. Run 20 was not routed or signed off.

IR drop at the top
==================

Run 17's drop of 1.78% on VDD is read at the lanes: sign-off's analysis
draws each lane's current at one node, the centre of the lane's outline,
and reads 11.0 to 11.2 mV there for all eight lanes, against 5 to 8 mV on
the grid around them and under 5 mV over the channels (``ir/VDD.voltage.csv``
of the release run, binned by 100 x 50 um). The grid's own drop is within
the limit; what passes or fails is the path from the M7 stubs into each
lane's centre. The grid was not changed in these runs.

What went unchecked
===================

* Run 19 was stopped before it wrote a database, so its violations were
  never classified by layer or rule.
* The ECO round has not run under make on the top: run 20 stopped at global
  route, and the figures above come from the round run by hand.
* Run 20's figures rest on the same lane views as run 17; none of its
  changes reached a route, sign-off or flat timing.
