# Cordillera-STS

Cordillera-STS is the stop-order trigger sorter of one matching core. It holds
resting stop and if-touched orders in hardware heaps, one per side of each
contract, and releases each order in trigger order when a traded price reaches
it. The block `sts_top` holds eight lane partitions (`sts_lane`), each bound to
one contract, with the logic that routes commands and price events to the
lanes, merges their releases, configures them over a register ring, and
carries a neighbour's 512-bit AXI4-Stream across the die. It is built for
ASAP7 at a 900 MHz core clock with the project's own Yosys and OpenROAD flow.

![Placed lane](doc/images/sts_lane_place.png)

The placed lane above and the placed top (`doc/images/sts_top_place.png`)
are drawn by `flow/image.py` from the placement databases: macros in grey,
standard cells coloured by unit.

The design is **not signed off**. It is signed off only when one `make
signoff` run from a clean checkout gives SIGNOFF PASS at both levels and the
project's own checks pass. What is open is listed in `signoff/pending` and
below.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that produced it (the make target or command, and
the commit whose files it ran on). Slow corner is SS at 0.63 V and 100 C.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) | lane placed: WNS +21.3 ps, TNS 0 (SS, ideal clock) | `make lane-place`, e448d23 |
| | | lane after clock tree: WNS -4.9 ps, TNS -7.8 ps (SS); hold -5.0 ps (SS), -3.2 ps (FF) | `make lane-cts`, e448d23 |
| | | lane after global route: WNS -22.6 ps, TNS -443 ps (SS); hold +22.9 ps (SS), +10.0 ps (FF); overflow 0 | `make lane-groute`, e448d23 |
| | | top placed: WNS +1.8 ps, TNS 0 (SS, ideal clocks, lanes from their placed view) | `make top-place`, ad2faae |
| heap depth | 6 levels planned, 5 accepted | 5 levels, 341 orders a side | run 01, 2bfde7b |
| lane cells | 26,000 estimated, 52,000 ceiling | 46,157 synthesized, 45,616 placed, 60,454 at global route | run 01; `make lane-place`, `make lane-cts` |
| top cells | 14,000 estimated, 28,000 ceiling | 20,125 synthesized and 25,461 placed, lanes excluded | `make top-place`, ad2faae |
| SRAM macros | 80 | 48 (6 a lane), from the heap depth | run 01 |
| throughput | 450 M operations/s a side | `side_mops` 450.5 (lane bench), 457.1 (top bench) | `signoff run signoff/NAME.toml --only bench`, 55cf326 (lane), 37c6457 (top) |
| trigger latency | at most 6 cycles | `trigger_cycles` 5 (lane bench) | same run |
| lane outline | rectangle, aspect at most 1.4, 53% | core 187.4 x 133.9 um, aspect 1.40, 53.0% | `make lane-floorplan`, e448d23 |
| top outline | long east-west, channels at most 12 um | die 813.3 x 305.7 um, channels 11.9 um | `make top-floorplan`, ad2faae |
| SLVT share | at most 28% of cells a level | lane 1.8% at global route, top 0.09% at placement | `make lane-groute`, e448d23; `make top-place`, ad2faae |
| static IR drop | 2.5% a rail (0.8% lane, 1.7% top) | not measured yet | |
| RC correlation | C within 8%, R within 12% of OpenRCX | not measured yet | |
| stage margins | each stage within its recorded margin | not recorded yet | |
| sign-off | SIGNOFF PASS at both levels | not run whole yet; lock, design and bench pass at both levels, and coverage and mutants at the lane | `signoff run ... --only ...`, 55cf326 (lane), 37c6457 (top) |

## Open work

- The lane's detailed route, fill and GDS, and every stage of the top after
  placement (scan at the top, clock trees, routing, GDS), have not been
  completed. No whole `signoff run` has been made at either level, so
  `signoff/pending` lists every layout check of both levels.
- The lane misses setup by 23 ps at global route and hold by 5 ps after the
  clock tree (runs record 04). Its detailed route was stopped after four
  passes with about 5,100 violations left, so it has no DRC count yet.
- The top's global router treats M7 over the lanes as blocked, so the
  channels N, C and S cannot yet be judged (finding R8 stays open).
- IR drop, RC correlation against OpenRCX and the stage margins have not been
  measured.
- Flat timing across the hierarchy has no script yet. The scan shift and
  four-state reset simulations run on the lane only.

## Use

Tools that the project needs, all on PATH: `signoff` (the sign-off command),
`yosys` with `read_slang`, `openroad`, `sta`, `klayout`, `verilator`,
`iverilog`, `python3`, `jq` and GNU make. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls, is:

    make ci THREADS=8

It runs the sign-off function checks of both levels, the lane's flow through
placement, the project's setup and floorplan checks and their fault inputs,
and `signoff run --early` on both levels.

Other targets:

| target | result |
|---|---|
| `make lane-place`, `lane-cts`, `lane-groute`, `lane-route`, `lane-final` | lane stages in `build/sts_lane/` |
| `make lane-views` | the lane's abstract LEF and one Liberty view a corner |
| `make top-synth`, `top-floorplan`, `top-place` | top stages in `build/sts_top/` |
| `make lane-scan-shift` | scan shift simulation of every lane chain |
| `make lane-reset-xcheck` | four-state reset simulation of the lane |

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
