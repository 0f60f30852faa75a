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
drawn by `flow/image.py` from the final databases of run 10: macros in
grey, standard cells coloured by unit, fill left out.

The design is **not signed off**. It is signed off only when one `make
signoff` run from a clean checkout gives SIGNOFF PASS at both levels and the
project's own checks pass. The first such run (runs record 10, started at
3b1baba and continued at 654b8c5 after a missing prerequisite) built both
levels to GDS and gave SIGNOFF FAIL at both. What is open is listed in
`signoff/pending` and below.

The RTL is frozen at commit e13134d (runs record 08). From there on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and in `runs/`. Two such changes followed, both to the lane's
simulation checks (40783fe and 0e350b3, runs record 10).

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
| core clock, lane | 900 MHz (1.111 ns) | sign-off: setup +5.4 ps at SS, hold +2.5 ps at FF, after 7 threshold swaps on the routed lane; 0 router violations | `make -j2 signoff THREADS=8`, 654b8c5 (run 10) |
| | | routed before the ECO, flow's own report: WNS -8.0 ps, TNS -39.3 ps (SS); hold +15.3 ps (SS), +2.5 ps (FF) | same run |
| core clock, top | 900 MHz | sign-off: setup -50.2 ps at SS (and -136.3 ps on scan_out[1]), hold -38.4 ps at SS; no repair after the clock tree, route bounded to two iterations (2,881 router violations). With repair at global route (9a59660): -50.2 ps, hold +10.2 ps (SS) and +8.5 ps (FF), not yet routed | run 10; run 11 |
| heap depth | 6 levels planned, 5 accepted | 5 levels, 341 orders a side | run 01, 2bfde7b |
| lane cells | 26,000 estimated, 52,000 ceiling | 46,303 synthesized (sign-off's count), 59,360 routed; 46,691 synthesized from the RTL of 0e350b3 | run 10 |
| top cells | 14,000 estimated, 28,000 ceiling | 30,244 routed without repair after the tree; 34,565 at global route with repair, over the ceiling | run 10; run 11 |
| SRAM macros | 80 | 48 (6 a lane), from the heap depth | run 01 |
| throughput | 450 M operations/s a side | `side_mops` 450.5 (lane bench), 457.1 (top bench) | run 06; `signoff run signoff/sts_top.toml --only bench`, e13134d |
| trigger latency | at most 6 cycles | `trigger_cycles` 5 (lane bench) | run 06 |
| lane outline | rectangle, aspect at most 1.4, 53% | core 187.4 x 133.9 um, aspect 1.40, 53.0%; die 188.5 x 135.0 um | `make lane-floorplan`, run 08 |
| top outline | long east-west, channels at most 12 um | die 813.3 x 305.7 um, channels 11.9 um | `make top-floorplan`, run 08 |
| channel use (R8) | about 306 of 437 tracks in each of N, C and S | peak cut at global route: N 100.0%, C 100.0%, S 105.9% (M2), 105.2% (M4), 102.7% (M6); 886 overflowing gcells | run 10 |
| SLVT share | at most 28% of cells a level | lane 1.8%, top 2.1% | run 05; run 07 |
| clock tree, top | the project's own | `core_clk` 347 to 1,019 ps at SS, not balanced against the lanes; `feed_clk` 509 to 787 ps; `ring_clk` 97 to 131 ps | run 10 |
| clock tree, lane | the project's own | insertion 279 to 401 ps, skew 122 ps (SS) | run 10 |
| static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | lane not computed (locked macro power of a macro the lane does not hold); top 1.93% on VDD, over its 1.7%, an estimate, since the lanes count only by their Liberty views | run 10 |
| RC correlation | C within 8%, R within 12% of OpenRCX | missed on both levels: R +55.6% on M2, +16.1% on M3, +12.6 to +12.8% on M4; C up to +23.8% (lane M6) and +17.2% (top M7) | `make lane-rc-correlation`, `top-rc-correlation`, run 10 |
| stage margins | each stage within its recorded margin (`flow/margins.tcl`) | lane within its margins (gaps 25.2, 1.7, 0.0 ps); top global route 32.7 ps from the final WNS against 15 | `make lane-stage-margins`, `top-stage-margins`, run 10 |
| coverage | 90% of lines and branches | lane and top pass (over 90%) | run 10 |
| mutants | 85% of 30 caught | lane 26 of 30, top passes | run 10 |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF FAIL (design, clocks, power, ir, record); top SIGNOFF FAIL (structure, design, ir, routing, DRC, LVS, slack, clocks, electrical, levels, record) | run 10 |

## Open work

- The lane's clock slew at TT is 65 ps at two pins on one leaf of the
  level-3 stage clock, against 60. Power and IR drop stop at a locked limit
  that gives `fakeram_256x128` a macro power, while the five-level lane holds
  no such macro (listed in `signoff/pending`).
- The lane is built anew by the next `make signoff`: the RTL change of
  0e350b3 changes its synthesized netlist (46,691 cells).
- The top of run 10 has no repair after the clock tree and a detailed route
  bounded to two iterations, so it misses setup, hold, slew, routing, LVS and
  DRC. Repair at global route (runs record 11) meets hold and slew there but
  misses setup by 50.2 ps on the lanes of run 10, adds cells to 34,565
  against the 28,000 ceiling, and has not been routed.
- The top's scan_out ports stay joined to the net from `u_lane7` in the
  written netlist (structure, scan shift), and its chains ended far from the
  ports in run 10. Both have fixes in the flow (9a59660 and after) that are
  checked only to placement.
- `core_clk` is not balanced against the lanes (port skew 139.7 ps against
  55.6). Channel S is about 5% over its tracks at the first stream rank, so
  finding R8 stays open. The top's IR drop is 1.93% against 1.7%.
- The flow's per-layer wire estimate misses the RC correlation target on
  both levels, most on M2 resistance (+55.6%).
- `make signoff` has run once, with one interruption (runs record 10); a run
  from an empty folder without interruption is still to be made.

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
| scan shift, lane | PASS, 4 chains | `make lane-scan-shift` in `make signoff`, 654b8c5 (run 10) |
| scan shift, top | FAIL: after 14,632 flops the net from `u_lane7` reaches both `scan_out[0]` and the first top flop | `make top-scan-shift`, run 10 |
| four-state reset | PASS for the lane and the top, RTL and synthesized netlists | `make lane-reset-xcheck`, `top-reset-xcheck`, run 10 |
| flat timing | FAIL: setup -162.9 ps at SS (func); hold -38.4 ps (SS, func), -17.8 ps (SS, shift), -41.4 ps (FF); 20 drivers without full parasitics | `make flat-timing`, run 10 |
| RC correlation, stage margins | see the table of targets | run 10 |
| bad inputs | each script fails on its own bad input (`make own-check-faults`, `make correlation-check-faults`) | fa237c4; 6669887 |
