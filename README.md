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

Layout figures come from run final-3 (`runs/final-3.rst`): commit 7a9ca12
built into one build folder from synthesis, with the thread counts that
`flow/flow.mk` fixes. The clean-checkout `make signoff` of commit 5b2b6d5
(run signoff-1, `runs/signoff-1.rst`) and a fresh-clone CI run of the same
commit rebuilt both levels byte for byte, so their figures are final-3's.
Rows marked signoff-1 come from that run's checks: the partition's BIST
power run and the project's layout, gate-level, equivalence and flat
timing checks. Neither level's whole run ended on this layout, so
sign-off's figures come from the runs named in each row. The design is not signed off
(see Open).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8 ns, no negative slack in any mode or corner | sign-off's slack check (fresh-clone CI run of 5b2b6d5, routed checks): 84 of 84 items met, setup +0.308 ns, hold +0.111 ns; the flow's own timing after routing +0.185 ns, hold +0.111 ns | final-3, CI |
| Core clock, top (partitions by their timing views) | 8 ns, no negative slack in any mode or corner | sign-off's slack check (fresh-clone CI run of 5b2b6d5, routed checks): 96 of 96 items met, setup 0.000 ns at the lockup latches (time borrowed), hold +0.060 ns; the flow's own timing after the routed ECO reads WNS -0.000 ns, TNS 0, hold +0.139 ns | final-3 |
| Flat timing of the whole chip, every mode and corner | no negative slack | met everywhere: setup 0.000 ns at the lockup latches (time borrowed); hold +0.216 ns slow and +0.100 ns fast in func, capture and bist, +0.079 ns slow and +0.083 ns fast in shift | signoff-1, `make flat-timing` |
| Router DRC, opens | none | 0 markers, 0 wiring faults at both levels | final-3 |
| Lookup latency, port 0 to partition 3 | 12 cycles or fewer | 11 | bench, `test=basic` |
| Sustained operations per partition | 495 per 1000 cycles or more | 500; 500 for an unstalled partition beside one whose ports stall | bench, `test=workload`, `test=backpressure` |
| Random-key operations, whole block | about 1,800 per 1000 cycles (stated) | 1,791 | bench, `test=random` |
| Concurrent BIST of 28 SRAMs | 20,000 cycles or fewer | 10,763; a stuck read data bit in two memories is reported on exactly those two, on the RTL and the routed netlists | bench, `test=bist`; signoff-1, `make gates` |
| Expiry after a link stall | every overdue event leaves at once, in deadline order | met after a 40,000-tick stall with two partitions overdue behind their roots | bench, `test=stall +long_stall` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30 and 17 of 20, top 26 of 30 and 16 of 20 | fresh-clone CI run of 5b2b6d5 |
| Coverage, lines and branches | 90% | partition 99.6% and 99.3%, top 99.2% and 96.6% | fresh-clone CI run of 5b2b6d5 |
| Partition cells, synthesized | planned 28,000 | 36,539 (8,113 registers), `EXCHANGES` = 256 | final-3 |
| Top's own cells, synthesized | planned 22,000 | 17,556 (3,749 registers) | final-3 |
| Partition utilization | 62% of core less SRAMs at the floorplan, within a point | 62.18% in the frozen outline; 69.5% routed, with tree, hold and repair cells | final-3 |
| Outline | frozen: die 9,472,400 um2 or less, partition 1,973,200 um2 or less, 1.25:1 | die 3,441.12 x 2,752.68 um (9,472,302 um2, 1.2501), partition 835.20 x 2,362.50 um (1,973,160 um2) | final-3 |
| Scan chains | 24 within 2%, lockups at every clock change and partition boundary | 24 of 1,508 or 1,509 flops, 52 lockup latches; partition 6 of 1,352 or 1,353; every chain shifted on the routed netlists (1,765 shifts) | signoff-1, `make gates` |
| Port buffers and scan tails | beside their pins | every port buffer, scan tail and exit latch of the top within 80 um of its pin; port buffers fixed once placed | signoff-1, `make check-layout` |
| Supply shapes | on the 5 nm manufacturing grid | every supply shape and pin of both levels on the grid | signoff-1, `make check-layout` |
| Reset from X | no unknown control output after reset | none, on the routed netlists; `req_ready` rises at edge 516 of the 530 allowed | signoff-1, `make gates` |
| Equivalence of the routed netlists with the RTL | proved | the project's equivalence check at both levels (signoff-1); sign-off's `equiv` passes at the partition (the stopped clean run of 8b47384) and the top, and `rtl` at the top (the `--only` run of 7a9ca12's top) | signoff-1, final-3 |
| IR drop | 0.6% (partition), 1.0% (top) at 1.25 times the heavier of workload and BIST power | Partition: 0.016% at its BIST power (42.32 mW) in signoff-1's BIST power run; at the workload not measured, since its whole run did not end. Top: 0.323% (VDD) in the `--only` run of 7a9ca12's top, an underestimate, as the partitions' power was not counted in it. The margin at 1.25 times the heavier power was not measured on this layout; on final-2 it was 0.027% (partition) and 0.447% (top) | signoff-1, final-3 |
| Power | recorded | Partition: 42.32 mW at concurrent BIST (signoff-1); at the workload not measured on this layout. Top: 31.47 mW at the sustained workload in the `--only` run of 7a9ca12's top, which counted the partitions only by their Liberty; final-2 counted them at their own run's power and read 170.61 mW | signoff-1, final-3 |
| DRC of the GDS | clean | not judged on this layout: the partition's whole run in signoff-1 had not reached its drc verdict when it was stopped, and the top's needs that run's report; drc 3 of 3 at the partition on final-2. Every supply shape is on the 5 nm grid by the layout check | signoff-1 |
| LVS of the GDS | clean | not judged on this layout (as for DRC); lvs 12 of 12 at the partition on final-2 | signoff-1 |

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
every mode and corner, the gate-level scan, reset and BIST checks, and the
hand-off views with their check.

Open:
- Not signed off. `make release` in a clean checkout of 5b2b6d5 (which
  starts with `make signoff`) built both levels, passed the layout check,
  the gate-level scan, reset and BIST checks, equivalence at both levels,
  flat timing in every mode and corner and the partition's BIST power run.
  The partition's whole run passed lock, design, size, placement, grid,
  antenna, structure and crossings in its first ten minutes and had not
  ended after 3 h 53 min, when it was stopped for landing. The
  top's whole run, its BIST power run and the drop margin at 1.25 times
  the heavier power have not run on this layout, since they follow the
  partition's whole run, and the release runs of `make release` after them
  did not start (`runs/signoff-1.rst`).
- The partition's whole run had not ended after 3 h 53 min in signoff-1
  (2 h 42 min on final-2). About three and a half hours went to one thread
  of sign-off's drc check, while its other checks made no progress. It compares each memory of the GDS with every copy of that
  memory it finds on the machine, and the flow platform's copies of the
  256x64 and 64x64 memories, which differ from the kit's own, come first
  and are compared layer by layer over the whole memory before the kit's
  copy matches at once (found with a debugger on the running command,
  `runs/signoff-1.rst`). Since 4e67f6e the GDS streams those two memories
  from the platform's copies, whose LEF equals the kit's, and a drc and lvs
  run on the partition's routed database then passed that comparison
  within about fifteen minutes. The GDS of both levels therefore differs
  from signoff-1's, and no whole run has judged it yet.
- The stale `signoff/pending` row for 64 off-grid tap pins at the top was
  removed, since every supply shape is on the 5 nm grid by the layout
  check; no drc run has judged the top's GDS since.
- The shift-mode hold repair with 0.2 ns in hand leaves 6,089 hold cells at
  the top (425 in final-2) to mend one reset removal path; a narrower fix
  was not tried. The route stage's capture-mode repair reads the capture
  constraints in the same session as the functional ones, so they add up
  for the rest of that stage (`runs/final-3.rst`).
- The partition's `scan_en` port buffer stands on a repair buffer about
  300 um from its pin (place-2); the layout check holds only the top's.
- Mutant survivors: partition 3 of 30, top 4 of 30. They were read, not
  proved (`runs/faults-1.rst`, `runs/mutants-1.rst`).
- The register file's read data crossing into `ring_clk` rests on the
  structural proof of sign-off's crossings check only; no bench check can
  see it at the ports.
- Hand-off: the SPEF corners are the flow's extraction rules scaled by the
  kit's own corner files, not a calibrated deck; the Liberty views take the
  nominal extraction at every corner; the top's views give `scan_out` no
  timing arc; the top's abstract covers every layer up to TopMetal2, so the
  chip reaches the supply taps only from above (`doc/integration.rst`).
- `EXCHANGES` = 512 is run only in the simulator (`make bench-512`), since
  sign-off runs the design at its own parameters.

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
5b2b6d5 with an empty home passed all 29 steps in 31 minutes, beside a
whole sign-off run, and rebuilt final-3's layouts byte for byte. A fresh
clone of 4e67f6e (the last change that CI reads, with the memories
streamed from the platform's copies) passed all 29 steps in 32 minutes.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole `signoff run` of the partition beside its BIST power run, the top's
layout and the project's layout, gate-level, equivalence and flat timing
checks, then the top's whole run (whose drc, lvs and levels need the
partition's report) beside its BIST power run, and the drop margin at 1.25
times the heavier workload. `SIGNOFF_JOBS` sets the whole runs' parallel
jobs (signoff-1 used `THREADS=3 SIGNOFF_JOBS=6`). `make release` runs `make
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
