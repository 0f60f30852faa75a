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

The routed lane above and the top (`doc/images/sts_top_final.png`) are
drawn by `flow/image.py` from the final databases: macros in grey, standard
cells coloured by unit, fill left out.

The design is **not signed off**. It is signed off only when one `make
signoff` run from a clean checkout gives SIGNOFF PASS at both levels and the
project's own checks pass. Neither level passes yet, and `make signoff` has
not been run from a clean checkout. What is open is listed in
`signoff/pending` and below.

The RTL is frozen at commit e13134d (runs record 08). From there on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and in `runs/`.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that produced it (the make target or command, and
the commit whose files it ran on). Slow corner is SS at 0.63 V and 100 C.
Timing on paths through an SRAM rests on the memories' typical-only views,
and every top figure rests on the lane's abstract and timing views (the top's
power and IR drop count the lanes only by those views), so those figures are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, lane | 900 MHz (1.111 ns) | sign-off: setup -30.6 ps at SS (74 endpoints, TNS -850 ps), hold +3.6 ps at FF | `signoff run signoff/sts_lane.toml`, ccdcfe6 (run 06) |
| | | routed, flow's own report: WNS -30.6 ps, TNS -850 ps (SS); hold +23.5 ps (SS), +3.6 ps (FF); 0 router violations | `make lane-route`, 9bf0404 (run 05) |
| core clock, top | 900 MHz | routed, flow's own report: WNS -145.4 ps, TNS -5,410 ps (SS); hold -33.9 ps (SS), -51.9 ps (FF); 2,805 router violations, lanes timed by views from their global-route database | `make top-final`, 58065be (run 07) |
| heap depth | 6 levels planned, 5 accepted | 5 levels, 341 orders a side | run 01, 2bfde7b |
| lane cells | 26,000 estimated, 52,000 ceiling | 46,183 synthesized (sign-off's count), 60,454 routed | run 06 |
| top cells | 14,000 estimated, 28,000 ceiling | 20,125 synthesized, 29,587 routed (1,945 hold buffers), lanes excluded | run 07 |
| SRAM macros | 80 | 48 (6 a lane), from the heap depth | run 01 |
| throughput | 450 M operations/s a side | `side_mops` 450.5 (lane bench), 457.1 (top bench) | run 06; `signoff run signoff/sts_top.toml --only bench`, e13134d |
| trigger latency | at most 6 cycles | `trigger_cycles` 5 (lane bench) | run 06 |
| lane outline | rectangle, aspect at most 1.4, 53% | core 187.4 x 133.9 um, aspect 1.40, 53.0%; die 188.5 x 135.0 um | `make lane-floorplan`, run 08 |
| top outline | long east-west, channels at most 12 um | die 813.3 x 305.7 um, channels 11.9 um | `make top-floorplan`, run 08 |
| channel use (R8) | about 306 of 437 tracks in each of N, C and S | peak cut at global route: N 99.7%, C 99.0%, S 105.9%; router overflow 1,636 | run 07 |
| SLVT share | at most 28% of cells a level | lane 1.8%, top 2.1% | run 05; run 07 |
| clock tree, top | the project's own | `core_clk` 380 to 879 ps (skew 499 ps), not balanced against the lanes; `feed_clk` 526 to 704 ps (179 ps); `ring_clk` 116 to 160 ps (44 ps), all SS | run 07 |
| clock tree, lane | the project's own | insertion 261 to 408 ps, skew 146 ps (SS); 148 to 237 ps, 89 ps (FF) | `make lane-final`, ccdcfe6 |
| static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | lane not computed (locked macro power of a macro the lane does not hold); top 1.32% (VDD) and 1.50% (VSS) at 17.6 mW, an estimate, since the lanes count only by their Liberty views | run 06; `signoff run signoff/sts_top.toml`, 01d1294 (run 09) |
| RC correlation | C within 8%, R within 12% of OpenRCX | not measured | |
| stage margins | each stage within its recorded margin | not recorded | |
| coverage | 90% of lines and branches | lane 99.4% and 99.1%, top 98.8% and 98.7% | `signoff run ... --only coverage`, 9bf0404 (lane), 4123845 (top) |
| mutants | 85% of 30 caught | lane 26 of 30, top 29 of 30 | run 06 (lane); `--only mutants`, 4123845 (top) |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF FAIL with slack, electrical, power, ir and record open; top not passed: of the checks reported, slack, electrical, clocks, routing, LVS, equivalence, RTL, macros, crossings, gate-level simulation and levels are open | run 06; run 09 |

## Open work

- The lane misses setup by 30.6 ps at SS, on paths from the level-3
  `pending_fill` register into the level-2 slots, and slew at 10 pins
  (worst 418 ps against 320). Threshold swaps on the routed database
  (`make lane-eco`) closed setup at +6.9 ps but left 145 nets open in LVS,
  so the final views are taken from the route stage (runs record 05).
- The lane's power and IR drop stop at a locked limit that gives
  `fakeram_256x128` a macro power, while the five-level lane holds no such
  macro. The row stays open in `signoff/pending`.
- The top is a dirty first pass (runs record 07): its detailed route was
  bounded to two iterations and left 2,805 violations and 114 shorts, it
  has no timing repair after the clock tree (setup -145 ps, hold -52 ps at
  FF, 523 slew misses), `core_clk` is not balanced against the lanes, and it
  was timed against lane views from the lane's global-route database. It
  holds 29,587 cells against the 28,000 ceiling. Channel S is about 5% over
  its tracks at the first stream rank, so finding R8 stays open.
- The top's gate-level simulations fail from random starts: a lane heap
  assertion fires before the top's reset synchronizers, which start random,
  have put the lanes (simulated as RTL there) into reset.
- Flat timing fails on the same top paths and on hold from the command
  router into the lanes (-58.7 ps at FF).
- The top's scan stitch puts its own `core_clk` flops ahead of lane 0 on
  chains 0 to 3, which the equivalence and RTL checks report as four changed
  lane inputs. The lanes' chains run 0 to 7 in RTL order, so the hop from
  `u_lane3` to `u_lane4` crosses the die.
- `make signoff` has not yet been run from a clean checkout. The lane's
  detailed route alone takes 84 minutes on 8 threads.
- RC correlation against OpenRCX and the stage margins have not been
  measured.

## Use

Tools that the project needs, all on PATH: `signoff` (the sign-off command),
`yosys` with `read_slang`, `openroad`, `sta`, `klayout`, `verilator`,
`iverilog`, `python3`, `jq` and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci THREADS=8

It runs the sign-off function checks of both levels (lock, design, bench
and coverage, and mutants at the lane), the lane's flow through placement,
the project's setup and floorplan checks and their fault inputs, and
`signoff run --early` on both levels.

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

Mutants of the lane that survive the bench are listed below with the reason
that no test catches them.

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
| scan shift, lane | PASS, 4 chains of 1,828 and 1,829 flops, 0 mismatches | `scripts/scan_shift.py sts_lane 4` on `final.v`, ccdcfe6 |
| scan shift, top | PASS, 8 chains through the lanes (63,309 flops), 0 mismatches | `scripts/scan_shift.py sts_top 8` on both `final.v`, 58065be |
| four-state reset | PASS for the lane and the top, RTL and synthesized netlists | `scripts/reset_xcheck.sh`, e13134d (top RTL), 58065be (netlists) |
| flat timing | FAIL: setup -145.4 ps at SS (func); hold -33.9 ps (SS, func), -13.3 ps (SS, shift), -58.7 ps (FF, both modes), worst from the command router into `u_lane4`; every net annotated | `make flat-timing`, 58065be |
| bad inputs | each script fails on its own bad input (`make own-check-faults`), seen on netlists and SPEF from the global-route lane and the clock-tree top | fa237c4 |
