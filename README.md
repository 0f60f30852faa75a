# Cordillera-STS

Cordillera-STS is the stop-order trigger sorter of one matching core. It holds
resting stop and if-touched orders in hardware heaps, one per side of each
contract, and releases each order in trigger order when a traded price reaches
it. The block `sts_top` holds eight lane partitions (`sts_lane`), each bound to
one contract, with the logic that routes commands and price events to the
lanes, merges their releases, configures them over a register ring, and
carries a neighbour's 512-bit AXI4-Stream across the die. It is built for
ASAP7 at a 900 MHz core clock with the project's own Yosys and OpenROAD flow.

![Routed lane](doc/images/sts_lane_final.png)

The routed lane above is drawn by `flow/image.py` from run 32's database
(the mended RTL after its slew round), and the top
(`doc/images/sts_top_final.png`) from run 33's; the placement picture
`doc/images/sts_top_place.png` is still run 30's. Macros are grey,
standard cells coloured by unit, fill left out.

The design at this commit is signed off at both levels on the mended RTL
by run 33 (runs record 27): one `make -j2 signoff THREADS=8` at 00329b5 on
the build folder of runs 31 to 33 gave **SIGNOFF PASS** for `sts_lane`
(29 checks passed) and **SIGNOFF PASS** for `sts_top` (30 checks passed), with seven own checks PASS and the two stage-margin checks OPEN on their listed misses, and
`make handoff THREADS=8` gave HANDOFF PASS with HANDOFF REFERENCE PASS in
both modes at both levels. The stages behind it come from three runs on
that folder: the lane to its swap round from run 31 (80aa4ea), the lane's
slew round, final stage and views from run 32 (e3ac1be), the top from
synthesis to its swap round from run 32 (8d72118), and the top's closure
round (bc41d9d), the new mend stage and the final stage (00329b5) from run
33. No single run from an empty build folder has produced this layout; a
rebuild from an empty folder takes longer than one working session on this
machine. Run 30 signed off both levels at f8fe9ab from an empty build
folder (runs record 24), on the RTL before the insert band mend (2f83a86).

The path to run 30 is in `runs/`: release 1.0 (commit 5c02039, runs record
16), whose top failed on overflowing channels, then the channel budget and
stream slices (runs records 18 and 19), the port reference and the RC
refit (records 20 and 21), the closure round (record 22) and the
port-register taps and slew estimate (record 23). What stays open is listed
under "Open work" and in `signoff/pending`.

