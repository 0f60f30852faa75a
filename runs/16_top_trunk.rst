.. ----------------------------------------------------------------------------
.. 16_top_trunk.rst : the top's clock trunk, and the top on the lane of run 16
.. ----------------------------------------------------------------------------

==================================================
Run 17: the top's clock trunk, on run 16's lane
==================================================

Run 17 built the top on the lane of run 16 with one change to its clock
trunk, routed it with the bounded detailed route, and signed it off whole.
Run 16b, the top without that change, was taken from global route to GDS
first and serves as the comparison.

Run 16b routed
==============

Run 16b (files of 8cf8f51, unchanged in the flow up to 196a076) went on
from its global route with ``make top-final THREADS=8``. The bounded
detailed route (two iterations) and the final stage gave:

.. code-block:: text

   route: setup_wns_ps_slow -104.1 setup_tns_ps_slow -2462.4 hold_wns_ps_slow 2.5
          hold_wns_ps_fast 2.9 cells 33040 drc_count 2146

The project's own checks on it, run by hand on that database: the top's
scan shift passed on all eight chains, and flat timing (``make
flat-timing``) passed in shift mode at both corners and in function mode at
FF (setup +11.1 ps, hold +2.9 ps), but missed setup in function mode at SS
by 197.3 ps:

.. code-block:: text

   flat timing slow  func  setup wns   -197.3 tns    -3420.7  hold wns      7.0
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_lane0/u_heap_rise/gen_level2[11].slot_value[16]$_DFF_P_   (SI)
     wire4824/Y (BUFx12f)          51.4 fF
     u_lane0/hold7810/A (HB4xp67)  621.4 ps slew, 205.9 ps of wire; 292.8 ps through the cell

Function mode holds ``scan_en`` low, but besides its arcs conditioned on
``SE`` the cell library gives the scan flop's SI a setup arc with no
condition, so flat timing times the top's
``scan_in`` wire into the lane's first scan flop. The top's net from the
port on the north edge to ``u_lane0`` in the west is one buffer and a long
wire (621 ps of slew at the lane pin), and the lane's own hold cell then
slows by the slew. The top's own timing reads the lane's pin through the
lane's view, and its worst paths at every stage were command and event
inputs, not ``scan_in``. This top was not signed off.

Clock trunk
===========

The top's clock trunk is built of BUFx12 repeaters 90 um apart
(``cts(repeater_distance)``). Run 16 lowered the split length of leaf clock
nets to 50 um (``cts(leaf_wire)``, against the 75.3 ps of clock slew at TT of
run 15), and ``repair_clock_nets`` splits every clock net over that length,
the trunk included. A trace of the trunk on run 16b's global-route database
found 22 stages from the port to ``u_lane4``'s driver, every 90 um segment
cut in two by a ``wire`` or ``max_length`` buffer:

.. code-block:: text

   core_clk_root        BUFx12   524.8 299.7
   wire15284            BUFx6f   494.1 300.0
   core_clk_north_1     BUFx12   465.6 299.7
   wire15285            BUFx6f   434.9 300.0
   ...
   core_clk_leaf_C0     BUFx12   118.0 153.1
   core_clk_u_lane4     BUFx12   118.0 148.8

Before balancing, ``u_lane4``'s pin was reached at 637 ps at SS, and with the
lane's insertion of 299.9 ps on top every tap was balanced to 949 ps.

``repair_clock_nets`` cannot be told to skip a net: with the trunk's nets
set dont_touch it stops with RSZ-3006. The tree stage now takes out every
buffer that it put on the trunk, those whose fanout reaches a trunk cell
through new buffers only (66ca0a0). 75 buffers came off. On the placement of
run 16b the taps were balanced to 786 ps, the lane pins to 486 to 510 ps,
and setup after the tree went from -26.6 ps to +4.6 ps at SS.

Run 17
======

