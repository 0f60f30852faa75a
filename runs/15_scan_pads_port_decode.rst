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

The whole run again, with the rows removed, gave SIGNOFF PASS
(``signoff run signoff/sts_lane.toml -j 4`` at 5d709b9). A run with the
release bars (``signoff run signoff/sts_lane.toml --release -j 4 --out
build/so/lane_release``), started at 8cf8f51 with the edits of 2f88800 to
the specification and this record not yet committed, gave the same:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on this lane: scan shift PASS on all four chains, RC
correlation PASS (worst C +7.2% on M6, 4,628 nets over 20 um), stage
margins PASS (gaps of 10.5, 8.8 and 0.7 ps against 60, 35 and 15), and the
four-state reset check PASS on the RTL and the synthesised netlist.

Top
===

The top's figures of run 15 named two structural causes of its setup
misses, and both were read on an experiment at global route with interim
lane views (written from the lane's clock-tree database of run 16, no
SPEF), on 4 threads in a build folder of its own.

The worst setup paths ran from ``evt_data`` and ``cmd_data`` into the lane
registers of the event broadcast and the command router (-51.9 ps at global
route). Those registers and the contract match before them stood at x = 24
to 52 um, at the west end of channel N, while the pins stand at the die's
centre line (x = 406 um). The binding table that the match reads sat in the
ring controller's region in the west channel and drew the match there:

.. code-block:: text

   u_cmd_router/held_lane     8 registers at x = 44 to 48 um, y = 297 um
   u_evt_broadcast/held_lane  8 registers at x = 24 to 45 um
   evt_data[57] (in)          27.3 fF, 159.8 ps slew, 87.1 ps; then 52.4 ps of wire to the first buffer

A region for the binding table and the lane registers alone moved the
registers but left the match spread along the channel, and placement fell
to -164.2 ps. With the match's logic cone in the region too (904 cells
within 60 um of the centre line, 1bfd89a), the worst setup after the tree
went from -32.7 to -11.9 ps on the interim views, and the match stood at
x = 364 to 383 um.

The top of run 16 was then built with that region on the final lane views
(``make top-final THREADS=8``, 1bfd89a with 42a3be1's global-route change).
Placement read +42.0 ps and the tree -16.6 ps, but global route read
-633.2 ps before repair and -739.0 ps after it:

.. code-block:: text

   0*     -633.218  315 endpoints  u_cmd_router/discard_count[24]$_SDFFE_PN0P_/D
   final  -739.000  105 endpoints  u_ring_ctrl/bind_contract[19]$_SDFFE_PN0P_/D

The table's write data and the read-back of its 136 bits run from the ring
controller in the west channel, and with the table at the centre line they
cross channel N at the first stream rank, the crossing that overflows
(finding R8). The placement estimate saw none of the detour. The run was
stopped at global route and the region withdrawn (8cf8f51). The match
stays beside the table, where the fewest wires cross the rank.

In the same run the global router dropped the tree's double-spacing rule
one clock net at a time, each drop after another fifteen passes, and had
not finished its first route after 43 minutes. The rules are now taken off
before the first pass (42a3be1), after which the first route took 12
minutes.

The second cause is the port budget's reference. A port's external delay
counts from the clock arrival at a reference register near the mean, and a
port path gets no reconvergence credit against it. With the top's registers
clocked about 960 ps after the port at SS, the launch took the reference's
late arrival (1,074 ps) and the capture the port register's early arrival
(960 ps), 113 ps of derate on one path. The port paths that remain after
the region carry hold delay cells on simple port-to-register paths, and
their setup follows from that derate. A shorter trunk is the remedy, and it
is not built.

Run 16b built the top again on the same lane views with the region
withdrawn (``make top-groute THREADS=8`` at 8cf8f51) and was taken to
global route only, since a bounded detailed route and a sign-off did not
fit the time left. The lane's insertion delay read 299.9 ps at SS from its
view, against 280.8 ps from run 13's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - overflow
     - cells
   * - placement
     - +2.1
     - +32.0 / \-
     - \-
     - 25,391
   * - clock tree
     - -26.6
     - +20.0 / +18.1
     - \-
     - 31,875
   * - global route, 1,130 scan pads
     - -85.8
     - +10.1 / +10.0
     - 746 gcells
     - 33,040

The worst paths at global route all run from ``evt_data[54]`` into the
event broadcast's lane registers (-85.8 to -55.9 ps), the port path that
the derate and the wire to the west end of channel N both act on. Global
route left no slew, capacitance or fanout miss. Detailed route, sign-off,
flat timing and the top's scan shift were not run on this top.