The RTL is frozen at commit e13134d (runs record 08). From there on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and in `runs/`. Three such changes followed: two to the lane's
simulation checks (40783fe and 0e350b3, runs record 10), and the insert's
band test, which now takes price minus base as numbers so that an insert
below the base is refused when the band reaches 2^32 (2f83a86, design review
case S7, runs record 25).

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that produced it and the commit whose files it ran
on. Slow corner is SS at 0.63 V and 100 C. Timing on paths through an SRAM
rests on the memories' typical-only views, and every top figure rests on the
lane's abstract and timing views, so those figures are estimates. Run 30
(`make -j2 signoff THREADS=8` at f8fe9ab from an empty build folder) wrote
the same databases as lane run 27 (which repeats run 16) and top run 29, so
a figure named by run 16, 27 or 29 below is also run 30's, and its
sign-off figures are the ones in `runs/signoff.csv`. Those figures are of
the RTL before the band mend. A figure that names run 31, 32 or 33 is of
the mended RTL here: run 33's sign-off figures are those of the signed-off
layout at this commit, and runs 31 and 32 made the stages that it builds
on (see above).

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 900 MHz (1.111 ns) | sign-off: setup +15.8 ps at SS, hold +8.1 ps at FF, 31,898 timed endpoints | run 16, 6ef795f |
| | | flow: +15.1 ps at global route, -15.8 ps routed before the ECO, +15.8 ps after 63 threshold swaps | run 16 |
| | | mended RTL: sign-off setup +14.8 ps at SS, hold +9.1 ps at FF, 31,898 timed endpoints (SIGNOFF PASS); flow +2.7 ps at global route, -20.7 ps routed, +15.2 ps after 99 threshold swaps (run 31), +14.8 ps after the slew round (run 32) | run 32, e3ac1be (stages to the swap round from run 31, 80aa4ea) |
| core clock, top | 900 MHz | mended RTL, sign-off: setup +4.8 ps and hold +6.2 ps, the worst of both modes at SS, TT and FF, 22,216 timed endpoints, 8 exceptions (SIGNOFF PASS); flat timing of both netlists (own check): setup +4.8 ps at SS, hold +8.7 ps at SS and +6.2 ps at FF in function mode; flow: +1.0 ps at placement, +33.3 ps after the tree, +10.8 ps at global route, -73.1 ps routed, +5.4 ps after 44 threshold swaps (run 32), +4.7 ps after the closure round and +4.8 ps after the mend stage, hold +8.7 ps at SS and +6.6 ps at FF (run 33) | run 33, 00329b5 (stages to the swap round from run 32, 8d72118) |
| | | RTL before the band mend, sign-off: setup +4.8 ps at SS (`cmd_data[87]` into `u_cmd_router/held_lane[6]`), hold +4.6 ps at SS (`feed_in_tdata[266]` into the first rank), +10.0 ps at TT and +7.7 ps at FF, both modes, 22,216 timed endpoints; flow: setup +10.1 ps at global route, -31.0 ps routed, +5.0 ps after 62 threshold swaps, +4.8 ps after the closure round | run 29, 436c632 |
| | | mended RTL, flow only: setup +1.6 ps at global route, -33.9 ps routed, +5.1 ps after 85 threshold swaps, -10.1 ps after the closure round; hold -2.3 ps at FF | run 31, 80aa4ea |
| | | run 28 for comparison: setup +1.7 ps at SS, hold +6.2 ps at SS and +3.5 ps at FF | run 28, d341d72 |
| | | run 26b for comparison: setup +5.2 ps at SS, hold +9.1 ps at SS, +11.7 ps at TT, +4.3 ps at FF | run 26b, flow of 769533b (cd46080) |
| heap depth | 6 levels planned, 5 accepted | 5 levels, 341 orders a side | run 01, 2bfde7b |
| lane cells | 26,000 estimated; sign-off counts synthesized cells against 1.5 times the plan | 46,691 synthesized (run 31: 46,633); 45,842 placed, 53,203 after the tree, 56,533 routed with 2,945 scan-hop delay cells | run 16 |
| top cells | 14,000 estimated, same rule | mended RTL: 26,089 placed, 32,483 after the tree, 33,249 routed (run 32), 33,283 after the closure round and 33,284 after the mend stage (run 33); RTL before the band mend: 20,117 synthesized; 25,855 placed, 32,255 after the tree, 33,062 routed, 33,111 after the closure round (run 28: 32,059, 32,934, 32,976) | runs 32 and 33; run 29 |
| SRAM macros | 80 | 48 (6 a lane), from the heap depth | run 01 |
| throughput | 450 M operations/s a side | lane bench `side_mops` 450.5 (1,001 commands in 2,000 cycles); top bench sustained 448.9 M/s, counted over the last 1,536 cycles of each of 16 windows of 2,048 (12,256 commands in 24,576 cycles, `+window=2048`). The top's credit lets commands through in runs of 7 cycles with 7-cycle gaps, so a window's count depends on where its ends fall by up to 7 commands. The top bench's own `side_mops` of 457.1 also counts each window's start, while the offered side's empty queue takes a command every cycle | run 16; top bench at 554611b |
| trigger latency | at most 6 cycles | `trigger_cycles` 5 (lane bench) | run 16 |
| lane outline | at most 25,450 um2 | die 188.514 x 135.000 um (25,449 um2), core 187.434 x 133.920 um fixed in the floorplan | run 16 |
| top outline | at most 248,601 um2, channels at most 12 um | die 813.312 x 305.664 um (248,600 um2), channels 11.934 and 11.880 um | run 17 |
| channel use (R8) | the channels route | mended RTL: 35 overflowing gcells at global route, all in channel N; detailed route from 10,903 to 2 markers in 63 passes (run 32), 2 after the closure round, 0 after the mend stage (run 33); before the mend: 8 overflowing gcells at global route (run 28: 7; run 20: 951); detailed route from 10,518 to 0 violations in 18 passes (43 min 5 s on 8 threads), and 0 after the closure round's new route of 66 nets | runs 32 and 33; run 29 |
| SLVT share | at most 28% of cells a level | lane 1.6%, top 1.0% | run 16; run 29 |
| clock tree, lane | the project's own | port skew 28.2 ps at SS (at most 55.6), clock slew 41.1 ps at TT (at most 60); mended RTL: port skew 29.1 ps at SS, clock slew 58.1 ps at TT | run 16; run 32 |
| clock tree, top | the project's own, port registers within 5% of the period of their mean | mended RTL, sign-off: port skew 52.4 ps (the worst of the clocks and corners) against 55.55, clock slew 36.0 ps (run 33); before the mend, sign-off: `core_clk` 48.1 ps at SS, 40.9 ps at TT, 36.4 ps at FF against 55.55 (`u_rel_merge/g_pair[3].u_node.skid_data[5]`, 0 of 169 over); `feed_clk` 21.5, 27.0 and 32.5 ps against 62.05; clock slew 58.6 ps at TT (at most 60); run 28: `core_clk` 58.7 ps at SS, 16 over | run 33; run 29; run 28 |
| power, lane | with the specified macro powers | 40.09 mW at SS on the sustained workload; mended RTL 40.10 mW | run 16; run 32 |
| power, top | each lane at its own run's power | mended RTL 337.02 mW (run 33); before: 336.96 mW, of which the eight lanes count 320.7 mW (run 28: 336.8 mW) | run 33; run 29 |
| static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | mended RTL: top VDD 1.61%, VSS 1.36% (sign-off, run 33); lane 0.35% VDD, 0.39% VSS (mended RTL, run 32: 0.677% VDD at a scan hop cell); top VDD 1.609% (10.1 mV, at `u_lane2`), VSS 1.594% (10.0 mV, at `feed_clk_tap_S1_gate24` in channel S); run 27 VSS 1.81% at the BUFx4 stages beside that gate | run 33; run 16; run 29 |
| RC correlation | C within 8%, R within 12% of OpenRCX, M2 to the top layer | mended RTL: lane PASS, top PASS (M5 C +7.4%, 539 nets; M7 C +2.9%; M3 C -2.7%) on run 33's final databases; before: top PASS on the fit of run 26b (M7 C +4.0%, 375 nets; M5 C +3.5%; M3 C -2.2%) | `make lane-rc-correlation` and `make top-rc-correlation` in run 33's `make -j2 signoff`; run 29 |
| stage margins | each stage within its recorded margin of the routed WNS before repair | **missed**, listed in `signoff/pending`: lane tree 37.3 ps against 35 and global route 23.4 ps against 15 (placement 47.4 against 60), from -20.7 ps routed (run 31); top placement 74.1 ps, tree 106.4 ps and global route 83.9 ps, from -73.1 ps routed (run 32; run 31: 49.9, 49.1 and 35.5 ps from -33.9 ps) | run 31; run 32, 8d72118; OPEN in run 33's `make -j2 signoff` |
| coverage | 90% of lines and branches | lane 99.4% lines, 99.2% branches; top 98.8% lines, 98.7% branches | run 16; 3632f72 |
| mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 and 18 of 20; top 29 of 30 and 17 of 20 (both also in run 33) | run 16; run 17; run 33 |
| sign-off | SIGNOFF PASS at both levels in one `make -j2 signoff` | mended RTL: `make -j2 signoff THREADS=8` gave **SIGNOFF PASS** for `sts_lane` (29 checks passed) and `sts_top` (30 checks passed), seven own checks PASS and the two stage-margin checks OPEN on their listed misses; its stages come from runs 31 to 33 on one build folder, not from an empty one. RTL before the band mend: lane and top SIGNOFF PASS from an empty build folder, all nine own checks PASS (run 30) | run 33, 00329b5; run 30, f8fe9ab |

