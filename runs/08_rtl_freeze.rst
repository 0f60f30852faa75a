.. ----------------------------------------------------------------------------
.. 08_rtl_freeze.rst : RTL freeze and the outlines it sets
.. ----------------------------------------------------------------------------

==================
Run 08: RTL freeze
==================

The RTL is frozen at commit e13134d. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit and in
a record in this folder.

The last change before the freeze came from a failing test. Icarus 13 would
not compile the ring port's conditional next-state assignment without a
cast, which stopped the top's four-state reset simulation. With the cast the
synthesized top netlist is identical to the one before, and the top bench
passes (``signoff run signoff/sts_top.toml --only bench``).

The routed lane misses setup at SS by 30.6 ps (run 05), on paths from the
level-3 ``pending_fill`` register into the level-2 slots. A copy of that
register for each slot's multiplexer would shorten them. The change was not
made before the freeze, because it would need the whole lane flow again and
threshold swaps on the routed lane closed the gap in timing (run 05). Those
swaps still break connectivity, so the miss stands, and this register copy
is the reason on record should the RTL change.

Coverage at the freeze
======================

Both benches exceed 90% of lines and of branches, and coverage joins the
CI's function checks from this commit on.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run
   * - lane
     - 99.36% (467 of 470)
     - 99.15% (232 of 234)
     - ``signoff run signoff/sts_lane.toml --only coverage``, 9bf0404
   * - top
     - 98.82% (754 of 763)
     - 98.68% (375 of 380)
     - same for ``sts_top``, 4123845

The lines not reached are the scrub walk's sixth-level arm, which exists only
with six heap levels, the default arms of state machines whose states are
all named, and at the top the lane's command-overflow branch, which the top
never provokes because it sends only against credit (the lane bench's
``latency`` run covers it).

Outlines from the frozen netlist
================================

The lane's outline follows from the synthesized netlist of the frozen RTL at
53% utilization, standard cells and macros over the core, at an aspect of
1.4. The top's follows from the lanes and channels of at most 12 um. Both
are the floorplan stages' own figures (``make lane-floorplan``,
``make top-floorplan``).

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - value
   * - lane
     - standard cells, macros (um2)
     - 6,371.8, 6,926.6
   * - lane
     - core (um)
     - 187.434 x 133.920, aspect 1.40, 53.0%
   * - lane
     - die (um)
     - 188.514 x 135.000
   * - top
     - die (um)
     - 813.312 x 305.664
   * - top
     - channels, north-south and east-west (um)
     - 11.934 and 11.880
