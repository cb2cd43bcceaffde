# Barathea-XCM

Barathea-XCM is the exchange context manager of a four-port Fibre Channel
(FC-AE) storage target controller. Four identical partitions each own the
exchanges whose 40-bit key hashes to them, keep them in a two-way cuckoo
table with a stash, and keep their deadlines in a pipelined min-heap of 511
nodes. The top level holds the port queues, the request and response
crossbars, the earliest-deadline merge of expiry events, a register ring, an
IEEE 1149.1 TAP and the memory BIST sequencer. The design is built in IHP
SG13G2 at 125 MHz with 28 single-port SRAMs, and is signed off at two levels:
the partition `xcm_part`, hardened once and placed four times, and the top
`xcm_top`.

![routed top level](doc/layout/xcm_top_routed.png)

The specification is `doc/interface.rst` (ports, encodings and behaviour)
with `doc/plan.rst` (architecture, clock trees, floorplan, scan and the RTL
freeze). The review of the architecture plan and its coverage is
`doc/design_review.rst`. Runs of the flow are recorded in `runs/`.

## Status

The RTL is frozen as of commit 84300da. Layout figures come from run
final-1 (`runs/final-1.rst`): the flow of commit f82ceab on that RTL,
built into `build/final` with the thread counts that `flow/flow.mk` fixes.
Bench figures come from the same commit's testbench. The design is not
signed off: the whole `signoff run` of each level ends FAIL or OPEN, with
the misses below and in `signoff/pending` and `tb/pending`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, partition | 8 ns, no negative slack | sign-off: setup and hold met in every mode and corner (84 of 84 items) | final-1 |
| Core clock, slow corner, top (partitions by their timing views) | 8 ns, no negative slack | flow after the routed ECO: WNS -0.107 ns, TNS -0.618 ns (the response grant into `rsp_ready`, the merge's chosen-root register); sign-off: 95 of 96 items met; the miss is capture-mode output setup at `scan_out[23]`, -0.104 ns (pending) | final-1 |
| Flat timing of the whole chip, every mode and corner | no negative slack | setup +0.540 ns (func, slow), +0.116 ns (capture, slow); hold +0.051 ns (fast) | final-1, `make flat-timing` |
| Clock arrival across the hierarchy, slow | registers of both levels together | top registers mean 3.120 ns, partitions' 2.877 to 2.998 ns; spread 0.25 ns in the top, 0.33 ns in a partition | final-1 |
| Global route | no overflow | none in the route stage at either level; the top's ECO left 22 gcell edges over by 22 tracks, all with free tracks | final-1 |
| Router DRC, opens | none | 0 markers, 0 wiring faults at both levels | final-1 |
| Lookup latency, port 0 to partition 3 | 12 cycles or fewer | 10 | bench |
| Sustained operations per partition | 495 per 1000 cycles or more | 499 | bench, `test=workload` |
| Random-key operations, whole block | about 1,800 per 1000 cycles (stated) | 1,721 | bench, `test=random` |
| Concurrent BIST of 28 SRAMs | 20,000 cycles or fewer | 10,763; also passes on the routed netlists | bench, `make gates` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 and 17; partition 25 and 17 (open, see below) | fresh-clone CI run of 34d8c5c |
| Coverage, lines and branches | 90% | top 99.2% and 96.6%, partition 99.6% and 99.3% | fresh-clone CI run of 34d8c5c |
| Partition cells, synthesized | planned 28,000 | 35,543 (8,050 registers), `EXCHANGES` = 256 | final-1 |
| Top's own cells, synthesized | planned 22,000 | 15,880 (3,321 registers) | final-1 |
| Partition utilization | 62% of core less SRAMs at the floorplan | 62% by construction; 69.0% routed, with tree, hold and repair cells | final-1 |
| Outline | 1.25:1 | die 3,441.12 x 2,752.68 um (1.2501), partition 835.20 x 2,362.50 um | final-1 |
| Scan chains | 24 within 2%, lockups at every clock change and partition boundary | 24 of 1,480 or 1,481 flops, 28 lockup latches; partition 6 of 1,341 or 1,342; every chain shifted on the routed netlists | final-1, `make gates` |
| Reset from X | no unknown control output after reset | none, on the routed netlists | `make gates` |
| Equivalence of the routed netlists with the RTL | proved | proved at both levels by the project's equivalence check in CI, and by sign-off's `equiv` and `rtl` checks (the top's in a run of those two with the partitions' scan inputs held low, which the whole run did not yet have) | final-1 |
| IR drop | 0.6% (partition), 1.0% (top) at 1.25 times the heavier of workload and BIST power | top: 0.30% (VDD) and 0.22% (VSS) at the sustained workload with the supply entering at the ten TopMetal2 taps a rail, so 0.38% at 1.25 times; this leaves out the partitions' own current, which sign-off takes from the partition's whole run, not finished when this was written. Partition: not measured (its run had not reached power) | final-1 |
| Power | recorded | top's own logic 27.4 mW at the sustained workload (partitions not included, as above); the BIST power run was not made | final-1 |
| DRC, LVS of the GDS | clean | top: LVS 10 of 11 items pass, the eleventh waits for the partition's own DRC and LVS; top DRC and the partition's DRC and LVS had not finished when this was written | final-1 |

Closed: the specification, the review table with the second review's six
cases, the reference model and testbench, the whole RTL (frozen), scan
chains ordered by placement and shifted on the final netlists, clock trees at
both levels with the top balanced against the partition's measured register
latency, routing and GDS at both levels with the partition's LEF, GDS and
timing views feeding the top, flat timing of every mode and corner, the
gate-level reset and BIST checks, coverage and mutants in CI, and CI through
detailed routing.

Open:
- The whole `signoff run` of each level was started on the final build
  and had not finished when this was written; `runs/final-1.rst` lists
  every check that had ended, with its result. The partition had passed 16
  checks (among them placement, structure, crossings, equiv, macros, bench,
  electrical and slack in all 84 mode and corner items) and the top 21,
  with errors in `equiv` and `rtl` (since mended in the configuration, and
  passing in a run of those two), the capture-mode scan output and the
  unbuffered scan outputs (both in `signoff/pending`), and `lvs`, which
  waits for the partition's run.
- The BIST power run and the drop at 1.25 times the heavier workload
  (`make power-bist-xcm_part ir-margin-xcm_part` and the same for the top)
  were not run.
- The partition catches 25 of 30 drawn mutants against a bar of 26. Four
  survivors change no output but the check's proof does not decide them
  within its minute; the fifth hides a BIST miscompare, which only a faulty
  memory shows (`tb/pending`).
- A root that reaches the top of a heap after an expiry-link stall of more
  than 2^15 ticks can read as not due for up to 2^16 ticks (the second
  review's case 3, see the interface's Deadlines). Widening the time count
  changes the `now` and `root_deadline` ports and the heap's node format,
  and was not done.

## Running

The tests that CI runs:

    bash .ci/run

It runs `make ci` in three lanes side by side: the lock check and the top's
bench, the partition's bench (each `signoff run ... --only
lock,design,bench,coverage,mutants`), and the flow at full size:
synthesis, floorplan, placement, clock tree, routing and GDS of the
partition, its views, the same for the top with its routed ECO, `signoff
run --early` on each placed DEF, the floorplan and scan check with its own
test, sign-off's constraint, macro, grid, routing, antenna and slack checks
on each routed layout (misses not in `signoff/pending` fail), the
equivalence of each routed netlist with the RTL, the gate-level scan, reset
and BIST checks with their broken-input tests, flat timing, and the tests of
the project's report checks. Its last line counts the steps that passed and
failed. A run from a fresh clone of 34d8c5c with an empty home passed all
25 steps in 51 minutes, beside both whole sign-off runs; the flow's results
equalled those of `build/final`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole `signoff run` of the partition and then the top, the BIST power runs,
the drop margin at 1.25 times the heavier workload, and the project's
layout, gate-level, equivalence and flat timing checks. Other targets:
`make synth`, `make route-xcm_part`, `make gds-xcm_top`, `make
flat-timing`, `make gates`, `make equiv`. Unit benches of the heap, the
partition and the top's units are in `tests/unit/`.

The project needs the tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence, with their versions), the
`signoff` command, Verilator 5, OpenROAD, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every generated file and is rebuilt by make.
