.. ----------------------------------------------------------------------------
.. 06_lane_signoff.rst : first whole sign-off run of the lane
.. ----------------------------------------------------------------------------

=====================================
Run 06: first whole sign-off of lane
=====================================

``signoff run signoff/sts_lane.toml -j 4`` was run whole on the routed lane
of run 05 (``final.odb`` and ``final.gds`` from ``6_route.odb``) with the
files of commit ccdcfe6. It took about 16 minutes, and ended:

.. code-block:: text

   SIGNOFF FAIL sts_lane (not signed off): 13 passed; failed: rtl, macros,
   routing, drc, lvs, corners, parasitics, clocks, sdc, constrained,
   exceptions; open: power, ir, slack, electrical, record

Every check under "failed" failed only because its pending row from before
the layout no longer covered a miss, so those rows were removed. The lane
therefore passes equivalence, the proof against the RTL, structure,
crossings, placement, macros, grid, routing, DRC (21,189 markers in the 15
rules that stock blocks also break, which are not judged), LVS by tracing,
the corners, parasitics, clocks, SDC, constraints, exceptions, the bench,
coverage, mutants and the gate-level simulations, and both goals.

What remains open, each with its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -30.6 ps at SS, 74 of 15,865 endpoints, TNS -850 ps; hold
       +3.6 ps at FF
     - the level-3 ``pending_fill`` fanout into the level-2 slots (run 05)
   * - electrical
     - 10 pins over the 320 ps slew limit at SS, worst 418 ps
     - two nets of ``u_heap_fall`` left after the last repair at global route
   * - power, ir
     - not computed
     - the locked limits give ``fakeram_256x128`` a macro power, and the
       five-level lane holds none (run 01)
   * - record
     - no row in ``runs/signoff.csv``
     - recorded once the figures above are met

Main figures of the run: 46,183 synthesized cells, die 25,449 um2, core
25,101 um2, cell area 7,662.7 um2, wire 388,880 um, setup slack -0.0306 ns,
hold slack +0.0036 ns, 31,898 timed endpoints, ``side_mops`` 450.5 and
``trigger_cycles`` 5.

The project's own scan shift simulation ran on the same ``final.v``
(``python3 scripts/scan_shift.py sts_lane 4 --netlist
build/sts_lane/final.v``) and traced all 7,315 scan flops on four chains
of 1,828 and 1,829 flops, agreeing with the stitch report.
