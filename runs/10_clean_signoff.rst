.. ----------------------------------------------------------------------------
.. 10_clean_signoff.rst : make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
Run 10: make signoff from a clean checkout
==========================================

``make -j2 signoff THREADS=8`` was run in a fresh clone with an empty build
folder. Before it, four changes answered misses of runs 07 and 09:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - miss it answers
   * - 3011dcf
     - the top's ``core_clk`` scan flops follow ``u_lane7`` on chains 0 to 3
     - equiv and rtl reported ``u_lane0/scan_in[3:0]``
   * - 34cb45c
     - the lane macro names the floorplan's abstract, and the shift-mode
       reset crossing is dropped
     - macros, crossings
   * - 40783fe
     - the heap and level checks wait for a first reset
     - gatesim, 0 of 24 at the top
   * - ffff131
     - the top's detailed route stops after two iterations by default
     - an unbounded route would not end at channel S

With the top's flops after the lanes, equiv and rtl pass on the placed top,
and the top's gate-level runs pass 24 of 24 (``--only`` runs on the working
files).

First attempt
=============

The first attempt ran the files of 3b1baba. The lane was built to GDS and
signed off, and the top then stopped at its clock tree stage:

.. code-block:: text

   sha256sum: build/sts_top/lane/sts_lane_FF.lib: No such file or directory
   stamp: missing input for build/sts_top/4_cts.hash

Only the SS view, which the top's floorplan needs, had been made. The tree
stage stamps the FF view without depending on it, and the rewritten sign-off
target no longer asked for every view. In the same way the top's final stage
tested for the lane's GDS when make read the file, so a clean build would
have streamed the top without the lane. Commit 654b8c5 adds both views and
the lane's GDS as prerequisites.

The run was then continued in the same clone at 654b8c5. The lane's stages
up to its detailed route kept their stamps, since none of their inputs had
changed, and the ECO stage of c7a9c29 (threshold swaps without new wires,
now in the chain) and everything after it ran.

Lane
====

The lane's netlist is that of 40783fe (46,303 cells). The figures below are
the stages' own reports, then sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, SS (ps)
     - hold SS / FF (ps)
     - other
   * - placement
     - +30.6 / 0
     - +11.4 / -
     - 45,629 cells, 53.4%
   * - clock tree
     - +3.7 / 0
     - -11.7 / -6.7
     - before hold repair's last pass
   * - global route
     - +5.4 / 0
     - +20.0 / +10.0
     - overflow 0
   * - detailed route
     - -8.0 / -39.3
     - +15.3 / +2.5
     - 0 router violations, 62 minutes, 19.5 GB
   * - ECO
     - +5.4 / 0
     - +15.3 / +2.5
     - 7 threshold swaps, no wire changed

The lane's run gave SIGNOFF FAIL with 21 checks passed. Setup is +5.4 ps
and hold +2.5 ps at FF, and slew passes, so the rows for slack and
electrical no longer hold a miss. What fails:

.. code-block:: text

   FAIL  design   rtl/tool_switches: 2 places where one tool reads other code than another,
                  assertions aside: rtl/sts_level.sv:110 `ifdef SYNTHESIS, rtl/sts_heap.sv:619 `ifdef SYNTHESIS
   FAIL  clocks   slew/func/TT: 65.035 ps (at most 60), u_heap_rise/u_level3.gen_memory.pending_slot[2]$_DFF_P_/CLK; 2 of 7315 pins over
   OPEN  power, ir  the locked macro power of fakeram_256x128, which the lane does not hold
   OPEN  record

Commit 0e350b3 answers the design check: the reset flag of the checks is now
one register that both tools read, which synthesis removes with the
checks. Design, bench, coverage and mutants (26 of 30) pass at the lane on
the working files, and gatesim at the top (24 of 24). The synthesized lane
then has 46,691 cells, so the next make signoff builds it anew.

Top
===

The top ran the files of 654b8c5, without repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, SS (ps)
     - hold SS / FF (ps)
     - other
   * - clock tree
     - -128.3 / -374
     - +12.7 / +10.0
     - 30,244 cells
   * - global route
     - -170.2 / -1,422
     - -48.7 / -40.6
     - 886 overflowing gcells
   * - detailed route, two iterations
     - -137.5 / -701
     - -43.9 / -41.4
     - 2,881 router violations, 45 minutes

``core_clk`` reaches the lanes at 347 ps and the top's registers at up to
1,019 ps at SS. At global route channel S peaks at 105.9% (M2), 105.2% (M4)
and 102.7% (M6) of its tracks, so finding R8 stays open.

The top's run gave SIGNOFF FAIL with 18 checks passed, bench, gatesim (24 of
24), equiv, rtl, crossings, macros, mutants, power and coverage among them.
The DRC deck reported for the first time:

.. code-block:: text

   FAIL  structure   drivers: 4 nets with drivers that can fight: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  ir          drop/VDD: 1.9343 % (at most 1.7), 12.2 mV at clkbuf_5_15_0_core_clk_regs
   OPEN  slack       setup/func/SS: -0.05019 ns, u_lane7/cmd_ready to u_cmd_router/cmd_ready$_SDFF_PN0_/D
                     output_setup/func/SS: -0.13627 ns, ... to scan_out[1]
                     hold/func/SS: -0.038411 ns, feed_in_tdata[403] to u_feed_rank0/skid_beat[403]$_DFF_P_/D
   OPEN  drc         rule/M4.S.2: 128 ... at (402.47, 305.44); rule/M5.AUX.3: 34 ... and 9 more rules
   OPEN  lvs         124 shorts
   OPEN  routing, clocks, electrical, levels, record

The scan_out ports are the new misses. The stitch of 3011dcf leaves each
port on the net from ``u_lane7`` as well as on the top's chain, which the
structure check and the scan shift simulation both report, and the chains
still end at the west end of their bands, 511 to 721 um from the ports
(-136 ps in function). The DRC markers cluster at the scan_out pins.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, lane
     - PASS, 4 chains
   * - scan shift, top
     - FAIL: after 14,632 flops the net from ``u_lane7`` reaches both
       ``scan_out[0]`` and the first top flop
   * - four-state reset, lane and top
     - PASS
   * - flat timing
     - FAIL: setup -162.9 ps (SS, func); hold -38.4 ps (SS, func), -17.8 ps
       (SS, shift), -41.4 ps (FF); 20 drivers without full parasitics
   * - RC correlation, lane
     - FAIL: R +55.6% (M2), +16.1% (M3), +12.8% (M4); C +9.3% (M2), -14.4%
       (M3), -8.7% (M5), +23.8% (M6)
   * - RC correlation, top
     - FAIL: R as at the lane; C -10.1% (M4), -11.9% (M6), +17.2% (M7)
   * - stage margins, lane
     - PASS: gaps of 25.2, 1.7 and 0.0 ps against 60, 35 and 15
   * - stage margins, top
     - FAIL: global route 32.7 ps from the final WNS; no placement summary

Unchecked
=========

The run was not repeated from an empty folder after the interruption. The
top's detailed route was bounded to two iterations. The deck checks a fifth
of the top's windows, as the sign-off command does for a die of this size.
