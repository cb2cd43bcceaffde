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

Release 1.2 is commit 0755631, tagged v1.2. Its figures come from run
signoff-5 (`runs/signoff-5.rst`): `make release THREADS=3 SIGNOFF_JOBS=6`
in a clean checkout of that commit. Both levels give SIGNOFF PASS in their
whole sign-off runs and in their release runs; excerpts of the four reports
are in `runs/signoff-5/`. Release 1.1 is commit d2ec18d, tagged v1.1
(`runs/signoff-4.rst`), and release 1.0 is commit 0d53c43, tagged v1.0
(`runs/signoff-3.rst`); each stays buildable from its commit.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, partition | 8 ns, no negative slack in any mode or corner | sign-off's slack check 84 of 84 items met: setup +0.365 ns, hold +0.111 ns; the flow's own timing after routing +0.208 ns, hold +0.112 ns | signoff-5 |
| Core clock, top (partitions by their timing views) | 8 ns, no negative slack in any mode or corner | sign-off's slack check 96 of 96 items met: setup 0.000 ns at the lockup latches (time borrowed), hold +0.130 ns; the flow's own timing after the routed ECO reads WNS -0.000 ns, TNS 0, hold +0.131 ns | signoff-5 |
| Flat timing of the whole chip, every mode and corner | no negative slack | met everywhere: setup 0.000 ns at the lockup latches (time borrowed); hold +0.321 ns slow and +0.112 ns fast in every mode | signoff-5, `make flat-timing` |
| Partition boundary, views against flat timing | measured; every difference over 20 ps explained | worst slack at the partition's pins within 2 ps in func, capture and bist and within 183 ps in shift (over 12 ns of slack); every pin that differs by over 20 ps is a partition input: inputs read 49 to 307 ps better through the views, since their check arcs carry no derate, and `rst_n` in capture mode and `scan_in` from the `tck` lockups up to 2.15 ns and 2.0 ns better, under bounds that ignore clock latency (`runs/signoff-5.rst`) | ports-1 build E, `make boundary-timing` |
| Router DRC, opens | none | 0 markers, 0 wiring faults at both levels | signoff-5 |
| DRC of the GDS | clean | sign-off's drc 3 of 3 at both levels (the memories and, at the top, the partition as black boxes passed at their own level); density not checked | signoff-5 |
| LVS of the GDS | clean | sign-off's lvs 12 of 12 at the partition and 10 of 10 at the top | signoff-5 |
| GDS | one top cell, the same bytes from the same database | one top cell at each level; two builds of each level's GDS equal by SHA-256 (`runs/gds-1.rst`) | signoff-5, gds-1 |
| Lookup latency, port 0 to partition 3 | 12 cycles or fewer | 11 | signoff-5 bench, `test=basic` |
| Sustained operations per partition | 495 per 1000 cycles or more | 500; 500 for an unstalled partition beside one whose ports stall | signoff-5 bench, `test=workload`, `test=backpressure` |
| Random-key operations, whole block | about 1,800 per 1000 cycles (stated) | 1,791 | signoff-5 bench, `test=random` |
| Concurrent BIST of 28 SRAMs | 20,000 cycles or fewer | 10,763; a stuck read data bit in two memories is reported on exactly those two, on the RTL and the routed netlists | signoff-5 bench and `make gates` |
| Expiry after a link stall | every overdue event leaves at once, in deadline order | met after a 40,000-tick stall with two partitions overdue behind their roots | bench, `test=stall +long_stall` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30 and 17 of 20, top 26 of 30 and 17 of 20 | signoff-5 |
| Coverage, lines and branches | 90% | partition 99.6% and 99.3%, top 99.2% and 96.6% | signoff-5 |
| Partition cells, synthesized | planned 28,000 | 36,532 (8,113 registers), `EXCHANGES` = 256 | signoff-5 |
| Top's own cells, synthesized | planned 22,000 | 17,658 (3,749 registers) | signoff-5 |
| Partition utilization | 62% of core less SRAMs at the floorplan, within a point | 62.3% by the layout check in the frozen outline; 69.3% routed, with tree, hold and repair cells | signoff-5 |
| Outline | frozen: die 9,472,400 um2 or less, partition 1,973,200 um2 or less, 1.25:1 | die 3,441.12 x 2,752.68 um (9,472,302 um2, 1.2501), partition 835.20 x 2,362.50 um (1,973,160 um2); sign-off's goals pass | signoff-5 |
| Scan chains | 24 within 2%, lockups at every clock change and partition boundary | 24 of 1,508 or 1,509 flops, 51 lockup latches; partition 6 of 1,352 or 1,353; every chain shifted on the routed netlists (1,765 shifts) | signoff-5, `make gates` |
| Port buffers and scan ends | beside their pins | every port buffer of both levels within 80 um of its pin (farthest 21.8 um in the partition, 52.9 um at the top), and the top's 446 buffers at partition outputs within 28.3 um of theirs; each chain's last register and the cells after it within 80 um of its scan output (46.4 um and 52.3 um) | signoff-5, `make check-layout` |
| Supply taps | five TopMetal2 taps a rail on each of the north and south edges | 20 of 20 tap pins on the die edge, each reached on TopMetal2 from outside without crossing the other rail; the largest tap current at 1.25 times the heavier power, 33.3 mA, needs 2.1 um of the 10 um tab | signoff-5, `make check-layout`, tap currents |
| Abstract over the keep-out | the keep-out open to the chip | the top's LEF leaves the 250 x 250 um keep-out open below TopMetal2 and blocks there only the two supply bars on TopMetal2 | signoff-5, `make handoff` |
| Supply shapes | on the 5 nm manufacturing grid | every supply shape and pin of both levels on the grid (110,789 and 57,308) | signoff-5, `make check-layout` |
| Reset from X | no unknown control output after reset | none, on the routed netlists | signoff-5, `make gates` |
| Equivalence of the routed netlists with the RTL | proved | sign-off's equiv and rtl checks at both levels, and the project's equivalence check at both levels | signoff-5 |
| IR drop | 0.6% (partition), 1.0% (top) at 1.25 times the heavier of workload and BIST power | partition 0.022% at the workload, 0.020% at BIST and 0.031% at 1.25 times the heavier power; top 0.362% at the workload, 0.345% at BIST and 0.453% at 1.25 times the heavier power | signoff-5, `make signoff` |
| Power | recorded | partition 37.08 mW at the sustained workload, 42.07 mW at concurrent BIST; top 178.64 mW at the workload (each partition at its own run's power), 174.32 mW at BIST | signoff-5 |

## Closed and open

Closed: the specification, the review table with its three reviews, the
reference model and testbench, the RTL with its three reviewed changes
after the freeze (the 32-bit tick count and root times, the response queues
at the crossbar, the handle-state memory at the depth that `EXCHANGES`
needs), the faulty-memory BIST case, the bench checks behind every timing
exception, scan chains ordered and ended by placement, port buffers and
scan ends at their pins at both levels, the supply grid on the
manufacturing grid with every supply tap on the die edge, clock trees at
both levels with the top balanced against the partition's measured register
latency, routing and GDS at both levels with one top cell and repeatable
bytes, the partition's LEF, GDS and corner-true timing views feeding the
top, the flow's own timing read as sign-off reads it (`runs/timing-1.rst`),
flat timing of every mode and corner and the boundary comparison with the
views, the gate-level scan, reset and BIST checks, the hand-off views with
their check and the abstract's open keep-out, the core reset against the
crossings that leave `clk` under a synchronized qualifier, and SIGNOFF PASS
at both levels from a clean-checkout `make release` (signoff-5).

Release 1.2 changed, against release 1.1:
- A core reset no longer clears data that leaves `clk` under a synchronized
  qualifier: the register file's read data and `NO_REG` flag, which the
  ring node takes under the acknowledge, and the BIST length and failure
  bits, which the TAP reads under done. The TAP reads the length and the
  macro results only while it sees done and no run, and zero otherwise.
  A ring read met by a core reset now answers `ERROR` with zero or `OK`
  with the register's value, and a capture met by one reads the run's own
  results or none. The bench meets a read of `ID` with a core reset at each
  2 ns of its access (`test=ring`) and a capture of the results with one 5
  to 125 ns before its edge (`test=resets`); both failed on release 1.1's
  RTL (`runs/crossing-1.rst`). The partition did not change.
- The specification states six points that it had left open or false: a
  `NO_REG` answer's data, `STATUS` bits 3:0 during a run's start, the
  partition's `root_due` hold after a pop, the requests that a BIST run
  lets finish, the partition's first ready cycle, and a completed run's
  results after `rst_n` alone.
- The top was laid out again (`runs/ports-1.rst`). The clock stage reads a
  hold mode's constraints with the functional exceptions taken back, and
  gives each input port's end short of 0.4 ns in shift mode a delay cell
  of its own before the hold repair, kept from later repair; the top's
  buffers at partition outputs join the region at their pin, and the
  layout check holds them within 80 um of it.

Open:
- Nothing blocks the release. Release 1.2 is commit 0755631, tagged v1.2;
  later commits change only records, documents and the grouping that `make
  boundary-timing` prints, which no release step runs. The items below are
  weaknesses that the release carries.
- The top carries 6,588 hold cells: 5,467 from the shift-mode hold repair
  with 0.2 ns in hand and 1,121 delay cells at the ends of input ports with
  0.4 ns in hand (6,136 in release 1.1). The route stage's capture-mode
  repair still reads the capture constraints over the functional ones in
  one session, so they add up for the rest of that stage
  (`runs/final-3.rst`); only the clock stage's hold modes are read alone.
- After routing, the partitions' registers are clocked 0.1 to 0.3 ns
  before the top's own (slow corner), since the top balances them against
  its own registers' estimated latency at the clock tree. Flat timing
  counts port budgets from the mean over every register and so reads input
  ports' hold about 0.23 to 0.31 ns tighter than the flow and sign-off do;
  the 0.4 ns kept at those ends covers it, and the balance was not mended
  (`runs/ports-1.rst`).
- Timing views: a view cannot tie an arc to one value of the test controls,
  so the recovery arcs of the top's `rst_n` and `ring_rst_n` take the
  test-mode path past the synchronizers and are pessimistic in functional
  mode. The views' check arcs carry no derate, and bounds that ignore clock
  latency cannot remove the block's clock latency from an input arc, so
  the top reads the partition's inputs up to 307 ps, and under such bounds
  up to 2.15 ns, better than flat timing does; flat timing passes in every
  mode and corner (`runs/signoff-5.rst`, `runs/views-1.rst`).
- Sign-off times each level's own wires at 1.12 and 0.88 times the nominal
  capacitance, while the views and the hand-off SPEF take the flow's rules
  scaled by the kit's corner spread (resistance too); neither is a
  calibrated corner deck.
- The monitor's keep-out: the layout's cells beside it reach 0.16 um into
  it on NWell and pSD, which the DEF and the abstract do not show; the
  halo given in `doc/integration.rst` covers it.
- Mutant survivors: partition 3 of 30 (and 3 of 20 in control), top 4 of
  30 (and 3 of 20). They were read, not proved (`runs/faults-1.rst`,
  `runs/mutants-1.rst`). One of the top's is in release 1.2's new code: bit
  9 of the BIST length held at 1 while no run ends. A completed run's
  length always has that bit set (10,762 or 10,763 cycles), and the TAP
  shows zero until a run completes, so no port shows it (signoff-5).
- Sign-off's rtl check at the partition rests 3 of 26,256 compare points on
  20,000 random cycles rather than a proof (its note).
- Sign-off's drc did not check density at either level (its note), and
  left the memories, and at the top the partition, as black boxes that
  passed at their own level. In the release runs it did not run the kit's
  extra rules either (its rule for a release of over 10,000 cells); the
  whole runs ran and passed them.
- The excerpts of run signoff-3 were written before report excerpts took
  relative paths, and the top's names the partition's report by an
  absolute path; that run's reports are no longer at hand to write them
  again.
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
0755631, the commit of release 1.2, with an empty home passed all 29 steps
in 46 minutes beside `make release` (run signoff-5).

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
whole `signoff run` of the partition beside its BIST power run, the top's
layout and the project's layout, gate-level, equivalence and flat timing
checks, then the top's whole run (whose drc, lvs and levels need the
partition's report) beside its BIST power run, and the drop margin at 1.25
times the heavier workload. `SIGNOFF_JOBS` sets the whole runs' parallel
jobs (signoff-5 used `THREADS=3 SIGNOFF_JOBS=6`). Each whole run compares its main figures
with `runs/signoff.csv`, which sign-off writes with `signoff run
signoff/LEVEL.toml --record`; after a change that moves them, record both
levels and commit the file. `make release` runs `make
signoff`, `make handoff` with its check and tests, and then `signoff run
--release` of each level into `build/release/`. Other targets: `make synth`, `make
route-xcm_part`, `make gds-xcm_top`, `make flat-timing`, `make boundary-timing`
(worst slack at the partition's pins through the views and flat), `make
tap-currents-xcm_top`, `make gates`, `make equiv`, `make handoff`, `make
pictures`. Unit benches of the heap, the
partition and the top's units are in `tests/unit/`, the gate-level benches
in `tests/gates/`, and the test inputs that the project writes in
`tests/cases/`. No test input was taken from elsewhere, so there is no
`tests/fixtures/`.

The project needs the tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence, with their versions), the
`signoff` command, Verilator 5, OpenROAD, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every generated file and is rebuilt by make.
