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

The routed lane above (run 16) and the top (`doc/images/sts_top_final.png`,
run 15) are drawn by `flow/image.py` from their final databases: macros in
grey, standard cells coloured by unit, fill left out.

The design is **not signed off**. It is signed off only when one `make
signoff` run from a clean checkout gives SIGNOFF PASS at both levels and the
project's own checks pass. The lane gives SIGNOFF PASS on its own (run 16,
built at 6ef795f, signed off at 5d709b9), and its own checks pass. The top
does not pass: its channels overflow at the stream ranks and its detailed
route is bounded to two iterations. No release has been cut. What is open is
listed in `signoff/pending` and below.

The RTL is frozen at commit e13134d (runs record 08). From there on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and in `runs/`. Two such changes followed, both to the lane's
simulation checks (40783fe and 0e350b3, runs record 10).

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that produced it and the commit whose files it ran
on. Slow corner is SS at 0.63 V and 100 C. Timing on paths through an SRAM
rests on the memories' typical-only views, and every top figure rests on the
lane's abstract and timing views, so those figures are estimates. Run 14
(lane) was built with `make lane-final THREADS=8` in its own build folder and
signed off with `signoff run signoff/sts_lane.toml -j 4`. Run 15 (top) was
built with `make top-final THREADS=4` on the lane of run 13 (91f46c2) and
signed off with `signoff run signoff/sts_top.toml --only ...`, which left out
bench, coverage, mutants and gatesim.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 900 MHz (1.111 ns) | sign-off: setup +15.8 ps at SS, hold +8.1 ps at FF, 31,898 timed endpoints | run 16, 6ef795f |
| | | flow: +15.1 ps at global route, -15.8 ps routed before the ECO, +15.8 ps after 63 threshold swaps | run 16 |
| core clock, top | 900 MHz | sign-off: setup -49.6 ps at SS (75 endpoints, command inputs into the router), hold -18.7 ps at FF; flow: setup -24.1 ps at global route, -48.3 ps routed (TNS -1,315 ps); hold -18.7 ps at FF; 2,525 router violations after two iterations. Run 16b (8cf8f51, lane of run 16), taken to global route only: -85.8 ps at SS on `evt_data[54]` into the event broadcast, hold +10.0 ps at FF | run 15, 217492e; run 16b |
| heap depth | 6 levels planned, 5 accepted | 5 levels, 341 orders a side | run 01, 2bfde7b |
| lane cells | 26,000 estimated; sign-off counts synthesized cells against 1.5 times the plan | 46,691 synthesized; 45,842 placed, 53,203 after the tree, 56,533 routed with 2,945 scan-hop delay cells | run 16 |
| top cells | 14,000 estimated, same rule | 25,468 placed, 31,134 after the tree, 31,307 routed | run 15 |
| SRAM macros | 80 | 48 (6 a lane), from the heap depth | run 01 |
| throughput | 450 M operations/s a side | `side_mops` 450.5 (lane bench), 457.1 (top bench) | run 16; top bench at 3632f72 |
| trigger latency | at most 6 cycles | `trigger_cycles` 5 (lane bench) | run 16 |
| lane outline | at most 25,450 um2 | die 188.514 x 135.000 um (25,449 um2), core 187.434 x 133.920 um fixed in the floorplan | run 16 |
| top outline | at most 248,601 um2, channels at most 12 um | die 813.312 x 305.664 um, channels 11.934 and 11.880 um | run 15 |
| channel use (R8) | the channels route | overflow at the stream ranks' crossings only: peak 116% (N, M2) and 131% (S, M2) against a mean of 77 to 78%; 1,001 overflowing gcell-layers at the first pass; 746 overflowing gcells after repair at global route in run 16b | run 15; run 16b |
| SLVT share | at most 28% of cells a level | lane 1.6%, top 2.6% | run 16; run 15 |
| clock tree, lane | the project's own | port skew 28.2 ps at SS (at most 55.6), clock slew 41.1 ps at TT (at most 60) | run 16 |
| clock tree, top | the project's own, port registers within 5% of the period of their mean | sign-off: port skew within its bound for every clock at every corner; clock slew 75.3 ps at TT at 32 pins (at most 60). Global route: `core_clk` registers within 34.6 ps of their 831.3 ps mean at SS, `feed_clk` within 50.6 ps of 712.9 ps | run 15 |
| power, lane | with the specified macro powers | 40.09 mW at SS on the sustained workload | run 16 |
| static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | lane 0.35% VDD, 0.39% VSS | run 16 |
| RC correlation | C within 8%, R within 12% of OpenRCX, M2 to the top layer | lane PASS (worst C +7.2% on M6, 4,628 nets) | `make lane-rc-correlation` on run 16 |
| stage margins | each stage within its recorded margin | lane PASS (gaps 10.5, 8.8, 0.7 ps); top FAIL (tree 57.3 ps against 35, global route 24.2 ps against 15) | `make lane-stage-margins` on run 16; `scripts/stage_margins.py` on run 15 |
| coverage | 90% of lines and branches | lane 99.4% lines, 99.2% branches; top 98.8% lines, 98.7% branches | run 16; 3632f72 |
| mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 and 18 of 20; top 29 of 30 and 17 of 20 | run 16; 3632f72 |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, 29 checks passed (runs record 15); top not run whole: the partial run left structure, crossings, equiv, power and IR unread because of a name collision in the netlist (fixed, not rebuilt), and failed grid, parasitics, slack, electrical, clock slew, routing, DRC (11 rules) and LVS (runs record 14) | lane run 16 at 5d709b9; top run 15 |

## Open work

