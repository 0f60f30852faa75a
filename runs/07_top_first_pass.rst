.. ----------------------------------------------------------------------------
.. 07_top_first_pass.rst : top from scan to GDS, first pass
.. ----------------------------------------------------------------------------

=====================================
Run 07: the top from scan to GDS
=====================================

The top was taken from synthesis to GDS with the files of commit 58065be on
4 threads, with the lane's timing views written from its global-route
database (``LANE_SOURCE=build/sts_lane/5_groute.odb``) and the detailed route
bounded to two iterations (``TOP_ROUTE_ITERATIONS=1``):

.. code-block:: text

   make top-route THREADS=4 LANE_SOURCE=build/sts_lane/5_groute.odb TOP_ROUTE_ITERATIONS=1
   make top-final THREADS=4 LANE_SOURCE=build/sts_lane/5_groute.odb TOP_ROUTE_ITERATIONS=1

The GDS merges the routed lane's layout (run 05). It is a dirty first pass.

M7 over the lanes
=================

The global router blocked every M7 track over every lane: the channel table
read 99.5 to 99.9% "use" of M7 there, and the placement of ad2faae overflowed
68,780 times. The router blocks the layer above a block's highest
obstruction, and the lane's abstract obstructs M1 to M6 over its whole
outline. With the top's grid or its blockages removed M7 stayed blocked, and
it came free once the abstract's M6 obstruction was dropped. The floorplan
now reads a run-time copy of the abstract without it, and the top's own M1
to M6 blockages over each lane stand in. On the same placement the overflow
fell to 1,753 and M7 over the lanes to 36 to 40%, the router's reserve and
the supply straps.

Clock trees
===========

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS / TNS, SS (ps)
     - hold SS / FF (ps)
   * - 1
     - repair before the tree was legalised
     - -97.1 / -2,015
     - -151.9 / -106.6
   * - 2
     - tree legalised before repair
     - -135.6 / -810
     - -138.5 / -118.2
   * - 3
     - stream clock gates kept out of the rank regions
     - -492.6 / -5,392
     - +10.0 / +3.5
   * - 4
     - regions dropped after global placement
     - -15.5 / -54
     - +10.2 / +10.0

In run 1 legalisation moved tree buffers up to 120 um. In run 2 the 36
stream clock gates, being sequential, belonged to the ranks' regions in C,
and were dragged back there from beside their registers in N and S. In run 3
the ring controller's region filled the west channel and pushed the leaf
buffers 57 to 67 um away, and hold repair then cost 490 ps of setup.

A first detailed route stopped after 27 minutes with ``DRT-0255`` on
``feed_out_tdata[387]``, whose pin had been placed on the die corner. Pins
now keep 0.6 um from the corners, and the top was rerun from synthesis.

Result
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, SS (ps)
     - hold SS / FF (ps)
     - other
   * - placement
     - -70.5 / -1,978
     - ideal clocks
     - \-
   * - clock tree
     - -19.1 / -106
     - +11.2 / +9.9
     - 1,945 hold buffers
   * - global route
     - -184.8 / -11,787
     - -46.3 / -37.2
     - overflow 1,636 (M6 1,505), no repair
   * - detailed route
     - -145.4 / -5,410
     - -33.9 / -51.9
     - 2,805 router violations, 29,587 cells

Timing repair at global route was stopped: ``repair_design`` ran 32 minutes
without finishing its first pass and ``repair_timing`` made no move in 8,
both on one thread. The routed top therefore has no repair after the clock
tree, and 527 slew misses.

Channel use at global route, as the peak cut of each east-west channel and
the number of overflowing gcells, is the evidence for design-review finding
R8:

.. list-table::
   :header-rows: 1

   * - channel
     - M2
     - M4
     - M6
   * - N
     - 99.7%, 0
     - 97.6%, 0
     - 85.2%, 285
   * - C
     - 99.0%, 0
     - 97.6%, 5
     - 94.1%, 325
   * - S
     - 104.6%, 26
     - 104.8%, 23
     - 105.9%, 30

Channel S is over capacity at the first stream rank (x 200 to 300 um), where
237 stream bits, their rank registers and the release merge meet. 716 of the
2,805 router violations lie there, and 290, 382 and 273 in the north-south
channels of the two ranks.

The clock trees at SS: ``core_clk`` 380 to 879 ps (skew 499 ps, 410 ps with
the lanes' own 165 ps of insertion), ``feed_clk`` 526 to 704 ps (179 ps),
``ring_clk`` 116 to 160 ps (44 ps). The lanes' clock pins arrive 100 to
240 ps before the tree's target, so ``core_clk`` is not yet balanced against
the lanes. The worst setup paths run from the command router's select
register for lane 7 to the 47 registers at that lane's edge, and across the
die on the scan hop from ``u_lane3`` to ``u_lane4``, which the lane's timing
view times in ``func`` because it cannot see ``scan_en`` deselect the path.

Runtimes: synthesis to placement 3.5 minutes, clock tree 1.2, global route
7, detailed route and extraction 85 (iterations of 37 and 48 minutes, with
15,112 and 2,805 violations, 10.8 GB), final 1.8.
