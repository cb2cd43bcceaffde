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

The RTL is frozen as of commit 84300da, with one later change: the 32-bit
tick count and root times of design review finding 19 (the plan, section
"Changes after the freeze"). No layout has been run on that change yet, so
the layout and sign-off figures below belong to the frozen RTL; the bench
figures hold for both. Layout figures come from run
final-2 (`runs/final-2.rst`): the flow of commit 4ee8b18 on that RTL, with
the thread counts that `flow/flow.mk` fixes; the partition's files equal
those of final-1 bit for bit, and the top carries the routed ECO that mends
its scan outputs. On the machine that replaced the earlier one, final-2 was
rebuilt from commit 8863b32 and came out byte for byte the same. Bench
figures come from the same commit's testbench. Sign-off figures come from
the whole runs of 12-23 and of the night of 12-23 to 12-24 on that layout
(`runs/final-2.rst`, section "Whole sign-off runs on a new machine"; this
commit records them). The design is not signed off:
- The partition's whole `signoff run` ended OPEN: 27 checks pass, and
  mutants were open on a 'tool:' row, which the bench has since closed
  (below).
- The top's whole run, started after the partition's had ended, ends FAIL:
  28 checks pass. drc fails on 64 off-grid pin shapes of the supply taps,
  and levels is open on the partition's OPEN.

The misses stand in `signoff/pending`. The drc row was added after the
run, and no run has judged it yet: a drc run started for it had not ended
at landing (`runs/final-2.rst`).

