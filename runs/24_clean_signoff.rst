.. ----------------------------------------------------------------------------
.. 24_clean_signoff.rst : one uninterrupted make -j2 signoff from a clean checkout, run 30
.. ----------------------------------------------------------------------------

=====================================================================
Run 30: both levels rebuilt and signed off in one make run
=====================================================================

Runs records 21 and 23 left each level with a SIGNOFF PASS of its own, in
separate runs on separate builds: the lane in run 27 (built at 3c57736) and
the top in run 29 (built at e86afcf and 436c632 from run 27's placement, on
run 27's lane). The design counts as signed off only when one ``make -j2
signoff`` from a clean checkout and an empty build folder gives SIGNOFF PASS
at both levels and every own check passes. This record is that run.

Set-up
======

* Commit f8fe9ab, checked out into a work tree of its own with nothing but
  the committed files. Its flow, constraints and RTL are those of 1dea219;
  f8fe9ab only lets ``make signoff`` run the own checks beside the top's
  sign-off (below).
* ``build/`` linked to a new, empty folder.
* ``make -j2 signoff THREADS=8``, started at 00:06:50 and left alone to its
  end, on this machine (15 cores, 47 GB).

Change to the make target (f8fe9ab)
-----------------------------------

Up to 46583e9 the ``signoff`` target ran the nine own checks one after the
other once the top's sign-off had ended, about 40 minutes after an hour of
sign-off. The own checks read only the flow's files (final netlists,
databases and SPEF, their own extraction) and write under
``build/own_checks/`` and ``build/signoff/CHECK.log``, never into the
sign-off's folder, so they now run as a target of their own
(``signoff-own``) beside ``signoff-top`` under ``-j2``. Each check writes its
line to ``build/signoff/CHECK.result``; the ``signoff`` target reads the two
verdicts and the nine result files and fails on a missing file as on a
failed check. The recipe was tried on a stand-in makefile with a passing, a
failing and an unknown check: exit 0 only with every check passing, and
``FAIL (exit 2)`` for the failing and the unknown check. The branch for a
missing result file was not exercised.

Result
======

The run ended after 263 min (4 h 23 min, 00:06:50 to 04:29:52). Its log
holds no error line from make, which prints one for any target that fails. ``build/signoff/make_signoff.txt``:

.. code-block:: text

   sts_lane: SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sts_top: SIGNOFF PASS sts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lane-scan-shift: PASS (exit 0)
   lane-reset-xcheck: PASS (exit 0)
   top-scan-shift: PASS (exit 0)
   top-reset-xcheck: PASS (exit 0)
   flat-timing: PASS (exit 0)
   lane-rc-correlation: PASS (exit 0)
   top-rc-correlation: PASS (exit 0)
   lane-stage-margins: PASS (exit 0)
   top-stage-margins: PASS (exit 0)

The top passes 30 checks where run 29 passed 29, because ``record`` now
compares its figures with ``runs/signoff.csv`` (17 of 17 within their
bounds) where run 29's ``--record`` run wrote them. Stage ends, from the
logs' times:

.. table:: Stage times of run 30
   :widths: auto

   =====================================  ==========  ==========
   step                                   ended       took
   =====================================  ==========  ==========
   lane synthesis to placement            00:10:42    4 min
   lane tree                              00:17:44    7 min
   lane global route                      00:29:54    12 min
   lane detailed route                    01:33:54    64 min
   lane swap round and final              01:39:55    6 min
   lane sign-off (beside the top)         01:51:55    12 min
   top floorplan to placement             01:46:51    7 min
   top tree                               01:49:34    3 min
   top global route                       02:08:28    19 min
   top detailed route                     02:54:20    46 min
   top swap round                         02:56:07    2 min
   top closure round                      03:34:22    38 min
   top final                              03:36:34    2 min
   top sign-off (drc last, 3,181 s)       04:29:52    53 min
   own checks (beside the top sign-off)   04:16:31    40 min
   =====================================  ==========  ==========

Figures of the top's sign-off, every one equal to run 29's:

.. code-block:: text

   setup/func/SS        +4.832 ps   cmd_data[87] to u_cmd_router/held_lane[6]
   hold/func/SS         +4.613 ps   feed_in_tdata[266] to u_feed_rank0/skid_beat[266]
   hold/func/TT         +10.002 ps
   hold/func/FF         +7.745 ps   u_rel_merge/g_quad[1] out_data[8] to u_root.skid_data[71]
   port_skew SS core    48.111 ps of 55.55, 0 of 169 over
   port_skew SS feed    21.459 ps of 62.05, 0 of 1,741 over
   clocks slew/func/TT  58.558 ps of 60, u_cmd_router/lane_cmd_data[213]
   electrical slew SS   0 pins over, worst u_lane3/scan_in[2] 318.2 ps of 320
   ir drop/VDD          1.609 % of 1.7, at u_lane2
   ir drop/VSS          1.594 % of 1.7, at feed_clk_tap_S1_gate24
   power total          336.96 mW, SS, sustained workload
   timed endpoints      22,216

Each of the top's 255 sign-off items that run 29's report also holds has
the same status and text, apart from the folder named in six of them. The
lane's figures (setup +15.8 ps, hold +8.1 ps, 40.087 mW, 31,898 endpoints)
equal run 27's. Own-check figures: flat timing slow func +4.8 / +4.6 ps,
slow shift +467.2 / +24.8, fast func +158.5 / +7.7, fast shift +654.9 /
+7.7; top RC correlation M7 C +4.0%; stage-margin gaps 14.5, 10.3 and 5.3
ps at the top, 10.5, 8.8 and 0.7 ps at the lane; scan shift through all 4
lane and 8 top chains.

Repeatability
=============

Every database that the run wrote was compared by MD5 with run 29's build
(run 27's lane, run 27's top placement, run 29's tree, route and rounds):

.. code-block:: text

   lane  synth.v, 2_floorplan, 3_place, 4_cts, 5_groute, 6_route,
         final.odb, final.v                                   equal
   lane  views sts_lane_SS/TT/FF.lib, sts_lane_top.lef         equal
   top   synth.v, 2_floorplan, 3_place, 4_cts, 5_groute,
         6_route, 6_eco, 6_fix, final.odb, final.v            equal
   both  final.spef                  equal but for the *DATE line
   both  final.gds                   equal with the BGNLIB and BGNSTR
                                     dates blanked

The flow is thus deterministic at ``THREADS=8`` from synthesis to GDS, and
the figures of runs 27 and 29 are run 30's. Run 29 reused run 27's top
placement, built at 3c57736; the flow changes since then (tree, closure
round, the SDC's flat-session reference) leave the placement as it was.

Not run
=======

* ``make handoff`` was not part of the run. It ran on run 29's databases
  at 1dea219 (HANDOFF PASS), in a folder of its own, for the integration
  notes.
* ``make own-check-faults THREADS=8`` ran after the make run, in the same
  work tree on run 30's build (04:27 to 04:48, beside the end of the top's
  sign-off), and ended "every own check failed on its bad input".
* ``make ci`` was not rerun at f8fe9ab; the last run is that of runs record
  23 at b41254a (1,125 s), whose checks are the same.
