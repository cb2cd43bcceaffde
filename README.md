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
final-2 (`runs/final-2.rst`): the flow of commit 4ee8b18 on that RTL, with
the thread counts that `flow/flow.mk` fixes; the partition's files equal
those of final-1 bit for bit, and the top carries the routed ECO that mends
its scan outputs. Bench figures come from the same commit's testbench.
Sign-off figures come from the whole runs of 12-23 on that layout
(`runs/final-2.rst`, commit 6571562 records them). The design is not signed
off: the partition's whole `signoff run` ends OPEN (27 checks pass; mutants
open on a 'tool:' row), and the top's whole run ends FAIL on drc, lvs and
levels, all three from running beside the partition's run (below); the
misses stand in `signoff/pending`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, partition | 8 ns, no negative slack | sign-off's whole run: setup and hold met in every mode and corner (84 of 84 items; setup +0.384 ns, hold +0.104 ns) | final-2 |
| Core clock, slow corner, top (partitions by their timing views) | 8 ns, no negative slack | sign-off's slack check: 96 of 96 items met, setup 0.000 ns at the lockup latches (time borrowed), hold +0.093 ns; the flow's own timing after the ECO reads WNS -0.406 ns, TNS -7.027 ns (response grant into `rsp_ready`, the merge's chosen-root register) | final-2 |
| Flat timing of the whole chip, every mode and corner | no negative slack | met everywhere: setup 0.000 ns slow at the lockup latches (time borrowed), +1.139 ns fast; hold +0.259 ns slow, +0.086 ns fast | final-2, `make flat-timing` |
| Clock arrival across the hierarchy, slow | registers of both levels together | top registers mean 3.108 ns, partitions' 2.878 to 2.998 ns; spread 0.25 ns in the top, 0.33 ns in a partition | final-2 |
| Global route | no overflow | none in the route stage at either level; the top's ECO left 158 gcell edges over by 165 tracks, all with free tracks | final-2 |
| Router DRC, opens | none | 0 markers, 0 wiring faults at both levels | final-2 |
| Lookup latency, port 0 to partition 3 | 12 cycles or fewer | 10 | bench |
| Sustained operations per partition | 495 per 1000 cycles or more | 499 | bench, `test=workload` |
| Random-key operations, whole block | about 1,800 per 1000 cycles (stated) | 1,721 | bench, `test=random` |
| Concurrent BIST of 28 SRAMs | 20,000 cycles or fewer | 10,763; also passes on the routed netlists | bench, `make gates` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 and 17 (pass); partition 25 and 17 (open, see below) | whole sign-off runs of 12-23 on final-2 |
| Coverage, lines and branches | 90% | top 99.2% and 96.6%, partition 99.6% and 99.3% | whole sign-off runs of 12-23 on final-2 |
| Partition cells, synthesized | planned 28,000 | 35,543 (8,050 registers), `EXCHANGES` = 256 | final-1 |
| Top's own cells, synthesized | planned 22,000 | 15,880 (3,321 registers) | final-1 |
| Partition utilization | 62% of core less SRAMs at the floorplan | 62% by construction; 69.0% routed, with tree, hold and repair cells | final-1 |
| Outline | 1.25:1 | die 3,441.12 x 2,752.68 um (1.2501), partition 835.20 x 2,362.50 um | final-1 |
| Scan chains | 24 within 2%, lockups at every clock change and partition boundary | 24 of 1,480 or 1,481 flops, 52 lockup latches (each segment's entry and exit, four clock changes); partition 6 of 1,341 or 1,342; every chain shifted on the routed netlists | final-2, `make gates` |
| Reset from X | no unknown control output after reset | none, on the routed netlists | `make gates` |
| Equivalence of the routed netlists with the RTL | proved | the project's equivalence check in CI at both levels; sign-off's `equiv` and `rtl` pass in both levels' whole runs (the partition's `rtl` rests 2 of 26,053 compare points on 20,000 random cycles) | final-2 |
| IR drop | 0.6% (partition), 1.0% (top) at 1.25 times the heavier of workload and BIST power | partition: 0.021% at either workload over its own pins, 0.027% at 1.25 times the BIST power (`make ir-margin-xcm_part`). Top on final-2, concurrent BIST with each partition at its own run's 35.71 mW: 0.342%, 0.428% at 1.25 times against 1.0% (`scripts/ir_margin.py` on that run); the top's workload run had not ended | final-2 |
| Power | recorded | partition 35.71 mW at the sustained workload, 41.79 mW in BIST; whole chip in BIST 165.86 mW, of which the top's own logic 23.0 mW and the four partitions 142.83 mW at their workload figure (sign-off counts each block with its own run's power) | final-2 |
| DRC, LVS of the GDS | clean | partition: drc 3 of 3 and lvs 12 of 12 pass (the kit's SRAMs as black boxes; density not checked). Top: lvs 10 of 11 (the partition's item unjudged, see Open), drc 2 of 3 (one rule file out of memory; the rule files that ended found nothing) | whole sign-off runs of 12-23 on final-2 |

