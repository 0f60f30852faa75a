.. ----------------------------------------------------------------------------
.. 13_lane_fitted_estimate.rst : lane rebuilt on the fitted wire estimate
.. ----------------------------------------------------------------------------

=================================================
Runs 13 and 14: the lane on the fitted estimate
=================================================

The flow's per-layer wire values are now fitted to OpenRCX on the routed
databases of run 10 (``make rc-fit``, d52711d), the lane outline is fixed in
the floorplan at a core of 187.434 x 133.920 um, and hold repair may use the
kit's HB delay cells (8105762). Run 13 rebuilt the lane from an empty build
folder with ``make lane-final lane-views THREADS=8`` on the lane files of
8105762 (unchanged to 91f46c2), and sign-off ran whole on it
(``signoff run signoff/sts_lane.toml -j 3``).

Run 13
======

With the delay cells, the tree stage inserted 734 hold buffers where the run
before them stopped at RSZ-0060 after 10,194. The lane reached global route
with +15.1 ps of setup at SS and no overflow, but routed to -42.0 ps:

.. code-block:: text

   route: setup_wns_ps_slow -42.0 setup_tns_ps_slow -591.6 hold_wns_ps_fast -0.0
   u_heap_rise/place5377/Y (BUFx6f_ASAP7_75t_SL)  47 loads  58.6 fF
     284.5 ps slew at u_heap_rise/_17280_/B, 91.3 ps of wire delay
   eco: clkbuf_2_0_0_u_heap_rise/u_level3.gen_memory.row_clock 96.4 ps at its sinks

Net ``place5377`` runs 50 um north to south with 47 loads. Its wire
capacitance was 26.4 fF at global route and 28.6 fF extracted, so the
difference is resistance: the fitted values are per layer and leave out the
vias, which such a net gathers at every pin. Two level-3 row clock branches
of about 85 um from a level-2 buffer to their leaf buffers read 96 and 98 ps
at SS for the same reason. The ECO's 144 threshold swaps brought setup back
to +15.1 ps.

Sign-off gave SIGNOFF FAIL with three failed checks:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 65 pins over; worst u_heap_rise/_18975_/B 0.3863 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.001289 ns, scan_in[0] to u_heap_rise/level4_row[186]$_DFF_P_/SI
   FAIL  clocks       nothing fails under the pending row sts_lane:clocks: remove the row
   PASS  power        40.06 mW on the run test=workload, mode func, corner SS
   PASS  ir           drop/VDD 0.379 % (at most 0.8), drop/VSS 0.391 %

Clock slew at TT is 40.6 ps (at most 60) and port skew 22.7 ps at SS (at
most 55.6), so the clock row of run 10 no longer fails.

Fixes
=====

* Clock nets over 50 um are split after the tree (``cts(max_wire)``), and
  global route repairs slew with a 25% margin (``route(slew_margin)``),
  198dc27.
* The ECO brings every hold endpoint to 3 ps by moving a data cell to RVT
  where setup allows (edf2756). On run 13's routed lane it made one swap and
  took FF hold from -0.0 to +3.1 ps, setup unchanged.
* The pending row ``sts_lane:clocks`` is removed.

Run 14
======

Run 14 rebuilt the lane with 198dc27 in a build folder of its own
(``LANE_DIR=build/lane14``). The tree stage split 7 clock nets with 11
buffers; global route gave +15.0 ps of setup, +10.0 ps of hold at FF, no
overflow and no slew misses.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - cells
     - slew misses
   * - 13
     - placement
     - +26.3
     - +11.0 / \-
     - 45,842
     - \-
   * - 13
     - clock tree
     - +2.7
     - +8.5 / +0.3
     - 53,858
     - 0
   * - 13
     - global route
     - +15.1
     - +20.3 / +10.0
     - 54,176
     - 0
   * - 13
     - detailed route (extracted)
     - -42.0
     - +6.3 / -0.0
     - 54,176
     - 80
   * - 13
     - ECO
     - +15.1
     - +6.3 / -0.0
     - 54,176
     - 80
   * - 14
     - clock tree
     - +7.0
     - +12.3 / +1.7
     - 53,203
     - 0
   * - 14
     - global route
     - +15.0
     - +24.6 / +10.0
     - 53,585
     - 0

The route gave -12.1 ps of setup at SS where run 13 gave -42.0, and the ECO
(37 setup, 3 slew, 6 hold and 1 clock-slew swaps) brought setup to +15.2 ps.
Routing changed the clock skew between some neighbouring flops of a chain,
and three scan hops, with no cell between the two flops, ended under hold at
FF. A threshold swap cannot reach them, and a variant of the ECO that may
also swap the launching flop to RVT left the same three (not committed).

Sign-off (``signoff run signoff/sts_lane.toml -j 4``, run 14) gave SIGNOFF
FAIL:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.005851 ns, u_heap_rise/u_level3.gen_memory.row[215]$_DFF_P_/QN
                      to u_release/entry[140]$_DFF_P_/SI; 3 of 15865 endpoints miss
   FAIL  electrical   slew/func/FF: 14 pins over; worst u_heap_fall/_23684_/A2 0.3239 ns (at most 0.32)
   FAIL  clocks       nothing fails under the pending row sts_lane:clocks: remove the row
   PASS  clocks       slew/func/TT 40.239 ps (at most 60); port skew 28.5 ps at SS (at most 55.6)
   PASS  power        40.06 mW on the run test=workload, mode func, corner SS
   PASS  ir           drop/VDD 0.4173 %, drop/VSS 0.38857 % (at most 0.8)
   PASS  drc, lvs, routing, equiv, rtl, gatesim, bench, coverage
   PASS  mutants      26 of 30 caught, control 18 of 20

The project's own checks on run 14: scan shift PASS on all four chains, RC
correlation PASS (worst C +7.4% on M6, 4,613 nets over 20 um) and stage
margins PASS (gaps 11.1, 8.2 and 0.2 ps). Both were run by calling their
scripts on the database, not through make, because the run's build folder
was moved into ``build/sts_lane`` for sign-off after it was built.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - slew misses (sign-off)
   * - 14
     - detailed route (extracted)
     - -12.1
     - +6.5 / -10.2
     - \-
   * - 14
     - ECO and sign-off
     - +15.2
     - +6.4 / -5.9
     - 14 at FF

Left open: the three scan hops and the 14 slew pins need cells added to the
routed lane, by an ECO with incremental routing, which has not been written.
The four-state reset simulation and flat timing were not run on run 14.
