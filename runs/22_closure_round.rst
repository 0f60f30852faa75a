.. ----------------------------------------------------------------------------
.. 22_closure_round.rst : HB1xp67 delay stages, closure round, run 28
.. ----------------------------------------------------------------------------

================================================================
Run 28: HB1xp67 delay stages, closure round on the routed top
================================================================

Runs record 21 left run 27 with these top misses at sign-off: hold at SS
and FF, ``core_clk`` port skew (57.5 ps against 55.55), VSS drop 1.81%
against 1.7%, 137 slew pins at SS on high-fanout nets, and one M6 jog into
``u_lane1`` that showed in routing, LVS and DRC. This record gives a fix at
the cause where one was found, a closure round after the swap round for
what only the routed block shows, and one top build on both (run 28). The
lane is unchanged and was not rebuilt; the top reads run 27's lane, which
is run 26's, byte for byte (runs record 21).

IR drop at the channel S clock gates
====================================

Sign-off's VSS map of run 27 (``ir/VSS.voltage.csv``, read with the
instance powers that the IR check itself is given) puts the five worst
nodes on the cells beside ``feed_clk_tap_S1_gate21`` to ``gate24`` at
x = 192 to 198 um, y = 10.5 to 11.1 um: the gates and the balancing stages
in front of them, ten or eleven BUFx4 a gate, placed at the gate. The same
map read by 100 x 50 um windows:

.. code-block:: text

   window (x, y um)     run 26b max   run 27 max   power in channel S, x 180 to 200 um
   100-200, 0-50        10.08 mV      11.42 mV     0.146 mW (26b), 0.149 mW (27)
   100-200, 50-100       8.54 mV       8.54 mV

The power in that stretch of channel S is the same in both runs, so the
rise is where the stages stand on the rails, not what they draw in all.
Every delay stage switches twice a cycle. The flow's balancing stage was a
BUFx4 of the trunk's flavour; an STA probe of a chain of six of each
candidate, one stage as load, at 2.0 toggles a cycle:

.. code-block:: text

   cell           SS stage   TT stage   TT power   power per ps at TT
   BUFx4 L        24.1 ps    17.8 ps    2.12 uW    0.119 uW
   BUFx2 L        17.5 ps    12.7 ps    1.20 uW    0.095 uW
   HB1xp67 L      19.0 ps    13.3 ps    0.57 uW    0.043 uW
   HB1xp67 R      25.0 ps    16.7 ps    0.55 uW    0.033 uW
   HB2xp67 R      42.8 ps    28.5 ps    0.65 uW    0.023 uW

HB1xp67 of the trunk's flavour (L) gives the same delay for 2.8 times less
power and scales from SS to FF by 1.9 (BUFx4 1.7); the RVT cells scale by
2.1, which would spread the taps at FF. The tree now balances with
HB1xp67_ASAP7_75t_L (eb8d538).

Closure round
=============

The swap round (``flow/eco.tcl``) changes no wire. What it cannot mend
stays: hold on a path with no data cell to slow (an input port straight
into a register, a scan hop), slew on a net whose routed load is beyond
every flavour of its driver, a late port register, and router markers. A
stage after it, ``make top-fix`` (``flow/sts_top_fix.tcl``, with
``flow/port_skew.tcl``), works on the swap round's extraction:

