signoff-1: make signoff from a clean checkout
=============================================

What was run
------------

``make release THREADS=3 SIGNOFF_JOBS=6`` in a fresh clone of commit
5b2b6d5 beside the locked files, with a build folder of its own. Its first
part is ``make signoff``: synthesis and layout of both levels, the
partition's whole sign-off run beside its BIST power run, the top's layout
and the project's checks (layout check, gate-level scan, reset and BIST,
equivalence, flat timing), then the top's whole run beside its BIST power
run, and the drop margin at 1.25 times the heavier workload of each level.

The layouts equal those of run final-3 byte for byte (final DEF, GDS and
netlist of both levels, by SHA-256), so the layout figures of final-3 stand.
A first clean run of commit 8b47384, which differs only in the hand-off
scripts and the gate-level BIST printout, was started at the same time and
stopped after 38 minutes. The partition's sign-off process holds about
28 GB while it compares the memories' layouts with the kit's, so two such
runs side by side would have exhausted the machine's 47 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis and layout, both levels
     - partition 3 minutes, top 5 minutes after its synthesis; final DEF,
       GDS and netlists equal final-3's
   * - Layout check and its test
     - 23 of 23 cases as expected; every check passes (port buffers within
       53.8 um of their pins, scan tails within 52.3 um, 110,789 and
       57,283 supply shapes on the 5 nm grid, utilization 0.623)
   * - Gate-level checks (``make gates``)
     - scan: 24 chains, 1,765 shifts; reset: ``req_ready`` at edge 516 on
       every port; BIST: 28 of 28 macros good in 10,763 cycles, then exactly
       macros 2 and 19 failed with their read data bit held stuck; the five
       broken inputs failed as they should
   * - Equivalence (``make equiv``)
     - both levels proved equal to the RTL
   * - Flat timing (``make flat-timing``)
     - every mode and corner met; setup 0.000 ns where the lockup latches
       borrow, hold +0.216/+0.100 ns (func, capture, bist, slow/fast) and
       +0.079/+0.083 ns (shift)
   * - Partition, BIST power run
     - power and ir pass: 42.32 mW at concurrent BIST, drop 0.016%
   * - Partition, whole run
     - lock, design, size, placement, grid, antenna, structure and
       crossings passed in the first ten minutes; the run had not ended
       after 3 h 53 min and was stopped for landing
   * - Top, whole run and BIST power run
     - not started (they follow the partition's whole run)
   * - Drop margin at 1.25 times the heavier power
     - not run (needs both whole runs)
   * - Hand-off and release runs of ``make release``
     - not started

Why the partition's whole run takes so long
-------------------------------------------

After about ten minutes the run printed ``structure`` and ``crossings``
and then nothing for hours, with one core busy and the others idle. A
debugger on the running command showed every worker thread waiting while
one thread of the drc check ran KLayout's boolean operations, in the step
that decides whether each memory of the GDS is the kit's and can be left
as a black box::

   File ".../signoff/checks/decks.py", line 318, in _same_shapes
   File ".../signoff/checks/decks.py", line 349, in equals
       (path='/opt/orfs/flow/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds',
        name='RM_IHPSG13_1P_256x64_c2_bm_bist')
   File ".../signoff/checks/decks.py", line 362, in origins

The command compares the memory with every copy of it that it finds, the
flow platform's first. The platform's files for the 256x64 and 64x64
memories differ from the kit's own (SHA-256 ``d17b41f3b139`` against
``3e069a7f0011`` for the 256x64), so their quick digest differs and the
comparison goes on layer by layer over the whole memory, while the other
checks make no progress. The GDS streams the kit's own files, and its
memories give the kit's digest when it is computed outside the run. The
256x16 memory has no platform copy. The whole run on final-2 showed the
same pattern (most checks reported between 5,550 and 9,709 s). The
platform's LEF files of both memories equal the kit's byte for byte, so
commit 4e67f6e streams those two memories from the platform's copies. On a
copy of this run's routed partition, the new GDS gives each memory the
digest of the first copy that sign-off tries, and a ``signoff run --only
drc,lvs`` on it was past the memory comparison in both checks about fifteen
minutes after it started.

The first clean run of 8b47384, whose whole run was stopped after 38
minutes, had by then
also passed bench (15 of 15), coverage, equiv, parasitics, corners (18 of
18), macros (15 of 15), electrical (37 of 37) and slack (84 of 84) on the
same RTL, bench and layouts.

What failed or went unchecked
-----------------------------

- The top's whole run, its BIST power run and the drop margin did not run,
  so the design is not signed off.
- The hand-off and release runs of ``make release`` did not start;
  ``make release`` was stopped for landing.
