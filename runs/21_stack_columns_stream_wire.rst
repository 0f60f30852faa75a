.. ----------------------------------------------------------------------------
.. 21_stack_columns_stream_wire.rst : stack columns, stream wire length, run 27
.. ----------------------------------------------------------------------------

======================================================================
Run 27: supply stack columns, stream bits at 120 um, route to 64 iterations
======================================================================

Runs record 20 left the top with two misses at sign-off: 3 router markers
at the M7 VSS strap's via stacks in channel 23, and 49 pins over the slew
limit at SS on the stream bits between the ranks. It also left the top's
RC estimate refitted on run 26b (f716bb0) with no build on it. This record
takes the refit into both levels, a placement fix for each miss, and one
top build on them (run 27, 3c57736).

The machine kept run 26's build. The refit changes ``build/tech/rc.tcl``,
which every stage from placement reads, so ``make lane-views THREADS=8``
rebuilt the lane from placement (08:28 to 10:12 UTC). Its fit is unchanged,
and it repeated run 26 stage for stage: global route +15.1 ps, +15.8 ps
after the swap round, and its abstract and three timing views came out
byte for byte as run 26's.

RC estimate against the slew misses
===================================

The refit was expected to raise the estimate of the stream bits' loads. A
probe on run 26b's global-route database (``estimate_parasitics
-global_routing``, the flow's SDC, both fits) read at the worst pins:

.. code-block:: text

   pin                        run 10 fit   run 26b fit   sign-off (SS)
   u_feed_rank1/_3547_/A2     244.2 ps     243.5 ps      448.4 ps
   u_feed_rank1/_3537_/A2     252.3 ps     250.7 ps      436.1 ps
   place11704/A               235.4 ps     242.0 ps      413.0 ps

The fit moves these pins by less than 7 ps; it does not explain the miss.
A second probe loaded run 26b's final SPEF: the worst net, ``net11994``,
runs 166 um on M2 from ``place11994`` (BUFx3, x = 437.5 um in channel C)
to the second rank, the last of three BUFx3 stages from the first rank's
output register, with 5.2 kOhm and 34.8 fF extracted. Its driver's output
slew is 69 ps; at the far end the extraction gives 448 ps, the placement
estimate (31.2 fF) 197 ps. The totals are close, and the slew at the far
end of so resistive a wire is what the estimates miss.

Of the die's 32,000 signal nets in run 26b, 518 are 150 um long or more
(half perimeter); 19 of the 20 nets whose loads missed the slew limit are
among them, 157 to 196 um long, 17 of them stream bits between the ranks.
No net under 157 um missed, except ``u_feed_rank0/net14014`` (fanout 126,
324.9 ps).

Two experiments on run 26b's floorplan
======================================

Both ran outside make on run 26b's floorplan database and lane views (which
run 27's lane repeats) with the refitted estimate, 6 threads, through global
route.

Run 27a repaired every net at a 150 um wire length (``repair_design
-max_wire_length``) at placement and at both repairs of global route. The
placement repair found 546 long wires (827 buffers, against 358 in run 26),
global route another 187 before timing repair and 55 after it, and the
buffers of that last repair went in after timing repair: setup fell to
-30.2 ps on the command router's inputs (``cmd_data[80]`` into
``u_cmd_router/held_lane[4]``, through four buffers), and 33 gcells
overflowed at the first rank's north crossing. It was not taken further.

Run 27b (3c57736) buffers only the stream bits between the ranks, at 120 um,
before any other repair at placement. Timing-driven global placement has
already buffered them, so each bit is the chain of nets from its driver in
the first rank through buffers to the second rank; every other net is held
by dont_touch for that one call. It found 581 such bits (2,315 nets) and
inserted 668 buffers in 647 nets. At 120 um the far-end slew of an M2 run
at SS scales to about 240 ps, and the bits have over 600 ps of setup slack.

Supply stack columns
====================

Each north-south channel's M7 pair (x = 606.02 to 607.65 um in channel 23)
drops a via stack onto every rail, and their M2 to M4 pads block M3 along
the pair's width at every row. The placement stage now makes each pair's
column beside the lanes a placement blockage, one site wider on each side
(10 blockages, from the M7 straps as built), so that no cell pin lies under
it. In the east-west channels the column crosses the signals' direction
and is left open.