Closed: the specification, the review table with the second review's six
cases, the reference model and testbench, the whole RTL (frozen), scan
chains ordered by placement, ended by the top's ECO on registers beside
their pins, and shifted on the final netlists, port buffers at every
switching output, clock trees at
both levels with the top balanced against the partition's measured register
latency, routing and GDS at both levels with the partition's LEF, GDS and
timing views feeding the top, flat timing of every mode and corner, the
gate-level reset and BIST checks, coverage and mutants in CI, and CI through
detailed routing.

Open:
- The partition's whole `signoff run` of 12-23 (15:04) ended OPEN: 27
  checks pass, among them drc, lvs, gatesim 24 of 24 (the item that had
  timed out in the morning's run passed, and its row went), slack 84 of 84,
  power and ir. Only mutants stay open (below).
- The top's whole run of 12-23 (15:50) ended FAIL: 27 checks pass (among
  them slack 96 of 96, electrical 37 of 37, gatesim 24 of 24, mutants 26
  of 30 and 17 of 20, coverage, equiv, rtl, crossings, routing, antenna),
  and three items miss because it ran beside the partition's run to fit the
  session: `levels` (judged at the run's start) and `lvs` inside/xcm_part
  read the partition's report before that run had written it, and one of
  the kit's DRC rule files ran out of memory with nine DRC processes of
  both runs on the machine. Its power and drop (27.78 mW, 0.306%) leave out
  the partitions for the same reason. The three items stand in
  `signoff/pending`; runs of `lvs`, `levels`, `power` and `ir`, and of
  `drc` alone, were started after the partition's run had ended; by
  landing, power and ir had passed with the partitions counted at their
  own run's 35.71 mW (VDD worst drop 0.36% in the analysis log, 0.45% at
  1.25 times by hand), and lvs, levels and drc had not ended
  (`runs/final-2.rst`). A new whole run of
  the top, started only after the partition's, is what closes these.
- The top's BIST power run passed (165.86 mW, 0.342% drop, 0.428% at 1.25
  times); it counts each partition with its workload power, 6 mW under its
  BIST power. The workload half of the 1.25-times margin has the figure
  above, but `scripts/ir_margin.py` has not yet been run on it.
- The partition catches 25 of 30 drawn mutants against a bar of 26
  (`signoff/pending`, 'tool:'). Four survivors change no output, but the
  command's proof runs under a 20-second CPU limit, which `patience = 3`
  does not raise, and does not decide them; the fifth hides a BIST
  miscompare, which only a faulty memory shows, and no bench can make one
  through the ports.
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
equalled those of `build/final`. A fresh-clone run of 4ee8b18 passed all
25 steps in 41 minutes beside the top's whole run; its top GDS and netlist
equalled those of final-2 byte for byte. A fresh-clone run of d83f31e (the last
change that CI reads) passed all 25 steps in 51 minutes beside both
whole sign-off runs of 12-23, with the same top GDS and netlist.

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
