.. ----------------------------------------------------------------------------
.. 09_top_signoff.rst : first whole sign-off run of the top
.. ----------------------------------------------------------------------------

===================================
Run 09: first whole sign-off of top
===================================

``signoff run signoff/sts_top.toml -j 6`` was run whole on the top of run 07
with the files of commit 01d1294. The lanes enter as their abstract and the
Liberty views written from the lane's global-route database, and the GDS
merges the routed lane of run 05.

The run's DRC deck (461 windows read after 80 minutes) and the record had
not reported when this record was written, and ``sts_top:drc`` stands open
in ``signoff/pending`` until they do. Every other check had reported, and
mutants pass (29 of 30 and the control group).

As at the lane, the checks that failed only because a pending row from
before the layout no longer covered a miss had their rows removed:
structure, antenna (the kit has no antenna rules), placement, grid, power,
parasitics, corners, IR drop, exceptions, constraints and the SDC. The bench
(17 items, ``side_mops`` 457.1) and coverage pass. Static drop is 1.32% on
VDD and 1.50% on VSS against the top's 1.7%, at 17.6 mW, an estimate
because the lanes count only by their Liberty views.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -145.5 ps at SS (63 endpoints); hold -33.9 ps at SS, -51.9 ps
       at FF (183 endpoints)
     - no repair after the clock tree; the command router's select for
       lane 7 drives registers across the die
   * - electrical
     - 523 slew misses at SS (worst 658 ps), 3 capacitance misses
     - same
   * - clocks
     - port skew 112.5 ps (``core_clk``) and 79.4 ps (``feed_clk``) at SS;
       clock slew 168.7 ps at TT
     - ``core_clk`` not balanced against the lanes
   * - routing, lvs
     - 35 of 39 rule items over; 114 shorts
     - detailed route bounded to two iterations
   * - equiv, rtl
     - ``u_lane0/scan_in[3:0]`` differ
     - the top's own scan flops stand ahead of the lanes on chains 0 to 3
   * - macros
     - the lane LEF's M6 obstruction
     - the floorplan reads a copy without it (run 07)
   * - crossings
     - the shift-mode reset entry matches nothing
     - a configuration entry to be removed
   * - gatesim
     - 0 of 24
     - a lane heap assertion fires from random starts before the lanes see
       reset
   * - levels
     - \-
     - the lane has not passed (run 06)
