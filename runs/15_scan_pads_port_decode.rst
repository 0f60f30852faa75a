.. ----------------------------------------------------------------------------
.. 15_scan_pads_port_decode.rst : lane sign-off and the top's port decode
.. ----------------------------------------------------------------------------

================================================
Run 16: scan pads, lane sign-off, port decode
================================================

Run 16 rebuilt both levels from an empty build folder on 8 threads. The lane
ran ``make lane-final THREADS=8`` on the files of 6ef795f, and the top ran
``make top-final THREADS=8`` on the files of 1bfd89a, with its lane views
written from the lane's final database of the same run.

Lane
====

Run 14 had left three scan hops with no cell between their flops at -5.9 ps
of hold at FF, and 14 pins at FF just over the 320 ps slew limit. Three
changes went in (6ef795f):

* Every scan input with less than 25 ps of hold at global route gets an RVT
  delay cell (HB1xp67) in front of it, before hold repair. The lane took
  2,945 of them.
* Global route repairs slew with a 35% margin in place of 25%.
* The ECO brings every hold endpoint to 8 ps in place of 3 ps, since flat
  timing reads hold inside a block 4 to 6 ps worse than the block alone.

A first try put the pads after hold repair. The legalisation that followed
took the macro data inputs of level 3 to -5.6 ps of hold at FF, so the pads
now come first and hold repair sees them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - cells
   * - placement
     - +26.3
     - \-
     - 45,842
   * - clock tree
     - +7.0
     - +12.3 / +1.7
     - 53,203
   * - global route
     - +15.1
     - +27.2 / +10.1
     - 56,533
   * - detailed route (extracted)
     - -15.8
     - +28.6 / +2.8
     - 56,533
   * - ECO, 63 threshold swaps
     - +15.8
     - +28.5 / +8.1
     - 56,533

The ECO made 36 swaps for setup, 26 for hold and one for clock slew, and
left no slew, capacitance or fanout miss. The first whole sign-off
(``signoff run signoff/sts_lane.toml --record -j 4``) passed every check but
three, and those three failed only because their pending rows had nothing
left to hold:

.. code-block:: text

   FAIL  electrical   fail pending/*: nothing fails under the pending row sts_lane:electrical: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row sts_lane:slack: remove the row
   FAIL  record       note: 15 figures were written to runs/signoff.csv, not compared
   figures: bench_side_mops=450.5 synth_cells=46691 die_area_um2=25449 cell_area_um2=7503.9
            power_mw=40.087 setup_slack_ns=0.015849 hold_slack_ns=0.00808 timed_endpoints=31898

The rows were removed and the figures committed (5d709b9).

The own checks on this lane: scan shift PASS on all four chains, RC
correlation PASS (worst C +7.2% on M6, 4,628 nets over 20 um), stage
margins PASS (gaps of 10.5, 8.8 and 0.7 ps against 60, 35 and 15), and the
four-state reset check PASS on the RTL and the synthesised netlist.