1. Port-register skew: the registers on port paths, found by the timed
   paths from the inputs and to the outputs, and their offsets from their
   clock's mean, measured with the SDC's own ``::clock_arrival``. On run
   27 this read ``u_evt_broadcast/held_valid`` at +57.5 ps, the sign-off's
   figure to the tenth, and 171, 1,742 and 69 port registers where the
   sign-off counts 169, 1,741 and 67. The farthest register's tree driver
   first moves to a faster or slower flavour; a late register that this
   does not bring in moves its clock pin up its own branch, onto the input
   net of the buffer that drives it (up to three buffers up, within the
   tree's 50 um leaf bound), taking that buffer's input arrival.
2. Hold: HB1xp67_R cells in front of each endpoint under 5 ps, with
   ``scan_en`` free, while the endpoint keeps 30 ps of setup over the
   route's margin.
3. Slew: every net with a pin over the limit is buffered by
   ``repair_design``, every other net held by dont_touch, with a 30%
   margin and fanout above 32 split, from LVT buffers only.
4. The new cells alone are then sized by ``repair_timing -setup``, every
   older cell and net held.
5. New cells are legalised with a site free on each side, every older cell
   locked; the nets of each new or moved cell, the moved clock pins' nets
   and the router's marker nets lose their wires, and the router runs again
   on the whole block. A DRT-1231 stop strips the named cell's nets and
   runs it again, up to three times.

Trials, each outside make:

.. code-block:: text

   run 27d: run 27, the first form (no skew step, no sizing, no LVT bound), 6 threads
     fix: 185 pins over the slew limit, 21 endpoints under 5 ps of hold, 1 nets under router markers
     fix: slew pins 185 to 12, hold endpoints under 5 ps 21, under 0 ps after 0; setup 6.3 to -65.3 ps,
          hold -12.7 to 1.8 ps; 86 nets routed again in 1 router runs, 2 markers
   run 27, LVT buffers and sizing, stopped before routing
     fix: setup -66.1 ps after the hold cells and slew buffers (changed nets on their global route)
     [INFO RSZ-0051] Resized 12 instances: 7 up, 0 up match, 0 down, 5 VT
     fix: setup 6.3 ps, hold 5.2 ps after repair of the new cells
   run 28, skew moves, stopped before routing
     port skew: u_cmd_router/cmd_ready$_SDFF_PN0_/CLK moved from net16307 to net16308, 1.19 to about 0.71 of the limit
     port skew: u_evt_broadcast/held_valid$_SDFF_PN0_/CLK moved ... 1.08 to about 0.46 of the limit
     port skew: u_cmd_router/held_valid$_SDFF_PN0_/CLK moved ... 1.05 to about 0.46 of the limit

Two starts of run 27d before it stopped on the script's own errors:
``set_placement_padding`` given database instances (STA-0126), and
``insert_buffer`` with the global-route source set before the legaliser had
a grid (signal 8 in ``Opendp::pointOffMacro``); the locked pass that builds
the grid comes from the second. In the first trial the slew buffers on ``u_cmd_router``'s lane 7 enable
tree (``held_lane[7]`` into ``lane_cmd_data``) took 65 ps of setup, as the
halo did in run 26c; sizing the new cells alone won it back before
routing. Run 27's two markers on ``u_cmd_router/net14463`` came back after
its wires were stripped, at the same place. The first trial's route took
about 50 minutes at 6 threads beside run 28's route, three full sweeps of
the die and a short tail; no DRT-1231 stop came.

Run 28: the top from synthesis to GDS
=====================================

The machine kept run 27's build. Work tree at eb8d538 (the HB1xp67 stages),
``make top-eco THREADS=8`` from 13:52 UTC: the settings' change reran the
top from synthesis; synthesis, floorplan and placement came out as run
27's (placement +19.3 ps, 25,855 cells, 3,931.3 um2). The closure round
and the final stage then ran with ``make top-final THREADS=8`` at d341d72
(15:34 to 16:29). The flow's figures (ps; hold at SS / FF):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - cells
     - other
   * - placement
     - +19.3
     - +32.0 (SS)
     - 25,855
     - as run 27
   * - clock tree
     - +3.9
     - +2.8 / +16.5
     - 32,059
     - 513 HB1xp67 stages (run 27: 445 BUFx4); 21.6, 20.7, 22.0 ps a stage by pass
   * - global route
     - +5.4
     - +10.0 / +10.1
     - 32,934
     - 7 overflowing gcells (run 27: 21), at x = 212.6 um (``u_lane1``'s west edge, y 288 to 302 um), 187 and 126 um
   * - detailed route
     - -88.4
     - -6.7 / +0.5
     - 32,934
     - 0 markers after 8 passes, 50 min 11 s, 26.4 GB peak; worst ``u_reset_sync/core_reset_n`` into ``u_cmd_router/lane_cmd_valid[7]``
   * - swap round
     - +4.3
     - -6.7 / +3.4
     - 32,934
     - 18 setup, 14 slew, 14 hold swaps; 210 pins over the slew limit with ``scan_en`` free
   * - closure round
     - +1.7
     - +6.2 / +5.2
     - 32,976
     - 3 clock pins moved, 6 hold cells, 36 slew buffers, 12 cells sized; 63 nets routed again, 0 markers, 38 min 24 s; 34 slew pins left

The closure round's log on run 28:

.. code-block:: text

   port skew: u_cmd_router/cmd_ready$_SDFF_PN0_/CLK +66.1 ps at slow, 1.19 of the limit
   port skew: BUFx6f_ASAP7_75t_SL has no SL twin
   fix: 210 pins over the slew limit, 4 endpoints under 5 ps of hold, 0 nets under router markers
   port skew: u_cmd_router/cmd_ready$_SDFF_PN0_/CLK moved from net16307 to net16308, 1.19 to about 0.71 of the limit
   port skew: u_evt_broadcast/held_valid$_SDFF_PN0_/CLK moved from clknet_4_10__leaf_core_clk_tap_N0_out
              to clknet_3_5_0_core_clk_tap_N0_out, 1.08 to about 0.46 of the limit
   port skew: u_cmd_router/held_valid$_SDFF_PN0_/CLK moved from clknet_4_15__leaf_core_clk_tap_N0_out
              to clknet_3_7_0_core_clk_tap_N0_out, 1.05 to about 0.46 of the limit
   fix: setup -71.7 ps after the hold cells and slew buffers (changed nets on their global route)
   fix: setup 4.3 ps, hold 6.0 ps after repair of the new cells
   fix: 6 hold cells, 42 cells new or changed, 63 nets to route again
   fix: port skew after the route: farthest u_cmd_router/held_lane[4]$_SDFF_PN0_/CLK at +58.7 ps (slow), 1.06 of the limit
   fix: slew pins 210 to 34, hold endpoints under 5 ps 4, under 0 ps after 0; setup 4.3 to 1.7 ps,
        hold -6.7 to 5.2 ps (scan_en free before); 63 nets routed again in 1 router runs, 0 markers

``cmd_ready``'s clock was late because its leaf net runs far enough from the
rest of tap N1's leaves that the tree's wire repair put two more buffers
(``max_length16317``, ``wire16316``) in front of it. The two ``held_valid``
registers sit on tap N0's leaves ``clknet_4_10`` and ``clknet_4_15``. Moving
them one level up put a leaf's length of new wire on ``clknet_3_5_0`` and
``clknet_3_7_0``, which drive those leaves, and every register below them
came later: after the route the farthest port register is
``u_cmd_router/held_lane[4]`` on ``clknet_4_15``, at +58.7 ps, the sign-off's
figure to the tenth. The estimate that chose the move takes the bypassed
buffer's input arrival and leaves that load out.

The round also stopped too early. Counted afterwards in one session on the
swap round's extraction (``port_register_names`` and ``::clock_arrival``,
the counts below), 11 port registers were over the limit at SS before the
round, not three. After each move the net that took the new pin was timed
without its extracted wire, since its SPEF no longer matched its pins, so
the leaves below it looked early, the farthest register fell under the
target and the loop ended. The three moves were judged on that reading.

A second round from the first (``FIX_ROUND=2``, 6b63a06 and 2859389, not
kept) moved 13 more registers of those leaves one level up, each at 1.01
to 1.03 of the limit, and stopped in ``repair_design``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout22409/Y' and net 'net22400'
                    at grid (305235, 6555): found route to 1 pins, expected 32

``net22400`` is a net that the first round's fanout split made; the session
has no global route of it to time it on. The make rules went back to one
round (7a2a79a), which is the flow that built run 28.

Run 28's sign-off
=================

A copy of run 28's build, in a work tree at d341d72 with the pending rows
below, ran ``signoff run signoff/sts_top.toml --record -j 8`` (16:40 to
17:38 UTC), with run 27's lane sign-off beside it. An earlier ``--only
power,ir,clocks,electrical`` run on the same databases (``-j 4``, its own
folder) had read the same figures and shown that nothing failed under the
IR row any more.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 806 s
   PASS  lvs          7 of 7 items passed, 960 s
   OPEN  clocks       21 of 22 items passed, 1110 s
         fail port_skew/func/SS/core_clk: 0.058748 ns (at most 0.05555), u_cmd_router/held_lane[4]$_SDFF_PN0_/CLK
              at 0.8808, mean 0.822; 16 of 169 port registers over
   OPEN  electrical   7 of 13 items passed, 805 s
         fail slew/func/SS: 34 pins over; worst u_rel_merge/g_pair[2].u_node.skid_data[2]$_DFF_P_/SE 0.4131 ns
              (at most 0.32), wire16216/A 0.413 ns (at most 0.32)
         fail slew/func/TT: 13 pins over; fail slew/func/FF: 8 pins over (and the same in shift)
   PASS  ir           2 of 2 items passed, 1272 s
         drop/VDD 1.6089 % (at most 1.7), 10.1 mV at u_lane2 (506.673, 225.021)
         drop/VSS 1.5979 % (at most 1.7), 10.1 mV at feed_clk_tap_S1_gate24 (197.478, 11.07)
   PASS  routing      6 of 6 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 3402 s   (deck on 509 of the die's 2542 windows)
   figures: ... cell_area_um2=4699 wire_length_um=8.7518e+05 power_mw=336.82 period_ns=1.111
            setup_slack_ns=0.001733 hold_slack_ns=0.003544 timed_endpoints=22216 ...
   SIGNOFF OPEN sts_top (not signed off): 27 passed; open: clocks, electrical;
            not applicable: frozen, antenna, rebuilt, faults, record

Slack is met at every corner and mode: setup +1.7 ps at SS
(``u_cmd_router/held_lane[7]`` into ``lane_cmd_data[322]``, the closure
round's and flat timing's figure), hold +6.2 ps at SS (``feed_in_tdata[271]``
into the first rank) and +3.5 ps at FF (``cmd_valid`` into
``u_cmd_router/held_price[4]``). ``core_clk`` port skew is met at TT and FF
(25.0 ps at FF), ``feed_clk`` is 22.7 ps at SS against 62.05, and clock slew
is 54.9 ps at TT. Run 28 passes 27 checks, against run 26b's 25 and run
27's 22, and is recorded in ``runs/signoff.csv``. The pending rows for
routing, LVS, DRC, slack, IR and record are removed; the clocks and
electrical rows carry run 28's figures.

Probe 28b: no move onto a net that drives other tree buffers
=============================================================

Outside make, on a copy of run 28's swap round, the closure round ran with
one change in ``port_skew.tcl``: a candidate net that drives any tree buffer
besides the one that the register bypasses is not taken. It moved only
``cmd_ready`` (onto ``net16308``) and left both ``held_valid`` registers,
whose next net up drives a second leaf buffer. Its route, 8 threads, ended
with no marker; the counts below come from one session on each round's own
extraction (``port_register_names`` and ``::clock_arrival``), which gives
run 28's 16 registers over as the sign-off does:

.. code-block:: text

   fix: port skew after the route: farthest u_evt_broadcast/held_valid$_SDFF_PN0_/CLK at +60.0 ps (slow), 1.08 of the limit
   fix: slew pins 210 to 34, hold endpoints under 5 ps 4, under 0 ps after 0; setup 4.3 to 3.4 ps,
        hold -6.7 to 6.2 ps (scan_en free before); 59 nets routed again in 1 router runs, 0 markers
   count: core_clk slow 10 of 171 port registers over 55.55 ps    (run 28: 16)
   count: feed_clk fast 1 of 1742 port registers over 62.05 ps   (run 28: 1; the sign-off read 0 of 1741)

The same count on the swap round's own extraction, before either round:

.. code-block:: text

   count: core_clk slow 11 of 171 port registers over 55.55 ps
   count: feed_clk fast 1 of 1742 port registers over 62.05 ps

So with no branch loaded one register (``cmd_ready``) came in and ten
stay over; with run 28's two further moves, 16 are over. Neither form of
the move meets the limit, and the probe was not signed off. The flow keeps
run 28's form. The ``feed_clk`` line shows one register more in the flow's
own count than in the sign-off's at FF, which was not traced.

Own checks on run 28
====================

In the main work tree at 7a2a79a, on run 28's databases and run 27's lane,
one target at a time (the lane's own figures repeat run 27's, since the lane
did not change):

.. code-block:: text

   place       +19.3     +1.7     17.6     60.0  ok
   cts          +3.9     +1.7      2.2     35.0  ok
   groute       +5.4     +1.7      3.7     15.0  ok
   STAGE MARGINS PASS (sts_top): place, cts, groute within their margins
   M3        1594     31.28    31.28     +0.0    0.1429   0.1461     -2.1  ok
   M7         387     12.50    12.50     +0.0    0.1493   0.1434     +4.1  ok
   RC CORRELATION PASS (sts_top): M2 to M7 within limits
   flat timing slow  func  setup wns      1.7 tns        0.0  hold wns      6.2 tns        0.0  unannotated 0  433 s
   flat timing slow  shift setup wns    401.4 tns        0.0  hold wns     16.2 tns        0.0  unannotated 0  237 s
   flat timing fast  func  setup wns    159.2 tns        0.0  hold wns      8.1 tns        0.0  unannotated 0  344 s
   flat timing fast  shift setup wns    598.4 tns        0.0  hold wns      6.5 tns        0.0  unannotated 0  245 s
   top-scan-shift, lane-scan-shift, top-reset-xcheck, lane-reset-xcheck,
   lane-stage-margins, lane-rc-correlation: PASS

Every own check passes on run 28. ``make own-check-faults`` on run 28's
databases then ended ``every own check failed on its bad input``. Flat timing, which reads both netlists and
both SPEF files, agrees with the closure round's extraction: setup +1.7 ps
and hold +6.2 ps at SS in function mode.

What went unchecked
===================

* No uninterrupted ``make -j2 signoff`` ran on the present flow. Run 28 was
  built by ``make top-eco`` and ``make top-final``, its sign-off ran in a
  copy of that build (work tree at d341d72, whose top flow is 7a2a79a's for
  every stage that ran), and its own checks ran one target at a time.
* The lane was not rebuilt or signed off again; the top reads run 27's lane
  views and GDS, and the lane's SIGNOFF PASS is run 27's at 3c57736. No lane
  input has changed since.
* The closure round's retry after DRT-1231 never ran: no route in run 27d or
  run 28 stopped. It is written from the route stop of run 26 and not seen to
  work.
* The port-skew move times the register on the new net with the bypassed
  buffer's input arrival and leaves out the load that the new branch adds to
  that net, and after a move the net is timed without its extracted wire,
  which ended the loop with 11 registers over read as none. Run 28 shows
  the cost: from 11 over before the round to 16 after it. A move onto a net
  that drives other tree buffers is the case that failed; it is not yet
  excluded in the flow (probe 28b excluded it and left 10 over).
* The slew buffers are sized on global-route estimates of the nets they
  make. 34 pins stayed over the limit after the route, against 210 before
  the round; the estimate's under-read on those nets was not measured.
* The sizing step's effect was judged before routing on run 27 (+6.3 ps)
  and after routing only on run 28 (+1.7 ps, from +4.3 ps before the round).