With the blockages in place before global placement, the global placer
counted every blockage as fixed area inside each region, wherever it lay
(the regions' utilisation read -13 to -36%), and diverged:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The blockages therefore join after global placement, when the regions are
dropped, and legalisation moves the cells under a column to its sides. The
C regions' depth is taken over the width left beside the column (65.1 um in
place of 53.5). After placement and after the tree, no cell overlaps a
column (probe on run 27b's databases).

The route now runs to the router's own end of 64 iterations and stops
sooner once no violation is left; run 26's route, bounded at 20, ended on
its 3 markers after passes of a few seconds each.

Run 27: the top on the new flow
===============================

``make top-final THREADS=8`` at 3c57736 on run 27's lane, from 10:12 UTC
(top synthesis ran first, on its own, while the lane was routed; the
netlist did not change). The flow's own figures, ps, hold at SS / FF:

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
     - 581 stream bits (2,315 nets), 668 buffers at 120 um; 10 column blockages
   * - clock tree
     - +24.3
     - +19.9 / +19.6
     - 31,825
     - \-
   * - global route
     - +10.3
     - +10.2 / +10.5
     - 32,608
     - 21 overflowing gcells (8 in channel N on M2, peak 101.9%)
   * - detailed route
     - -59.7
     - -12.7 / -7.7
     - 32,608
     - 61 min 50 s; 10,434, 1,121, 605, 69, 33, 20, 20, then 3, and 2 from the 33rd pass to the last (the 60th; 64 allowed)
   * - swap round
     - +6.3
     - -12.7 / -7.7
     - 32,608
     - 29 swaps; 185 pins over the slew limit after it

Global route and the experiment of run 27b gave the same figures, on 8 and
on 6 threads.

What the fixes did
------------------

* Channel 23: no marker is left at the M7 pairs' stack columns.
* Stream bits: none of the 185 pins over the slew limit after the swap
  round is on the stream between the ranks (run 26: 92 pins, most of them
  there).
* Top RC correlation now passes on the refitted estimate (``make
  top-rc-correlation`` on run 27): M7 C +4.2% (376 nets), M3 C -1.8%
  (1,637 nets), every layer M2 to M7 within 8% C and 12% R.

What run 27 broke or left
-------------------------

* The route ends on 2 markers at one place: ``u_cmd_router/net14463``
  (from ``place14464``, BUFx10 at x = 257.6 um in channel N, to nine
  command-router gates at x = 139 to 151 um) runs on M6 at x = 213.0 to
  214.1 um, y = 289.3 um, 1.1 um inside ``u_lane1``'s west edge and 4.5
  um below its north edge, where the M6 blockage and the lane's M6 VSS
  pin lie (a short to VSS and to the blockage). Global route had 21
  overflowing gcells, 11 of them in the column of gcells at x = 212.6 to
  213.2 um on ``u_lane1``'s west edge and 10 at x = 186.4 to 187.5 um,
  both edges of the first rank's north slices, some of capacity 0, that
  is, over the lane. Run 27c, the same flow without the stream bits'
  wire length (outside make, 4 threads, through global route), overflowed
  24 gcells at the same two places (x = 186 and 212 um) with setup +5.7 ps
  and hold +10.3 / +10.3 ps, so the stream buffers are not the cause. What
  else changed from run 26 is the column blockages, which end at the north
  lane row's top edge right beside those gcells, and the refitted estimate;
  the two were not separated.
* Hold: -12.7 ps at SS and -7.7 ps at FF after the route (run 26: +9.1
  and -6.7 ps), which the swap round did not mend.
* Slew: 185 pins over 320 ps after the swap round, on high-fanout nets the
  estimates read as met: 99 on one ``u_rel_merge`` net (``net13950``,
  fanout 90 from a BUFx10, including ``u_lane1/rel_ready``, up to 545 ps;
  in run 26b the same net had fanout 55 from a BUFx6f and passed), 24 in
  ``u_ring_ctrl`` (up to 356 ps), and scan-enable pins of the command
  router's and the event broadcast's lane registers (up to 384 ps).

Sign-off of run 27
==================

``make signoff-lane THREADS=8`` signed off run 27's lane beside the top's
route, and ``signoff run signoff/sts_top.toml -j 8`` the top, without
``--record``: ``runs/signoff.csv`` keeps run 26b's figures, the better run.

.. code-block:: text

   SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   OPEN  electrical   slew/func/SS: 137 pins over; worst u_rel_merge/_09884_/A 0.498 ns (at most 0.32)
                      slew/func/TT: 122 pins over; slew/func/FF: 182 pins over
   FAIL  slack        hold/func/SS: -0.012718 ns, feed_in_tdata[304] to u_feed_rank0/skid_beat[304]$_DFF_P_/D; 7 of 10433 endpoints miss
                      hold/func/FF: -0.007666 ns, chain_return_data[6]$_SDFF_PN0_/QN to u_ring_ctrl/cfg_out_data[15]$_SDFF_PN0_/SI
   FAIL  lvs          shorts: 1 shorts: VSS to u_cmd_router/net14463 on V6 at 213.072 289.303 um
   FAIL  clocks       port_skew/func/SS/core_clk: 0.057496 ns (at most 0.05555), u_evt_broadcast/held_valid$_SDFF_PN0_/CLK at 0.8737, mean 0.8162
   FAIL  ir           drop/VSS: 1.8121 % (at most 1.7), 11.4 mV at feed_clk_tap_S1_gate24_delay16730 (196.857, 11.07)
   OPEN  routing      rules/Short/M6: 2, VSS and u_cmd_router/net14463 at 213.552 289.303 um, and the M6 blockage
   FAIL  drc          rule/M6.AUX.3: 2 of 'M6 may not bend' at (213.04, 289.29), (214.06, 289.29)
                      (deck on 509 of the die's 2542 windows)
   FAIL  record       cell_area_um2: 4683.2, recorded as 4578.6 (within 91.6)
   figures: power_mw=337.28 setup_slack_ns=0.006282 hold_slack_ns=-0.012718 timed_endpoints=22216
   SIGNOFF FAIL sts_top (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks, record; open: routing, electrical

Setup is met at every corner (+6.3 ps at SS, ``u_lane3/scan_out[1]`` into
``u_lane4/scan_in[1]``), ``feed_clk`` port skew is 33.8 ps (62.05 allowed)
and clock slew 59.8 ps at TT (60 allowed). The routing, LVS and DRC items
are the one net of the router's markers. The record item fails because the
run was not recorded. The routing and electrical checks read the pending
rows that were listed when the run started (run 26b's), so they show OPEN.

Own checks on run 27
====================

Each run as its own make target in the main work tree, after the build:

.. code-block:: text

   lane-scan-shift: PASS      lane-reset-xcheck: PASS    top-reset-xcheck: PASS
   lane-rc-correlation: PASS  lane-stage-margins: PASS
   top-stage-margins: PASS    place +19.3, cts +24.3, groute +10.3 against a final +6.3 ps
                              (gaps 13.0, 18.0, 4.0 against 60, 35, 15)
   top-rc-correlation: PASS   M2 +0.3%, M3 -1.8%, M4 +0.3%, M5 +4.3%, M6 +0.3%, M7 +4.2% C; R within 0.1%
   top-scan-shift: PASS
   flat-timing: FAIL          slow func setup +0.6, hold -12.7 ps; slow shift +444.6 / +24.7;
                              fast func +168.7 / +5.5; fast shift +633.0 / -7.7 ps

Flat timing finds the two hold misses of sign-off and nothing else.

What went unchecked
===================

* No ``make -j2 signoff`` ran: run 27's lane and top were built by ``make
  lane-views`` and ``make top-final``, its top synthesis by ``make
  top-synth`` beside the lane's route, and its sign-off and own checks ran
  as separate targets.
* ``make own-check-faults`` ran whole on run 27's databases and ended
  ``every own check failed on its bad input``; ``make
  correlation-check-faults`` was not run.
* The causes of the new hold misses, the port skew, the VSS drop and the
  high-fanout slews were read no further than their reports; which of the
  column blockages and the refitted estimate moved them was not separated.
* Runs 27a to 27c ran outside make with 6 or 4 threads; run 27b's global
  route matched run 27's on 8 threads in every figure.
* The DRC deck ran on 509 of the die's 2,542 windows.