## Open work

- The signed-off layout of the mended RTL was built over three runs on one
  build folder (runs 31 to 33, see above); a rebuild of both levels from
  an empty folder has not run on it, and takes longer than one working
  session here. `make ci` and `make own-check-faults` have not run at
  these commits.
- Thin margins in run 33's sign-off of the top: setup +4.8 ps, hold +6.2 ps and port skew 52.4 ps against 55.55; the RC
  correlation's M5 capacitance is +7.4% against 8%.

- The closure round (`make top-fix`) strips a marker net's wires but does
  not make the net anew, so its global route keeps the old guide and the
  router meets the same place (run 33: 2 markers before and after it). The
  mend stage after it now takes those nets; the round itself was left as
  it is, since a change there reruns it.
- The top's port registers on the N0 port tap (`u_cmd_router/held_lane[*]`,
  `u_evt_broadcast/held_lane[*]`) were clocked 50 to 55 ps after their
  clock's mean in run 31, at the edge of the port-skew limit (55.55 ps).
  With the port trees split at 60 um (run 32) their inputs have 28 to 73 ps
  of setup, and in run 33 the closure round had no `core_clk` port register
  to move; the farthest on the flow's count is the first stage of the
  `feed_clk` reset synchronizer, which the sign-off does not count.
- The lane's slew round needs about an hour a router run: the router
  takes up every net's guide on the routed lane (995 markers in its first
  pass for 2 moved drivers), and in run 32 it ran twice, since the first
  run stopped with DRT-1231 on a pin far from the change and the round ran
  again with that cell's nets stripped (`flow/access_retry.sh`).