Run place-2 (`runs/place-2.rst`) rebuilt the top with its supply taps on
the 5 nm manufacturing grid, port buffers moved to their pins at placement,
and the scan chains ended by placement on registers beside their scan
outputs, so that the routed ECO keeps only its repair; the partition's
files are unchanged. On that layout the flow's own timing reads WNS
-0.000 ns and TNS 0 after the ECO, hold +0.064 ns. The whole sign-off runs,
drc among them, have not been repeated on it, so the sign-off figures below
are those of final-2.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, partition | 8 ns, no negative slack | sign-off's whole run: setup and hold met in every mode and corner (84 of 84 items; setup +0.384 ns, hold +0.104 ns) | final-2 |
| Core clock, slow corner, top (partitions by their timing views) | 8 ns, no negative slack | sign-off's slack check: 96 of 96 items met, setup 0.000 ns at the lockup latches (time borrowed), hold +0.093 ns; the flow's own timing after the ECO reads WNS -0.406 ns, TNS -7.027 ns (response grant into `rsp_ready`, the merge's chosen-root register) | final-2 |
| Flat timing of the whole chip, every mode and corner | no negative slack | met everywhere: setup 0.000 ns slow at the lockup latches (time borrowed), +1.139 ns fast; hold +0.259 ns slow, +0.086 ns fast | final-2, `make flat-timing` |
| Clock arrival across the hierarchy, slow | registers of both levels together | top registers mean 3.108 ns, partitions' 2.878 to 2.998 ns; spread 0.25 ns in the top, 0.33 ns in a partition | final-2 |
| Global route | no overflow | none in the route stage at either level; the top's ECO left 158 gcell edges over by 165 tracks, all with free tracks | final-2 |
| Router DRC, opens | none | 0 markers, 0 wiring faults at both levels | final-2 |
| Lookup latency, port 0 to partition 3 | 12 cycles or fewer | 11, with the response queues of the plan's changes after the freeze | bench, `test=basic` |
| Sustained operations per partition | 495 per 1000 cycles or more | 499 | bench, `test=workload` |
| Random-key operations, whole block | about 1,800 per 1000 cycles (stated) | 1,721 | bench, `test=random` |
| Concurrent BIST of 28 SRAMs | 20,000 cycles or fewer | 10,763; also passes on the routed netlists | bench, `make gates` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 17 of 20, partition 26 and 18, both with the faulty-memory BIST run (bench runs of commits 1969e8f and f81e987); the whole runs of 12-23 and 12-24 had the partition at 25 and 17 | bench |
| Coverage, lines and branches | 90% | top 99.2% and 96.6%, partition 99.6% and 99.3% (whole runs of 12-23; the runs of 12-24 pass coverage again) | final-2 |
| Partition cells, synthesized | planned 28,000 | 35,543 (8,050 registers), `EXCHANGES` = 256 | final-1 |
| Top's own cells, synthesized | planned 22,000 | 15,880 (3,321 registers) | final-1 |
| Partition utilization | 62% of core less SRAMs at the floorplan | 62% by construction; 69.0% routed, with tree, hold and repair cells | final-1 |
| Outline | 1.25:1 | die 3,441.12 x 2,752.68 um (1.2501), partition 835.20 x 2,362.50 um | final-1 |
| Scan chains | 24 within 2%, lockups at every clock change and partition boundary | 24 of 1,480 or 1,481 flops, 52 lockup latches (each segment's entry and exit, four clock changes); partition 6 of 1,341 or 1,342; every chain shifted on the routed netlists | final-2, `make gates` |
| Reset from X | no unknown control output after reset | none, on the routed netlists | `make gates` |
| Equivalence of the routed netlists with the RTL | proved | the project's equivalence check in CI at both levels; sign-off's `equiv` and `rtl` pass in both levels' whole runs (the partition's `rtl` rests 2 of 26,053 compare points on 20,000 random cycles) | final-2 |
| IR drop | 0.6% (partition), 1.0% (top) at 1.25 times the heavier of workload and BIST power | partition: 0.021% at either workload over its own pins, 0.027% at 1.25 times the BIST power (41.79 mW). Top, each partition at its own run's 35.71 mW: 0.357% at the sustained workload (170.61 mW, the heavier), 0.342% in BIST (165.86 mW); 0.447% at 1.25 times the workload against 1.0% (`scripts/ir_margin.py` on the two `--only power,ir` runs of 12-24) | final-2 |
| Power | recorded | partition 35.71 mW at the sustained workload, 41.79 mW in BIST; whole chip 170.61 mW at the workload and 165.86 mW in BIST, each partition counted at its workload figure (sign-off counts each block with its own run's power) | final-2 |
| DRC of the GDS | clean | partition: drc 3 of 3 (the kit's SRAMs as black boxes; density not checked). Top: drc 3 of 4, 64 markers of `topmetal2_pin_Offgrid` on the supply taps' pin shapes (listed; the partition a black box by its passed report) | final-2, whole runs of 12-24 |
| LVS of the GDS | clean | partition: lvs 12 of 12; top: lvs 10 of 10, the partition a black box by its passed report | final-2, whole runs of 12-24 |

Closed: the specification, the review table with the second review's six
cases, the reference model and testbench, the whole RTL (frozen), scan
chains ordered by placement and ended by it on registers beside their
pins (place-2; final-2's chains, ended by the routed ECO, were shifted on
the final netlists), port buffers at every
switching output, clock trees at
both levels with the top balanced against the partition's measured register
latency, routing and GDS at both levels with the partition's LEF, GDS and
timing views feeding the top, flat timing of every mode and corner, the
gate-level reset and BIST checks, coverage and mutants in CI, CI through
detailed routing, and the drop at 1.25 times the heavier power at both
levels.

Open:
- The partition's whole `signoff run` of 12-24 (21:39 to 00:20) ended
  OPEN: 27 checks pass, among them drc 3 of 3, lvs 12 of 12, gatesim 24 of
  24, slack 84 of 84, power and ir. Only mutants stay open (below).
- The top's whole run of 12-24 (00:30 to 02:35) ended FAIL. 28 checks
  pass, among them slack 96 of 96, lvs 10 of 10, gatesim 24 of 24, power,
  ir, mutants, coverage, crossings and electrical. drc fails on one rule:
  64 markers of `topmetal2_pin_Offgrid`. The supply taps' pin shapes are
  centred at fifths of the die width, so their edges are off the 5 nm grid.
  The grid step of place-2 centres each tap on a grid point, and the layout
  check holds every supply shape to the grid, but no drc run has judged
  that GDS yet (listed in `signoff/pending`). levels is open because the
  partition's run is OPEN.
- The top's drc failures of earlier runs (`std::bad_alloc`) came from
  running it before the partition's report existed. The check then reads
  the partition's whole contents, with the kit's SRAMs, flat: 684 million
  Activ shapes. With that report in place, it takes the partition as a
  black box. The record of 12-23 said that the rule files that ended found
  nothing. That was wrong: they had stopped, and their report databases
  were empty (`runs/final-2.rst`).
- In the whole runs the partition caught 25 of 30 drawn mutants against a
  bar of 26. The fifth survivor hid a BIST miscompare. `test=bist` now
  holds a read data bit stuck in two memories through their models and
  requires BIST to fail exactly those two, which catches it: the
  partition's bench run catches 26 of 30, and its row left
  `signoff/pending`. No whole run has been made since. The other four
  survivors change no output, but the command's proof runs under a
  20-second CPU limit and does not decide them.
- A root that reaches the top of a heap after an expiry-link stall of more
  than 2^15 ticks can read as not due for up to 2^16 ticks (the second
  review's case 3, see the interface's Deadlines). Widening the time count
  changes the `now` and `root_deadline` ports and the heap's node format,
  and was not done.

## Running

The tests that CI runs:

    bash .ci/run

It runs `make ci` in three lanes side by side: the lock check and the top's
bench, the partition's bench followed by `make bench-512` (each bench a
`signoff run ... --only lock,design,bench,coverage,mutants`), and the flow
at full size:
synthesis, floorplan, placement, clock tree, routing and GDS of the
partition, its views, the same for the top with its routed ECO, `signoff
run --early` on each placed DEF, the floorplan and scan check with its own
test, sign-off's constraint, macro, grid, routing, antenna and slack checks
on each routed layout (misses not in `signoff/pending` fail), the
equivalence of each routed netlist with the RTL, the gate-level scan, reset
and BIST checks with their broken-input tests, flat timing, the tests of
the project's report checks, and the hand-off with its tests and check. Its
last line counts the steps that passed and failed. A run from a fresh clone of 34d8c5c with an empty home passed all
25 steps in 51 minutes, beside both whole sign-off runs; the flow's results
equalled those of `build/final`. A fresh-clone run of 4ee8b18 passed all
25 steps in 41 minutes beside the top's whole run; its top GDS and netlist
equalled those of final-2 byte for byte. A fresh-clone run of d83f31e (the last
change that CI reads) passed all 25 steps in 51 minutes beside both
whole sign-off runs of 12-23, with the same top GDS and netlist. On the
machine that replaced that one, a fresh-clone run of 8863b32 passed all 25
steps in 42 minutes beside the partition's whole run, with the layouts of
final-2 byte for byte.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole `signoff run` of the partition and then the top, the BIST power runs,
the drop margin at 1.25 times the heavier workload, and the project's
layout, gate-level, equivalence and flat timing checks. Other targets:
`make synth`, `make route-xcm_part`, `make gds-xcm_top`, `make
flat-timing`, `make gates`, `make equiv`. `make bench-512` runs the
testbench's `test=bist` and `test=capacity` in the simulator with every
partition built for 512 exchanges, since sign-off's bench runs the design
at its own parameters. Unit benches of the heap, the
partition and the top's units are in `tests/unit/`.

`make handoff` writes what the chip needs of each level from its final
layout into `build/handoff/`: GDS, abstract, timing views, netlists, maximum-
and minimum-RC parasitics, self-contained constraints of each mode, the scan
order and the gate-level BIST verdict per macro. `make handoff-check` reads
each written SDC back against the project's constraints, and `make
handoff-test` tests the scripts behind both. The chip team's reference is
the document Barathea-XCM integration.

The project needs the tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence, with their versions), the
`signoff` command, Verilator 5, OpenROAD, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every generated file and is rebuilt by make.
