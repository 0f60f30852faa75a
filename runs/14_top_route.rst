.. ----------------------------------------------------------------------------
.. 14_top_route.rst : top routed with the new clock trunks
.. ----------------------------------------------------------------------------

=============================================
Run 15: the top routed with its clock trunks
=============================================

Run 15 built the top from an empty folder with ``make top-final THREADS=4``
on the files of 217492e, with the lane of run 13 (91f46c2) as its views and
GDS (``LANE_SOURCE``, ``LANE_SPEF`` and ``TOP_LANE_GDS`` set to copies of
run 13's final files). The detailed route stops after two iterations
(``TOP_ROUTE_ITERATIONS``). Sign-off ran with ``signoff run
signoff/sts_top.toml --only ... -j 6``, leaving out bench, coverage, mutants
and gatesim, which run on the RTL in CI.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - overflow
     - cells
   * - placement
     - +0.5
     - +32.5 / \-
     - \-
     - 25,468
   * - clock tree
     - +9.0
     - +20.1 / +19.7
     - \-
     - 31,134
   * - global route
     - -24.1
     - +11.0 / +10.1
     - 1,001 gcell-layers at the first pass
     - 31,307
   * - detailed route, two iterations
     - -48.3
     - -8.9 / -18.7
     - 2,525 router violations
     - 31,307

With the real lane views the lane's insertion delay read 280.8 ps at SS,
and sign-off's clock check found every port-skew item within its bound at
every corner, where run 10 had 139.7 ps against 55.6. Clock slew at TT
still reaches 75.3 ps at 32 output registers of the second stream rank.

Sign-off lines:

.. code-block:: text

   OPEN  structure   yosys: Cannot add cell `\core_clk_tap_N0_delay15495' because a signal
                     with the same name was already created
   FAIL  grid        286 supply pins are on no net of their kind: lane_hop113804/VDD, ...
   FAIL  parasitics  43 of 32333 loaded nets have no or partial parasitics: core_clk_tap_VN1_delay15421, ...
   OPEN  lvs         sts_lane is not drawn as in its library
   OPEN  slack       setup/func/SS: -0.049619 ns, cmd_data[91] to u_cmd_router/held_lane[5]; 75 of 10438 endpoints
                     hold/func/FF: -0.018735 ns; 5 of 10433 endpoints
   OPEN  electrical  slew/func/SS: 328 pins over; worst place11762/A 0.4757 ns
   OPEN  clocks      slew/func/TT: 75.274 ps (at most 60) at 32 of 4789 pins; port skew passes
   OPEN  routing     4 of 36 items passed
   PASS  sdc, constrained, exceptions, corners, macros, placement, size, design

Causes and fixes:

* The balancing stages gave each delay buffer and its output net the same
  name, which Yosys and Verilator reject and OpenRCX leaves without
  parasitics. That one fault stopped structure, crossings, equivalence,
  power, IR drop and the top's scan shift simulation. The net now takes a
  name of its own (05e2bf4).
* The lane-hop buffers are marked dont_touch, which global_connect skips.
  They are now connected first (4c4ed64).
* LVS compared the top's GDS, which holds the lane of run 13, with the lane
  library's GDS of run 14. This is a fault of this run's set-up, not of the
  flow.
* The overflow at the stream ranks (runs record 12) is left, so the router
  was bounded and routing and DRC are not met.

Neither fix has been rebuilt. The RC correlation on this top fails only on
M7 C (-15.7%, 398 nets), and the tree and global-route stages lie 57.3 and
24.2 ps from the final WNS, against margins of 35 and 15.

The run ended with SIGNOFF FAIL after 74 minutes, most of them in DRC, which
broke 11 rules after the bounded route (M4.S.2 156, M5.AUX.3 35, M5.S.2 28,
M6.AUX.3 24 and seven more). Levels fails because the lane fails its own run,
and goals could not judge bench_side_mops, since the bench was left out.
