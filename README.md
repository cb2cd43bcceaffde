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

![placed top level](doc/layout/xcm_top_placed.png)

The specification is `doc/interface.rst` (ports, encodings and behaviour)
with `doc/plan.rst` (architecture, floorplan and clocking). The review of the
architecture plan and its coverage is `doc/design_review.rst`. Runs of the
flow are recorded in `runs/`.

## Status

Figures below come from commit b30df9f (run ci-1 in `runs/`, a fresh clone under `.ci/run`) unless a row names another.
The design is not signed off: no `signoff run` has yet been made in full at
either level.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed (ideal clocks) | 8 ns, WNS no worse than -0.40 ns at placement | WNS +0.534 ns partition, +0.555 ns top, TNS 0 | ci-1 |
| Hold at the fast corner | no negative slack | not measured: no clock tree yet | |
| Lookup latency, port 0 to partition 3 | 12 cycles or fewer | 10 | ci-1, `test=basic` |
| Sustained operations per partition | 495 per 1000 cycles or more | 499 | ci-1, `test=workload` |
| Random-key operations, whole block | about 1,800 per 1000 cycles (stated) | 1,753 | ci-1, `test=random` |
| Concurrent BIST of 28 SRAMs | 20,000 cycles or fewer | 10,763 | ci-1, `test=bist` |
| Partition cells, synthesized | planned 28,000 | 35,373 (8,046 flops), `EXCHANGES` = 256 | ci-1 |
| Top's own cells, synthesized | planned 22,000 | 15,994 (3,294 flops) | ci-1 |
| Partition utilization | 62% of core less SRAMs | 61.8% | ci-1 |
| Outline | 1.25:1 | 3,431.52 x 2,745.12 um (1.2500), partition 832.80 x 2,362.50 um | ci-1 |
| Keep-out, pin sides and order, macro orientation, layers | as specified | held by `scripts/check_layout.py` | ci-1 |
| Scan chains | 24 within 2% | 24 of 1,478 or 1,479 flops, 27 lockup latches; partition 6 of 1,341 | ci-1 |
| Equivalence of the placed netlists with the RTL | proved | proved at both levels | ci-1 |
| Constraints, every mode | `signoff run --early` | SIGNOFF PARTIAL with sdc, constrained and exceptions passing at both levels | ci-1 |
| IR drop | 2% per rail at 1.25 times full load | not run | |
| Routing, DRC, LVS, GDS | clean | not run | |

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table, the reference model, the whole RTL at full size, the block
testbench (twelve runs, all passing under sign-off's bench check at both
levels), constraints for func, shift, capture and bist at both levels, the
first synthesis and the choice of `EXCHANGES`, floorplan, grid, scan
insertion and placement of both levels within the timing goal, and CI.

Open: the clock trees (a trial tree on the partition read -2.06 ns, since
the port budgets do not yet allow for the tree's insertion delay), routing,
GDS and a whole `signoff run` at each level; coverage and mutants, which do
not yet run in CI; power and IR drop with the supply taps as sources; and
the partition's `test_mode` input, which the RTL does not read. A root that
reaches the top of a heap after an expiry stall of more than 2^15 ticks can
read as not due for up to 2^16 ticks (see the interface's Deadlines).

## Running

The tests that CI runs:

    bash .ci/run

It runs `make ci`: the lock check, the testbench of each level under the
sign-off command (`signoff run ... --only lock,design,bench`), synthesis,
floorplan and placement of both levels at full size, `signoff run --early`
on each placed DEF, the project's floorplan and scan check with its own
test on a broken layout, and the equivalence of each placed netlist with
the RTL. Its last line counts the steps that passed and failed. Other
targets: `make synth`, `make place-xcm_part`, `make place-xcm_top`,
`make equiv`. Unit benches of the heap, the partition and the top's units
are in `tests/unit/`.

The project needs the tools named in `tools/README.rst` (synthesis, place
and route, simulation and equivalence, with their versions), the
`signoff` command, Verilator 5, OpenROAD and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every generated file and is rebuilt by make.
