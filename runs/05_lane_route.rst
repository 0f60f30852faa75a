.. ----------------------------------------------------------------------------
.. 05_lane_route.rst : lane detailed route, repair and GDS
.. ----------------------------------------------------------------------------

==============================================
Run 05: the lane's detailed route, ECO and GDS
==============================================

The global-route database of run 04 was routed in full with ``make
lane-route THREADS=8``. The stage inputs are those of commit 9bf0404
(unchanged since e448d23). Detailed routing took 84 minutes and 20.3 GB at
its peak. Violations fell from 23,568 after the first pass to 6,334, 5,088
and 840 after the fifth, and the twentieth pass ended with none:

.. code-block:: text

   [INFO DRT-0195] Start 19th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   setup wns -30.6 tns -849.9

Extracted with OpenRCX, the routed lane missed setup at SS by 30.6 ps on the
same paths as at global route, from the level-3 ``pending_fill`` register
into the level-2 slots. Hold held at +23.5 ps (SS) and +3.6 ps (FF).

Repair on the routed database
=============================

The stage ``make lane-eco`` (``flow/eco.tcl``) repairs setup on the routed
database with the route stage's extraction. Five attempts failed or were
stopped before it ran:

.. list-table::
   :header-rows: 1

   * - attempt
     - failure
     - change that followed
   * - incremental global route, full repair
     - ``RSZ-0074`` (a tree from the global routes found 1 of 12 pins)
     - rebuffering and cloning skipped
   * - same, without rebuffering
     - ``RSZ-0074`` again, from the estimate of each resized cell's nets
     - nets estimated from placement instead
   * - no global route in the session
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` on the first resize
     - one full global route first, and the repair limited to ``vt_swap``
       and ``sizeup``
   * - full repair, routed again
     - ``DRT-1231`` on ``gen_level1[1].slot_value[62]/SE``, a pin that the
       kept wires left without access
     - the net of such a pin loses its wires too and the route runs again
   * - same, second round
     - after 3,191 and 1,828 violations in two passes, ``DRT-1231`` on
       ``stage4_target[1]/SI``, and the router began again from its first
       pass; stopped
     - threshold swaps alone, which keep every cell's layout, so no wire
       changes and no route is needed

The fourth attempt's estimate, with 53 cells resized or swapped and 106 hold
buffers, was +5.2 ps of setup and +10.0 ps of hold before the nets were
routed again. The sixth ran: 52 swaps from LVT to SLVT took setup to
+6.9 ps at SS after extraction, and hold at FF to -0.1 ps.

A whole sign-off run of that layout was started and stopped once its LVS
check had reported 145 of 60,965 nets open, each at a cell that a swap had
changed:

.. code-block:: text

   fail opens: 145 of 60965 nets open: u_heap_fall/net5509
     (u_heap_fall/_16991_/A on M1 at 136.971 6.345 um does not reach
      u_heap_fall/_17008_/A) ...

The LEF pins and the GDS shapes of the three flavours of the cells checked
(``AND2x2``) agree, so the cause lies in how the swap keeps each wire's
connection to the changed cell, and has not been found. The final stage
reads ``6_route.odb`` again and the ECO stays a separate target, so the
lane goes to sign-off 30.6 ps short of setup at SS.

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - global route (run 04)
     - detailed route
     - ECO (not used)
   * - setup WNS / TNS, SS (ps)
     - -22.6 / -443
     - -30.6 / -850
     - +6.9 / 0
   * - setup WNS, FF (ps)
     - +215.4
     - +196.6
     - +198.7
   * - hold WNS, SS / FF (ps)
     - +22.9 / +10.0
     - +23.5 / +3.6
     - +22.1 / -0.1
   * - DRC (router)
     - \-
     - 0
     - 0
   * - LVS opens
     - \-
     - see run 06
     - 145

The clock tree of the routed lane, read by ``report_clock_tree`` in the
final stage, has an insertion delay of 261 to 408 ps and a skew of 146 ps at
SS, and 148 to 237 ps and 89 ps at FF. The slowest arrivals are the SRAM
clock pins, hung on the register tree's leaves after it was built. The
final stage also reports two slew misses of 98 and 71 ps at
``u_heap_fall/_16895_`` and ``_16893_`` and a few under 2 ps.
