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
with `doc/plan.rst` (architecture, clock trees, floorplan, scan, the RTL
freeze and the changes after it). The review of the architecture plan and
its coverage is `doc/design_review.rst`, and `doc/integration.rst` is
written for the chip team that places the block. Runs of the flow are
recorded in `runs/`.

## Targets and results

Figures come from run signoff-3 (`runs/signoff-3.rst`): `make release
THREADS=3 SIGNOFF_JOBS=6` in a clean checkout of commit 0d53c43, the
release commit, tagged v1.0. Its layouts equal those of run final-3
(`runs/final-3.rst`, commit 7a9ca12) byte for byte in DEF and netlist; its
GDS merges each memory and the partition without repeated cells
(`runs/signoff-2.rst`). Both levels give SIGNOFF PASS in their whole
sign-off runs and in their release runs; excerpts of the four reports are
in `runs/signoff-3/`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8 ns, no negative slack in any mode or corner | sign-off's slack check 84 of 84 items met: setup +0.308 ns, hold +0.111 ns; the flow's own timing after routing +0.185 ns, hold +0.111 ns | signoff-3, final-3 |
| Core clock, top (partitions by their timing views) | 8 ns, no negative slack in any mode or corner | sign-off's slack check 96 of 96 items met: setup 0.000 ns at the lockup latches (time borrowed), hold +0.060 ns; the flow's own timing after the routed ECO reads WNS -0.000 ns, TNS 0, hold +0.139 ns | signoff-3, final-3 |
| Flat timing of the whole chip, every mode and corner | no negative slack | met everywhere: setup 0.000 ns at the lockup latches (time borrowed); hold +0.216 ns slow and +0.100 ns fast in func, capture and bist, +0.079 ns slow and +0.083 ns fast in shift | signoff-3, `make flat-timing` |
| Router DRC, opens | none | 0 markers, 0 wiring faults at both levels | final-3 |
| DRC of the GDS | clean | sign-off's drc 3 of 3 at both levels (the memories and, at the top, the partition as black boxes passed at their own level); density not checked | signoff-3 |
| LVS of the GDS | clean | sign-off's lvs 12 of 12 at the partition and 10 of 10 at the top | signoff-3 |
| Lookup latency, port 0 to partition 3 | 12 cycles or fewer | 11 | signoff-3 bench, `test=basic` |
| Sustained operations per partition | 495 per 1000 cycles or more | 500; 500 for an unstalled partition beside one whose ports stall | signoff-3 bench, `test=workload`, `test=backpressure` |
| Random-key operations, whole block | about 1,800 per 1000 cycles (stated) | 1,791 | signoff-3 bench, `test=random` |
| Concurrent BIST of 28 SRAMs | 20,000 cycles or fewer | 10,763; a stuck read data bit in two memories is reported on exactly those two, on the RTL and the routed netlists | signoff-3 bench and `make gates` |
| Expiry after a link stall | every overdue event leaves at once, in deadline order | met after a 40,000-tick stall with two partitions overdue behind their roots | bench, `test=stall +long_stall` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30 and 17 of 20, top 26 of 30 and 16 of 20 | signoff-3 |
| Coverage, lines and branches | 90% | partition 99.6% and 99.3%, top 99.2% and 96.6% | signoff-3 |
| Partition cells, synthesized | planned 28,000 | 36,532 (8,113 registers), `EXCHANGES` = 256 | signoff-3 |
| Top's own cells, synthesized | planned 22,000 | 17,552 (3,749 registers) | signoff-3 |
| Partition utilization | 62% of core less SRAMs at the floorplan, within a point | 62.18% in the frozen outline (62.3% by the layout check); 69.5% routed, with tree, hold and repair cells | final-3, signoff-3 |
| Outline | frozen: die 9,472,400 um2 or less, partition 1,973,200 um2 or less, 1.25:1 | die 3,441.12 x 2,752.68 um (9,472,302 um2, 1.2501), partition 835.20 x 2,362.50 um (1,973,160 um2); sign-off's goals pass | signoff-3 |
| Scan chains | 24 within 2%, lockups at every clock change and partition boundary | 24 of 1,508 or 1,509 flops, 52 lockup latches; partition 6 of 1,352 or 1,353; every chain shifted on the routed netlists (1,765 shifts) | signoff-3, `make gates` |
| Port buffers and scan tails | beside their pins | every port buffer, scan tail and exit latch of the top within 80 um of its pin (farthest 53.8 um); port buffers fixed once placed | signoff-3, `make check-layout` |
| Supply shapes | on the 5 nm manufacturing grid | every supply shape and pin of both levels on the grid (110,789 and 57,283) | signoff-3, `make check-layout` |
| Reset from X | no unknown control output after reset | none, on the routed netlists | signoff-3, `make gates` |
| Equivalence of the routed netlists with the RTL | proved | sign-off's equiv and rtl checks at both levels, and the project's equivalence check at both levels | signoff-3 |
| IR drop | 0.6% (partition), 1.0% (top) at 1.25 times the heavier of workload and BIST power | partition 0.017% at the workload and 0.016% at BIST, 0.024% at 1.25 times the heavier power; top 0.379% and 0.374%, 0.481% at 1.25 times the heavier power | signoff-3, `make signoff` |
| Power | recorded | partition 37.34 mW at the sustained workload, 42.32 mW at concurrent BIST; top 180.85 mW at the workload (each partition at its own run's power), 175.91 mW at BIST | signoff-3 |

## Closed and open

Closed: the specification, the review table with its three reviews, the
reference model and testbench, the RTL with its three reviewed changes
after the freeze (the 32-bit tick count and root times, the response queues
at the crossbar, the handle-state memory at the depth that `EXCHANGES`
needs), the faulty-memory BIST case, the bench checks behind every timing
exception, scan chains ordered and ended by placement, port buffers and
scan tails at their pins, the supply grid on the manufacturing grid, clock
trees at both levels with the top balanced against the partition's
measured register latency, routing and GDS at both levels with the
partition's LEF, GDS and timing views feeding the top, the flow's own
timing read as sign-off reads it (`runs/timing-1.rst`), flat timing of
every mode and corner, the gate-level scan, reset and BIST checks, the
hand-off views with their check, and SIGNOFF PASS at both levels from a
clean-checkout `make signoff` (signoff-3).

Open:
- Nothing blocks the release: release 1.0 is commit 0d53c43, tagged v1.0.
  From a clean checkout of it, `make release` gave SIGNOFF PASS in the
  whole runs of both levels (30 and 31 checks), passed the project's
  checks, built and checked the hand-off, and gave SIGNOFF PASS in
  `signoff run --release` at both levels (`runs/signoff-3.rst`). Later
  commits change only records, documents, the report excerpt script and
  the layout pictures' script and rule. The items below are weaknesses
  that the release carries.
- The shift-mode hold repair with 0.2 ns in hand leaves 6,089 hold cells at
  the top (425 in final-2) to mend one reset removal path; a narrower fix
  was not tried. The route stage's capture-mode repair reads the capture
  constraints in the same session as the functional ones, so they add up
  for the rest of that stage (`runs/final-3.rst`).
- The partition's `scan_en` port buffer stands on a repair buffer about
  300 um from its pin (place-2); the layout check holds only the top's.
- Mutant survivors: partition 3 of 30 (and 3 of 20 in control), top 4 of
  30 (and 4 of 20). They were read, not proved (`runs/faults-1.rst`,
  `runs/mutants-1.rst`).
- The register file's read data crossing into `ring_clk` rests on the
  structural proof of sign-off's crossings check only; no bench check can
  see it at the ports.
- Hand-off: the SPEF corners are the flow's extraction rules scaled by the
  kit's own corner files, not a calibrated deck; the Liberty views take the
  nominal extraction at every corner; the top's views give `scan_out` no
  timing arc; the top's abstract covers every layer up to TopMetal2, so the
  chip reaches the supply taps only from above (`doc/integration.rst`).
- The partition's GDS, and so its hand-off copy, holds 83 unplaced cells
  beside `xcm_part` (84 top cells): vias that the kit's 256x16 memory
  places from its control cell under names of its own, copied by the merge
  step before it took the equal control cell of the 256x64 instead. They
  draw nothing in the layout and the top's GDS has none, but the merge step
  should drop them, and it should not write the time into the GDS, which
  makes two builds differ in those bytes (`runs/signoff-3.rst`). Either
  change moves the partition's GDS and needs new whole runs.
- Sign-off's rtl check at the partition rests 3 of 26,256 compare points on
  20,000 random cycles rather than a proof (its note).
- Sign-off's drc did not check density at either level (its note), and
  left the memories, and at the top the partition, as black boxes that
  passed at their own level. In the release runs it did not run the kit's
  extra rules either (its rule for a release of over 10,000 cells); the
  whole runs ran and passed them.
- `EXCHANGES` = 512 is run only in the simulator (`make bench-512`), since
  sign-off runs the design at its own parameters.

Found and fixed on the way: the GDS stream's merge of several files by
cell name repeated the contents of every cell they share once for each
file and again at each level below, up to 102 times a memory's shapes on
one layer; sign-off's drc spent hours flattening those memories with its
other checks waiting, which is why the whole runs of final-2 and signoff-1
took hours or did not end. Each level's GDS now holds each memory and the
partition exactly as its own file (`runs/signoff-2.rst`), and the
partition's whole run takes about 35 minutes. The drop margin now scales
each workload's drop to 1.25 times the heavier power, as the specification
states; it had scaled each run by its own power.

## Hand-off

`make handoff` writes, for each level from its final database, into
`build/handoff/LEVEL/`: GDS, LEF abstract, Liberty at the slow, typical and
fast corners, the final netlist and a netlist with supplies for
integration LVS, SPEF at the maximum- and minimum-RC corners, a
self-contained SDC for each mode (func, shift, capture, bist), the scan
chain order as a table and as DEF SCANCHAINS, and the gate-level BIST run
with its verdict per macro. `make handoff-check` reads each written SDC
back with the hand-off netlist and SPEF and compares its slacks, mode by
mode and corner by corner, with the project's own constraints on the same
files, after first showing a broken SDC failing. `doc/integration.rst`
gives the placement, pins, clocks, resets, supplies, budgets, test access
and known limitations.

## Running

The tests that CI runs:

    bash .ci/run

It runs `make ci` in three lanes side by side: the lock check and the top's
bench, the partition's bench followed by `make bench-512` (each bench a
`signoff run ... --only lock,design,bench,coverage,mutants`), and the flow
at full size: synthesis, floorplan, placement, clock tree, routing and GDS
of the partition, its views, the same for the top with its routed ECO,
`signoff run --early` on each placed DEF, the layout check with its own
test, sign-off's constraint, macro, grid, routing, antenna and slack checks
on each routed layout (misses not in `signoff/pending` fail), the
equivalence of each routed netlist with the RTL, the gate-level scan, reset
and BIST checks with their broken-input tests, flat timing, the tests of
the project's report checks, and the hand-off with its tests and check. Its
last line counts the steps that passed and failed. A fresh clone of
51ba8a6 (the GDS merge) with an empty home passed all 29 steps in 40
minutes beside two whole sign-off runs. A fresh clone of 0d53c43, the release commit,
passed all 29 in 44 minutes beside `make release`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole `signoff run` of the partition beside its BIST power run, the top's
layout and the project's layout, gate-level, equivalence and flat timing
checks, then the top's whole run (whose drc, lvs and levels need the
partition's report) beside its BIST power run, and the drop margin at 1.25
times the heavier workload. `SIGNOFF_JOBS` sets the whole runs' parallel
jobs (signoff-3 used `THREADS=3 SIGNOFF_JOBS=6`; both whole runs then
took about 35 and 45 minutes). Each whole run compares its main figures
with `runs/signoff.csv`, which sign-off writes with `signoff run
signoff/LEVEL.toml --record`; after a change that moves them, record both
levels and commit the file. `make release` runs `make
signoff`, `make handoff` with its check and tests, and then `signoff run
--release` of each level into `build/release/`. Other targets: `make synth`, `make
route-xcm_part`, `make gds-xcm_top`, `make flat-timing`, `make gates`, `make
equiv`, `make handoff`, `make pictures`. Unit benches of the heap, the
partition and the top's units are in `tests/unit/`, the gate-level benches
in `tests/gates/`, and the test inputs that the project writes in
`tests/cases/`. No test input was taken from elsewhere, so there is no
`tests/fixtures/`.

The project needs the tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence, with their versions), the
`signoff` command, Verilator 5, OpenROAD, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every generated file and is rebuilt by make.