- Stage margins, judged against the routed WNS before repair: the tree
  misses its 35 ps and global route its 15 ps at the lane (run 31), and
  all three stages miss at run 32's top (listed in `signoff/pending`). The
  placement estimate reads the wire delay of long nets on M2 and M3 about
  2.7 times short of the extraction although the RC correlation passes on
  every layer (runs record 23). Run 32's routed worst path is on the core
  reset tree, whose two long wires read 63.5 and 54.2 ps at global route
  and 83.2 and 82.1 ps extracted (runs record 27); no flow change has
  closed the gap.
- The flow's list of port registers takes in the three reset synchronizers'
  first stages, which sign-off does not count (171, 1,742 and 69 registers
  against 169, 1,741 and 67 in run 29). A filter on unclocked path ends
  gives sign-off's counts (probe, runs record 23); it is not in the flow.
- Thin margins in run 30's sign-off: clock slew 58.6 ps at TT against 60,
  the worst slew pin 318.2 ps against 320, `core_clk` port skew 48.1 ps
  against 55.55, setup +4.8 ps and hold +4.6 ps at SS. Run 32's lane has
  clock slew 58.1 ps at TT and its worst slew pin at 316.5 ps at SS
  (`u_heap_rise/_31230_/A`).
- A second closure round from the first stops with RSZ-0074 (runs record
  22), and `repair_timing` on the routed top stopped with the same error
  when it was let rebuffer existing nets (runs record 26, trials 1 and 2).
- Mutant survivors: the lane sign-offs of runs 31 and 32 caught 26 of 30 and 18 of 20,
  and run 30's top 29 of 30 and 17 of 20, within the bars. The six lane
  survivors fall on the same RTL lines as the survivors in the table under
  "Verification" (scrub, clear and queue logic), but each has not been
  proven to be that table's mutant, and the four top survivors have not
  been read.

## Use

Tools that the project needs, all on PATH: `signoff` (the sign-off command),
`yosys` with `read_slang`, `openroad`, `sta`, `klayout`, `verilator`,
`iverilog`, `python3`, `jq` and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci THREADS=8

