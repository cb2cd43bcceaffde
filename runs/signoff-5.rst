signoff-5: make release of release 1.2
======================================

What was run
------------

``make release THREADS=3 SIGNOFF_JOBS=6`` in a fresh clone of commit
0755631 (tag v1.2) beside the locked files, with a build folder of its own.
A fresh clone of the same commit ran CI with an empty home beside it.
``make release`` runs ``make signoff`` (synthesis and layout of both
levels; the partition's whole sign-off run beside its BIST power run, the
top's layout and the project's layout, gate-level, equivalence and flat
timing checks; the top's whole run beside its BIST power run; the drop
margin and the tap currents), then ``make handoff``, ``make handoff-check``
and ``make handoff-test``, then ``signoff run --release`` of each level
into ``build/release/``.

Commit 0755631 holds the changes of release 1.2 and the top's figures that
sign-off recorded with ``--record`` in a whole run on the build of commit
fe90ea8 (build E of run record ports-1), whose layouts are the same (SIGNOFF
PASS at xcm_top with 30 checks, record not compared); the partition's
figures were compared, not recorded again, in a whole run on a build of
commit a64c3f1's partition, whose layout is the same as release 1.1's. The
boundary comparison below was run on build E with ``make
boundary-timing``.

What changed
------------

- The core reset leaves the register file's read data and ``NO_REG`` flag
  and the BIST length and failure bits, and the TAP reads the length and
  the macro results only while it sees done and no run (run record
  crossing-1).
- Six statements of the specification (interface) that were missing or
  false.
- The top laid out again: a hold mode's constraints read with the
  functional exceptions taken back, each input port's end padded with a
  delay cell of its own before the shift-mode hold repair, and the top's
  buffers at partition outputs in the region at their pin (run record
  ports-1).

The partition's RTL, flow path and layout did not change.

Results
-------