``make top-final THREADS=8`` on the files of 66ca0a0, in a build folder
holding run 16's lane and run 16b's top up to placement, so that the flow
started at the tree (the placement stage's inputs are unchanged).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - overflow
     - cells
   * - placement (run 16b)
     - +2.1
     - \-
     - \-
     - 25,391
   * - clock tree
     - +4.6
     - +19.5 / +18.6
     - \-
     - 31,180
   * - global route, scan pads
     - -22.6
     - +10.4 / +10.3
     - 715 gcells
     - 32,362
   * - detailed route, two iterations (extracted)
     - -58.9
     - +8.1 / -11.9
     - 2,138 router violations
     - 32,362

Global route read 715 overflowing gcells (746 in run 16b), all in channels
N and S at the stream ranks' crossings, with peaks of 113.8% (N, M2) and
129.7% (S, M2); channel C peaked at 99.7%. It left five slew misses at SS
(worst 390.8 ps on ``u_feed_rank0/_2914_/A``), where run 16b left none. The
worst setup paths are still the command and event inputs into the lane
registers of the command router and the event broadcast, now at -22.6 ps
(``evt_data[57]``), against -85.8 ps in run 16b.

At global route the registers' clock arrivals at SS were:

.. code-block:: text

   clock      registers       min      mean       max
   core_clk        2398     814.1     836.6     866.7
   feed_clk        2316     702.7     723.1     810.1
   ring_clk          75     121.5     126.8     179.2
   lane clock pins 512.6 to 551.3

The bounded detailed route takes the same paths to -58.9 ps
(``cmd_data[86]`` into ``u_cmd_router/held_lane[4]``) and leaves hold at FF
at -11.9 ps, with 2,138 router violations after its second iteration; the
final stage reports 274 pins over the 320 ps slew limit at SS, most of them
on the second stream rank and the release merge, whose nets cross the
overflowing channels. The top has no ECO stage: the lane's threshold-swap
ECO reads the lane's settings and would need the top's lane views, and an
ECO does not mend an unfinished route.

Own checks on run 17
====================

* Top scan shift (``make top-scan-shift``): PASS on all eight chains,
  63,309 scan flops.
* Stage margins (``make top-stage-margins``): FAIL. Placement lies 61.0 ps,
  the tree 63.5 ps and global route 36.3 ps from the final WNS of -58.9 ps,
  against 60, 35 and 15 ps. The final WNS is that of an unfinished route.
* RC correlation (``make top-rc-correlation``): FAIL on M7, whose estimated
  C is 14.8% under OpenRCX's over 400 nets; M2 to M6 lie within 5.8%. The
  top's estimate was fitted on run 10, and a refit changes the technology
  set-up of both levels, so it waits for a rebuild of both.
* Hand-off views (``make handoff``): HANDOFF PASS, every view of both levels
  present and non-empty.

Sign-off of run 17
==================

``signoff run signoff/sts_top.toml --record -j 8`` at 66ca0a0 (with this
record's document edits not yet committed) started before the lane's TT
timing view had been written (``make lane-views`` writes it; the top's build
reads only SS and FF), so every check that loads the TT corner stopped with
``there is no file build/sts_top/lane/sts_lane_TT.lib``. The view was then
written and those checks run again on the same databases with ``--only
crossings,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,size,gatesim,rtl,structure,equiv,ir,levels
-j 10 --out build/so/top17_rest``. The levels check read the lane's whole
run of 5d709b9, whose report names the same lane GDS (SHA-256 385a0787...).

Passed: lock, design, bench, placement, coverage, macros, mutants (29 of 30
and 17 of 20), size, rtl, gatesim, corners, constrained, exceptions and sdc.
Structure, equiv, crossings, power, parasitics, grid, goals, levels and
record failed only because their pending rows, written for run 15, no
longer held anything; the rows were removed. The misses:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.059282 ns, cmd_data[86] to u_cmd_router/held_lane[4]$_SDFF_PN0_/D;
                      75 of 10438 endpoints miss
                      hold/func/FF: -0.011896 ns, u_rel_merge/g_pair[3].u_node.out_data[48] to
                      u_rel_merge/g_quad[1].u_node.out_data[48]; 30 of 10433 endpoints miss
   OPEN  clocks       port_skew/func/SS/feed_clk: 0.07831 ns (at most 0.06205), u_feed_rank1/out_tlast;
                      1 of 1739 port registers over (also at TT and FF)
   OPEN  electrical   slew/func/SS: 242 pins over; worst u_feed_rank1/_3893_/A2 0.4309 ns (at most 0.32)
   OPEN  ir           drop/VDD: 1.7757 % (at most 1.7), 11.2 mV at u_lane2
                      drop/VSS: 1.7398 % (at most 1.7), 11 mV at clkbuf_4_9__f_core_clk_tap_N0_out
   OPEN  routing      4 of 37 items passed
   OPEN  drc          3 of 19 items passed; most M4.S.2 (124), M5.AUX.3 (32), M5.S.2 (28), M6.AUX.3 (23);
                      the deck ran on 509 of the die's 2542 windows
   OPEN  lvs          6 of 7 items passed; 199 shorts
   figures: synth_cells=20117 power_mw=338.05 setup_slack_ns=-0.059282 hold_slack_ns=-0.011896
            timed_endpoints=22216 cell_area_um2=4665.5 die_area_um2=2.486e+05

Clock slew at TT, which run 15 missed at 75.3 ps, now passes. The whole run
wrote six figures of the top to ``runs/signoff.csv`` (bench, areas and wire
length); the timing figures were not recorded, since those checks had not
run.

Not run on this top: an ECO stage, a detailed route without the iteration
bound, and ``make -j2 signoff`` from an empty build folder.

Release 1.0
===========

Release 1.0 is commit 5c02039, tagged ``release-1.0``. Both levels were
signed off with the release bars from that commit, on the databases of lane
run 16 and top run 17:

.. code-block:: text

   signoff run signoff/sts_lane.toml --release -j 4 --out build/so/lane_release
   SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sts_top.toml --release -j 10 --out build/so/top_release
   SIGNOFF FAIL sts_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those of the run above (setup -59.3 ps, hold
-11.9 ps, 338.05 mW, 199 shorts, DRC 3 of 19 items). Its record check
failed because the recording run had stopped before the timing checks, so
nine figures were missing from ``runs/signoff.csv``. They were then written
with ``signoff run signoff/sts_top.toml --record --only
slack,exceptions,size,power`` and ``--only constrained`` on the same
databases, after the release commit. The design is not signed off.