It runs the sign-off function checks of both levels (lock, design, bench,
coverage and mutants), the lane's flow through placement,
the project's setup and floorplan checks and their fault inputs, and
`signoff run --early` on both levels. The last measured CI run took 923 s
before the top's mutants joined it. With them, `make ci THREADS=8` from an empty
build folder passed in about 1,310 s at a212430 on this machine while a
top sign-off run shared it (the function checks took 196 s for the lane and
691 s for the top). The CI run on the landing of aa45ea8 passed in 1,067 s,
within CI's 20-minute aim. At b41254a, `make ci THREADS=8` from an empty
build folder and an empty `HOME` passed in 1,125 s on this machine while
`make own-check-faults` shared it; an idle machine here has not been
timed. At 554611b, `make ci THREADS=4` from an empty build folder and an
empty `HOME` passed in about 38 minutes on the slower machine of run 31,
beside that run. At 67bdc16, `make ci THREADS=8` from an empty build
folder and an empty `HOME` passed in 1,658 s on that machine with nothing
else running.

The whole rebuild and sign-off of both levels is:

    make -j2 signoff THREADS=8

It builds the lane to GDS, its abstract and timing views (one OpenROAD
session a corner), the top to GDS, runs `signoff run` whole on the lane
(beside the top's build, under `-j2`) and then on the top, with the
project's own checks beside the top's sign-off. The verdicts and own-check results are collected in
`build/signoff/make_signoff.txt`. It fails unless both
levels give SIGNOFF PASS and every own check passes or is OPEN. A check is
OPEN when its only misses are listed in `signoff/pending` under its name
(only the stage-margin checks read that file). Keep `THREADS` the same
for every call: it is part of each stage's stamp, so another count reruns
the flow from the floorplan.

Other targets:

| target | result |
|---|---|
| `make lane-place`, `lane-cts`, `lane-groute`, `lane-route`, `lane-final` | lane stages in `build/sts_lane/` |
| `make lane-eco`, `top-eco` | threshold swaps on the routed lane or top, without new wires |
| `make lane-fix` | slew round on the lane after its swap round: the driver of each net with a pin over the slew limit moved to the centre of its loads, no cell added, and its nets routed again; on DRT-1231 the round runs again with that pin's cell's nets stripped, up to three runs (`flow/access_retry.sh`); `lane-final` starts from it |
| `make top-fix` | closure round on the top after its swap round: port-register skew (tree-cell flavour, then a late register's clock pin moved up its own branch while setup and hold keep their floors), hold cells on each endpoint's hold path ahead of any join with a longer setup path, slew buffers on an estimate with the extracted wire's resistance and sized back to the setup margin, and a new route of the nets that they change and of the router's marker nets, with the same retry on DRT-1231; `top-mend` starts from it |
| `make top-mend` | last mends on the closure round's database: a pin over the slew limit gets its driver's faster flavour, or a buffer halfway along its net where the driver has none (a lane's output); each router marker gets a blockage over its box and its nets are made anew, so that the global router routes them again, with their new guides widened by one gcell; the same retry on DRT-1231; `top-final` starts from it |
| `make lane-views` | the lane's abstract LEF and one Liberty view a corner |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-fix`, `top-mend`, `top-final` | top stages in `build/sts_top/` |
| `make lane-scan-shift`, `top-scan-shift` | scan shift simulation of every chain of a level, on its final netlist |
| `make lane-reset-xcheck`, `top-reset-xcheck` | four-state reset simulation in Icarus, RTL and synthesized netlist |
| `make flat-timing` | both levels' final netlists and SPEF in one `sta` session a corner and mode |
| `make own-check-faults` | each own check on its bad input, which must fail |
| `make handoff`, `handoff-reference-faults` | hand-off views and their checks; the reference check on an SDC whose reference is moved to another flop, which must fail |

Each stage saves a database and reruns only when the content of its inputs
changes. `build/` is a cache and starts empty on a new machine.

## Technology set-up

The flow reads the installed ASAP7 platform where it lies and copies none of
its files into the repository. `flow/tech.tcl` writes the run-time set-up
into `build/tech/` at the start of every build.

| generated file | from the kit | removed or tightened |
|---|---|---|
| `lib/*.lib` | LVT, RVT and SLVT Liberty of the AO, INVBUF, OA, SIMPLE and SEQ families at SS, TT and FF, unpacked | nothing |
| `lib/fakeram*.lib` | the memories' only (typical) Liberty, read at every corner | the memories' timing is typical only, so paths through them are estimates |
| `tech.tcl` | LEF paths, site, tap, tie and scan-twin cells, routing layers by level (M2 to M6 at the lane, M2 to M7 at the top, M8 and M9 for supplies) | `*x1p*`, `*xp*`, scan, clock-gate and DFFHQx4 cells are kept from synthesis and repair; the HB delay cells are freed only during hold repair |
| `rc.tcl` | the platform's layer RC | M2 to M6 (lane) and M2 to M7 (top) and the clock estimate are replaced by the fits in `flow/rc_fit_sts_lane.tcl` and `flow/rc_fit_sts_top.tcl`, which `make rc-fit` generates from routed databases: the lane's from run 10, the top's from run 26b; M8 and M9 get the resistance that the kit leaves out |
| `dont_use.txt` | the same list, for synthesis | as above |

## Hand-off views

`make handoff` writes every view from the final databases into
`build/handoff/` and fails unless each exists and is non-empty, and unless
each SDC names, for every clock, the port reference register that the
sign-off takes at SS. It writes each SDC in a session with SS alone loaded,
as the sign-off times one corner a session, and checks it in another
(`build/handoff/reports/`, with the mean clock arrival at each corner). On the lane
of run 16 and the top of run 17, which is built on that lane, it gave
HANDOFF PASS at 66ca0a0, before the reference check. On run 31's lane at
63b2469 both SDC files passed the reference check
(`u_release/entry[139]$_DFF_P_/CLK` in function mode at SS, where one
session with all three corners named `entry[152]`), and
`make handoff-reference-faults` failed as it must. On run 32's signed-off
lane both SDC files passed it with the registers nearest the mean at SS,
`u_heap_rise/gen_level1[2].slot_value[1]$_DFF_P_/CLK` in function mode and
`u_ingress/g_side[0].u_side.scrub_handle[4]$_DFFE_PP_/CLK` in shift mode
(lane files only, at 8d72118). On the signed-off layout of run 33,
`make handoff THREADS=8` at 00329b5 gave HANDOFF PASS, with HANDOFF
REFERENCE PASS for both SDC files of each level; the top's name
`u_rel_merge/g_quad[0].u_node.skid_data[112]$_DFF_P_/CLK` for `core_clk`
in both modes, `u_feed_rank0/skid_beat[350]$_DFF_P_/CLK` (function) and
`u_feed_rank0/in_tready$_SDFF_PN0_/CLK` (shift) for `feed_clk`, and
`u_ring_ctrl/request_word[0]$_DFFE_PP_/CLK` for `ring_clk` (runs record
27).

| view | lane (`sts_lane`) | top (`sts_top`) | rests on |
|---|---|---|---|
| GDS | merged with the kit's cells; the memories are empty cells, since the kit has no layout of them | merged with the eight lanes' GDS; the memories are empty cells | \- |
| LEF | the abstract that the top is built with (`sts_lane_top.lef`, without the M6 obstruction, see below) | an abstract of the top | \- |
| Liberty | SS, TT and FF, one OpenROAD session a corner, from an SDC without the clock port's driving cell | the same | the memories' typical-only views |
| netlist | final, with and without fill and physical cells | final | \- |
| SPEF | one a corner, OpenRCX | one a corner | \- |
| SDC | func and shift | func and shift | \- |

The top reads the lane through a copy of its abstract without the M6
obstruction, and its own M1 to M6 blockages over each lane stand in for it:
0.3 um inside the outline on M1 to M5, where the edge pins lie, and over the
whole outline on M6, which holds no signal pin (runs record 20).
The abstract with each supply pin cut out of the obstruction
(`flow/abstract.tcl`) still left the global router taking 91 to 94% of M7
over every lane, because the router blocks the layer above a block's highest
obstruction, so the copy without it is the one handed over.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `sim/` | simulation models of the three SRAM macros |
| `tb/` | lane and top testbenches |
| `model/` | Python reference model |
| `tests/` | directed cases with their generator, check benches and fault inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow, one script a stage |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configuration |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and records |

## Verification

The lane bench has twelve runs and the top bench twelve. The lane bench covers
each review finding, the reset rules, back-pressure, refusals and the
sequence window, and a sustained workload that gives `side_mops` and the
activity for power. Its directed cases are generated by the reference model.
The top bench's `order` run fills every side to 341 orders, checks both
refusals, waits for the scrub to return every stale copy and bounds the
release merge's wait; `backpressure` offers commands to sides stalled on
release credit and checks that none is lost; `ring` writes alternating
sequence patterns and reads them back in the releases. Before a core reset,
the top's `reset_core` run (in one lane) and the lane's `reset` case (in each
of its three rounds) cancel one handle in every row of both generation
tables, and after the reset each of those handles must be released live with
generation 0. The top bench catches
29 of 30 mutants, and the one survivor (a level-3 address bit of lane 1 held
at 0) changes only which rows the clear after reset writes, with the same
empty value.

Mutants of the lane that survived the bench in run 10 are listed below with
the reason that no test catches them. Runs 14 and 16 drew their own sets and
caught 26 of 30 and 18 of 20; their survivors have not been read.

| mutant | change | reason |
|---|---|---|
| scrub start | reset value of the walk's level | changes only how soon the scrub reaches a slot, which the specification does not bound |
| scrub level end | end of level 3 in the walk | the walk still visits every slot, more slowly |
| event to youngest | an event merged into an issued entry while the queue is empty | the next command overwrites the entry before it is read |
| pending generation | scrub generation loaded a cycle early | the value cannot change in that cycle |
| generation clear counter | counter not reset | the clear continues through reset and covers every row |
| heap clear end | clear stops at row 247 | the 64-row memories are cleared several times over |

The table below gives the results of run 33's `make -j2 signoff THREADS=8` at 00329b5 on the signed-off layout (runs record 27); the bad-input row, which that target does not run, names its own run:

| check | result | run |
|---|---|---|
| scan shift, lane | PASS, 4 chains of 1,829, 1,829, 1,829 and 1,828 flops, all 7,315 scan flops on a chain | `make lane-scan-shift` on run 32's lane (`final.v`), in run 33's `make -j2 signoff` |
| scan shift, top | PASS, 8 chains, 63,309 scan flops | `make top-scan-shift` in run 33's `make -j2 signoff` |
| four-state reset | PASS for the lane and the top, RTL and synthesized netlists | `make lane-reset-xcheck` and `make top-reset-xcheck` in run 33's `make -j2 signoff` |
| flat timing | PASS in both modes at both corners, with parasitics on every driver that has loads: slow func setup +4.8 ps, hold +8.7 ps; slow shift hold +19.5 ps; fast func hold +6.2 ps; fast shift hold +6.2 ps. Function sessions take SI pins off timing where SE is held at 0, and fail if any is not | `make flat-timing` in run 33's `make -j2 signoff` |
| RC correlation | lane PASS (M2 to M6, C within -2.7% to +3.9%); top PASS (M5 C +7.4% on 539 nets, M3 C -2.7%, M7 C +2.9%), every R within 0.1% | `make lane-rc-correlation` and `make top-rc-correlation` in run 33's `make -j2 signoff` |
| stage margins | against the routed WNS before repair: lane OPEN (tree 37.3 ps against 35, global route 23.4 against 15, both listed in `signoff/pending`); top OPEN (placement 74.1 ps, tree 106.4 ps, global route 83.9 ps, all listed) | `make lane-stage-margins` and `make top-stage-margins` in run 33's `make -j2 signoff` |
| bad inputs | each script fails on its own bad input (`make own-check-faults`, `make correlation-check-faults`), the flat-timing case with `scan_en` free among them | `make own-check-faults` on run 30 (f8fe9ab); 6669887 |
