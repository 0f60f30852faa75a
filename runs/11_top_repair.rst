.. ----------------------------------------------------------------------------
.. 11_top_repair.rst : top timing repair after the clock tree
.. ----------------------------------------------------------------------------

=============================================
Run 11: the top's repair at global route
=============================================

Runs 07 and 10 took the top to GDS with no repair after the clock tree, and
its setup fell from the tree stage to global route by 42 to 165 ps. The
runs below were made with ``make top-groute`` on 4 threads in a build folder
of their own, on the lane views of 9bf0404, and judged at global route.

Cause
=====

Timing-driven placement left chains of repeaters at mid-lane height in the
north-south channels. A net between two such cells in different channels
cannot cross the lane, since the top has only M7 there, which runs north to
south, so it drops to an east-west channel and climbs back. The placement
estimate takes the straight line:

.. code-block:: text

   net15689  place15689 (604.7, 236.7) to place15688 (403.6, 236.1)
             estimate 34.9 fF, routed 55.4 fF: 8 um M4, 116 um M5, 193 um M6
   wire18023 to place15691, u_lane3 to u_lane4: 63 fF, 1,002 ps slew

Such nets were all of the 45 that grew most. Over every net, wire
capacitance grew only by a tenth. Repair at global route had been slow
because every resizer move routes its nets again (about 0.7 s a move), and
an unbounded setup repair spent most of its time on scan_out ports that no
move can mend.

Fix
===

* Buffers and inverters on nets with two pins beside one lane row, in
  different north-south channels, move to the nearest east-west channel
  after every legalisation (361 after placement).
* The tree stage repairs slew and load with 20% margins, and setup and hold
  with 40 and 20 ps.
* Global route repairs design, setup (10 passes an endpoint), hold and
  design again, and routes the repair cells incrementally with 5 passes.
* Each scan chain ends at the flop nearest its scan_out port.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at global route, SS (ps)
     - hold SS / FF (ps)
     - slew misses
     - overflow (gcells)
     - stage time
   * - 0
     - as run 10
     - -206.5
     - -11.3 / -24.8
     - 284
     - 858
     - 4 min
   * - 1
     - every cell moved to the channels
     - stopped: the ranks crowded the crossings
     - \-
     - \-
     - \-
     - 18 min
   * - 2
     - repeaters only, unbounded repair
     - stopped
     - \-
     - \-
     - \-
     - 42 min
   * - 3
     - bounded repair, resistance-aware
     - -141.8 (+2.9 without scan_out)
     - +15.0 / +10.3
     - 6
     - 1,611
     - 6 min
   * - 5
     - without resistance-aware, second repair of design
     - -173.5 (+5.0 without scan_out)
     - +15.2 / +4.0
     - 2
     - 1,107
     - 10 min
   * - 7
     - chains end at their ports (9a59660)
     - +6.2
     - +14.0 / +9.5
     - 0
     - 1,163
     - 10 min

Resistance-aware repair gave the best timing but nearly doubled the M6
overflow, so it is not used. The cells rose from 30,086 to 33,684, mostly
hold buffers, against the ceiling of 28,000.

On the lane views of run 10 the same files gave -50.2 ps of setup (TNS
-547 ps), hold +10.2 / +8.5 ps and 814 overflowing gcells at global route,
with 34,565 cells. That run's detailed route was still in its second
iteration when this record was written, so no routed figure of run 11
exists.

Scan ports
==========

In run 10 each of scan_out[0] to [3] stayed joined in the written netlist
to the net from ``u_lane7``, because that net kept the port's name once the
port left it. The structure check and the scan shift simulation both
reported it. The stitch now renames that net. On the placed top of the
working files (lane views of 9bf0404) structure and equiv then pass
(``signoff run ... --only structure,equiv`` on ``3_place.odb``), and the
netlist joins scan_out[0] only to its output buffer. The scan shift
simulation has not been run on it.