- Top: channels N and S overflow at the crossings of the two stream ranks
  (finding R8), after three attempts (runs 10 to 12). The route is bounded
  to two iterations, so routing, DRC and LVS misses follow from it. A port
  decode region beside the command pins crossed the same spot with the
  binding table's wires and was withdrawn (runs record 15).
- Top: every port path loses about 10% of the clock insertion to the
  derate, since its external delay counts from a reference register with no
  reconvergence credit, and the top's registers are clocked about 960 ps
  after the port at SS. Setup missed by 49.6 ps on command inputs in run 15.
  A shorter trunk is the remedy, not yet built.
- Top: the last whole build (run 15) used run 13's lane and a netlist with a
  name collision; the top has not been built to GDS on the lane of run 16.
  Flat timing and the top's scan shift wait for that build.
- `make signoff` has not run from an empty folder without interruption, and
  release 1.0 has not been cut.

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
691 s for the top), so CI's 20-minute aim is not shown to be met. An idle
machine has not been timed.

The whole rebuild and sign-off of both levels is:

    make -j2 signoff THREADS=8

It builds the lane to GDS, its abstract and timing views (one OpenROAD
session a corner), the top to GDS, runs `signoff run` whole on the lane
(beside the top's build, under `-j2`) and then on the top, and then the
project's own checks. The verdicts and own-check results are collected in
`build/signoff/make_signoff.txt`. It fails unless both
levels give SIGNOFF PASS and every own check passes. Keep `THREADS` the same
for every call: it is part of each stage's stamp, so another count reruns
the flow from the floorplan.

Other targets:

| target | result |
|---|---|
| `make lane-place`, `lane-cts`, `lane-groute`, `lane-route`, `lane-final` | lane stages in `build/sts_lane/` |
| `make lane-eco` | threshold swaps on the routed lane, without new wires; `lane-final` starts from it |
| `make lane-views` | the lane's abstract LEF and one Liberty view a corner |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-groute`, `top-route`, `top-final` | top stages in `build/sts_top/` |
| `make lane-scan-shift`, `top-scan-shift` | scan shift simulation of every chain of a level, on its final netlist |
| `make lane-reset-xcheck`, `top-reset-xcheck` | four-state reset simulation in Icarus, RTL and synthesized netlist |
| `make flat-timing` | both levels' final netlists and SPEF in one `sta` session a corner and mode |
| `make own-check-faults` | each own check on its bad input, which must fail |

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
| `rc.tcl` | the platform's layer RC | M2 to M6 (lane) and M2 to M7 (top) and the clock estimate are replaced by the fits in `flow/rc_fit_sts_lane.tcl` and `flow/rc_fit_sts_top.tcl`, which `make rc-fit` generates from routed databases of run 10; M8 and M9 get the resistance that the kit leaves out |
| `dont_use.txt` | the same list, for synthesis | as above |

## Hand-off views

`make handoff` writes every view from the final databases into
`build/handoff/` and fails unless each exists and is non-empty. On the lane
of run 14 and the top of run 15 it gave HANDOFF PASS, with the top built on
the lane of run 13, so the two levels' views do not come from one run. It has not
been run on the lane of run 16.

| view | lane (`sts_lane`) | top (`sts_top`) | rests on |
|---|---|---|---|
| GDS | merged with the kit's cells and the memories | merged with the eight lanes' GDS | the memories' layouts |
| LEF | the abstract that the top is built with (`sts_lane_top.lef`, without the M6 obstruction, see below) | an abstract of the top | \- |
| Liberty | SS, TT and FF, one OpenROAD session a corner, from an SDC without the clock port's driving cell | the same | the memories' typical-only views |
| netlist | final, with and without fill and physical cells | final | \- |
| SPEF | one a corner, OpenRCX | one a corner | \- |
| SDC | func and shift | func and shift | \- |

The top reads the lane through a copy of its abstract without the M6
obstruction, and its own M1 to M6 blockages over each lane stand in for it.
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

The lane bench has eleven runs and the top bench twelve. The lane bench covers
each review finding, the reset rules, back-pressure, refusals and the
sequence window, and a sustained workload that gives `side_mops` and the
activity for power. Its directed cases are generated by the reference model.
The top bench's `order` run fills every side to 341 orders, checks both
refusals, waits for the scrub to return every stale copy and bounds the
release merge's wait; `backpressure` offers commands to sides stalled on
release credit and checks that none is lost; `ring` writes alternating
sequence patterns and reads them back in the releases. The top bench catches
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

The project's own checks beside the sign-off command:

| check | result | run |
|---|---|---|
| scan shift, lane | PASS, 4 chains | `make lane-scan-shift` on run 16 |
| scan shift, top | FAIL: Verilator rejects the netlist, in which a clock delay stage and its net share a name (fixed at 05e2bf4, not rebuilt) | `scripts/scan_shift.py sts_top 8` on run 15 |
| four-state reset | PASS for the lane and the top, RTL and synthesized netlists | `make lane-reset-xcheck`, `top-reset-xcheck` at 6ef795f |
| flat timing | not run since run 10, which gave setup -162.9 ps at SS (func) and hold -41.4 ps (FF); it needs a top built on the same lane | `make flat-timing`, run 10 |
| RC correlation | lane PASS (worst C +7.2% on M6); top FAIL on M7 C (-15.7%) | `make lane-rc-correlation` on run 16; `scripts/rc_correlation.tcl` on run 15 |
| stage margins | lane PASS; top FAIL (tree 57.3 ps, global route 24.2 ps from the final WNS) | `make lane-stage-margins` on run 16; `scripts/stage_margins.py` on run 15 |
| bad inputs | each script fails on its own bad input (`make own-check-faults`, `make correlation-check-faults`) | fa237c4; 6669887 |