The layouts of this run equal, file for file by SHA-256, those of build E
of run record ports-1 (the partition's GDS ``98bd2c8e2fa9cf25``, as in
release 1.1, and the top's ``56608aa612eb3aef``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, whole run
     - ``SIGNOFF PASS xcm_part: 30 passed``, record included (19 of 19
       figures); drc 3 of 3 after 2,265 s, lvs 12 of 12, slack 84 of 84
       (setup +0.365 ns, hold +0.111 ns), mutants 27 of 30 and 17 of 20,
       lines 99.6% and branches 99.3%; its bench runs the top's with the
       two new reset cases, 15 of 15
   * - Top, whole run
     - ``SIGNOFF PASS xcm_top: 31 passed``, levels and record (21 of 21)
       included; drc 3 of 3 after 1,796 s, lvs 10 of 10, crossings 17 of
       17, slack 96 of 96 (setup 0.000 ns where the lockup latches borrow,
       hold +0.130 ns), electrical 37 of 37, bench 17 of 17 with the two
       new reset cases, mutants 26 of 30 and 17 of 20, lines 99.2% and
       branches 96.6%, goals 4 of 4
   * - BIST power runs
     - power and ir pass at both levels: partition 42.07 mW, drop 0.020%;
       top 174.32 mW, drop 0.345%
   * - Drop margin
     - partition 0.031% (its workload distribution scaled to 1.25 times
       the BIST power of 42.07 mW), limit 0.6%; top 0.453% (its workload
       distribution scaled to 1.25 times the workload's 178.64 mW), limit
       1.0%
   * - Tap currents
     - the largest, 33.29 mA on the south ``VDD`` tap at x = 3,077.01 um,
       needs 2.08 um of its 10 um tab
   * - Layout check
     - its test 31 of 31 as expected; both levels pass: partition port
       buffers within 21.8 um and its chains' last registers within
       46.4 um of their pins, top port buffers within 52.9 um, its 446
       partition output buffers within 28.3 um and its tails and lockup
       latches within 52.3 um, 20 of 20 tap pins on the die edge and clear
       of the other rail, 110,789 and 57,308 supply shapes on the 5 nm
       grid, partition utilization 0.623
   * - Gate-level checks, equivalence, flat timing
     - scan 24 chains and 1,765 shifts, reset from X over 593 clock edges,
       BIST 28 of 28 good in 10,762 cycles and then exactly macros 2 and 19
       faulty, each of the five broken inputs failing as it should; both
       levels proved equal to the RTL; flat timing met in every mode and
       corner (hold +0.321 ns slow and +0.112 ns fast in every mode)
   * - Hand-off, its check and tests
     - every file of both levels built, and the manifest the same as
       build E's; the abstract check passes on the top's LEF; 16 of 16 mode
       and corner pairs give the same slacks from the written SDC as from
       the source constraints, and the broken SDC fails; every hand-off
       script test as expected
   * - Release runs
     - ``SIGNOFF PASS xcm_part: 30 passed`` and ``SIGNOFF PASS xcm_top: 31
       passed`` under the release bars, nothing open; each drc notes that
       the kit's extra rules were not run, by sign-off's own rule for a
       release of over 10,000 cells, and that density was not checked.
       ``make release`` ended with exit 0 after 128 minutes

Excerpts of the four reports, written from their ``report.json`` by
``scripts/report_excerpt.py``, are in ``runs/signoff-5/``: ``xcm_part.txt``
and ``xcm_top.txt`` for the whole runs, ``xcm_part_release.txt`` and
``xcm_top_release.txt`` for the release runs. CI in a fresh clone of
0755631 with an empty home passed 29 of 29 steps in 46 minutes beside the
run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (release 1.1)
     - signoff-5 (release 1.2)
   * - Top setup and hold, sign-off
     - 0.000 (borrowed) and +0.107 ns
     - 0.000 (borrowed) and +0.130 ns
   * - Flat timing hold, slow and fast, worst mode
     - +0.303 and +0.103 ns (shift)
     - +0.321 and +0.112 ns (every mode)
   * - Top cell area and wire length
     - 552,860 um2, 3.591 m
     - 555,078 um2, 3.413 m
   * - Top's synthesized cells
     - 17,556
     - 17,658
   * - Hold and port-end delay cells at the top
     - 6,136
     - 6,588 (5,467 and 1,121)
   * - Buffers at partition outputs within 80 um of their pins
     - not checked
     - 446 of 446, within 28.3 um
   * - Power, top (workload, BIST)
     - 179.26 and 174.72 mW
     - 178.64 and 174.32 mW
   * - Drop at 1.25 times the heavier power, top
     - 0.605%
     - 0.453%
   * - Largest tap current
     - 33.38 mA
     - 33.29 mA

The top's drop at 1.25 times the heavier power fell from 0.605% to 0.453%
with the top laid out again; the change was not traced to its cause. The
limit is 1.0%.

Partition boundary, views against flat timing
---------------------------------------------

``make boundary-timing`` times every partition pin twice in each mode and
corner: with the partitions as their timing views, as the top's sign-off
times them, and flat, with the partitions' netlists and extractions. Both
use the maximum-RC extractions at the slow corner and the minimum-RC ones at
the fast corner. Worst slack over the pins of all four partitions, in ns
(build E, whose layouts this run's equal):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, flat
     - Hold, views
     - Hold, flat
   * - func, capture, bist
     - slow
     - 0.000
     - 0.000
     - 0.982
     - 0.981
   * - func, capture, bist
     - fast
     - 2.250
     - 2.252
     - 0.393
     - 0.391
   * - shift
     - slow
     - 12.645
     - 12.462
     - 0.982
     - 0.981
   * - shift
     - fast
     - 17.025
     - 16.875
     - 0.393
     - 0.391

7,078 pin, mode, corner and check entries differ by more than 20 ps. The
comparison groups them by the pin's direction, its port and the check
(``scripts/boundary_compare.py``, in ``build/boundary/summary.txt``):
every one is a partition input, and flat timing reads each worse than the
views do.

- Inputs other than ``rst_n`` and ``scan_in``: 49 to 259 ps in setup and
  52 to 172 ps in hold, in every mode; their check arcs carry the block's
  clock latency and input logic without the derate.
- ``rst_n``: 119 to 307 ps in func and bist setup (recovery) and 30 to 248
  ps in hold, the same cause; in capture mode 0.87 to 2.15 ns, under the
  bound set with ``-ignore_clock_latency``, with 1.05 ns of flat slack
  left at the slow corner.
- ``scan_in``: up to 2.0 ns in func, capture and bist setup, from the
  ``tck`` lockup latches under bounds that ignore clock latency, with 1.31
  ns of flat slack left; 52 to 166 ps otherwise.

In shift mode the worst setup entries differ by 150 to 183 ps, with over 12
ns of slack left. No partition output differs by over 20 ps.
