signoff-2: both whole runs end, on a GDS without repeated cells
================================================================

What was run
------------

``make release THREADS=3 SIGNOFF_JOBS=6`` in a fresh clone of commit
51ba8a6 beside the locked files, with a build folder of its own. A first
clean run of cb69c53 (the memories streamed from the platform's copies,
4e67f6e) had been stopped after 1 h 7 min, when its partition's whole run
had again shown only one busy core for over an hour; the cause is below,
and 51ba8a6 is its fix.

Why the partition's drc took hours
----------------------------------

A debugger on the stopped run's sign-off command showed the drc check's
thread inside KLayout's ``Region.merged()``, called from the step that
keeps the neighbourhood of each black box (here each memory) for the
spacing checks, with 56 minutes of CPU time on it and every other check
waiting. That step merges the whole of each memory, layer by layer.

Reading the GDS cell by cell against the memory files showed why it was so
slow: the stream had merged the three memory files by cell name, and
added the contents of each cell that they share once for each file. The
16x2 bit-cell kit held 60 instances where its file has 20, and each of its
cells three times its shapes, again at every level below it. Counted flat
in signoff-1's GDS, the 64x64 memory held 10,913,128 shapes on Metal1
where its file has 131,140 (83 times), 3,478,933 on Metal2 for 67,699 (51
times) and 7,477,949 on Activ for 73,585 (102 times); in this run's GDS it
holds exactly its file's counts. At the top, every standard cell and via that the
partition shares with the top held its shapes twice. The masks were the
same, since the copies lie on each other, but every flat operation on a
memory handled that many more shapes, and the GDS was not the kit's
memory cell for cell.

Since 51ba8a6 the stream writes each level's own cells and wires with each
memory and block as an empty cell, and a merge step (``flow/lib/gds_merge.py``)
fills them from their own files. A cell that several files share is taken
once, and only if it makes the same shapes as the copy already there; the
merged memory or block must equal its source file shape for shape, copies
counted, or the step fails. ``tests/test_gds_merge.py`` shows a plain
merge by name doubling a shared cell and the merge step stopping on a
shared name with other shapes, a memory already filled, a missing cell and
another database unit. In this run each memory of the partition equals its
file cell for cell (the 64x64 shares 69 cells with the 256x64, the 256x16
shares 77), and the top shares 69 standard cells and vias with the
partition. On a copy of the stopped run's routed partition with the new
GDS, ``signoff run --only drc,lvs`` passed lvs (12 of 12) after 785 s and
drc (3 of 3) after 1,431 s.

Results
-------

The layouts equal final-3's (final DEF and netlist of both levels, by
SHA-256); only the GDS changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layout check, gate-level checks, equivalence, flat timing
     - as in signoff-1: every layout check passes; scan 24 chains and
       1,765 shifts, reset from X, BIST 28 of 28 good then exactly macros 2
       and 19 faulty, each broken input failing as it should; both levels
       proved equal to the RTL; flat timing met in every mode and corner
   * - Partition, whole run (32 min)
     - ``SIGNOFF FAIL``: 29 checks pass, drc after 1,761 s (12,499 s on
       final-2) and lvs after 734 s; record fails, since
       ``runs/signoff.csv`` held final-2's figures (synthesized cells
       35,536, now 36,532; power 35.71 mW, now 37.34 mW; lookup latency
       10, now 11 cycles; random operations 1,721, now 1,791 per 1000
       cycles; the unstalled-partition figure was new)
   * - Partition, BIST power run
     - power and ir pass: 42.32 mW, drop 0.016%
   * - Top, whole run (42 min)
     - ``SIGNOFF FAIL``: 29 checks pass, drc (3 of 3) after 1,533 s, lvs
       (10 of 10) after 847 s, slack 96 of 96, mutants 26 of 30 and 16 of
       20; levels fails on the partition's FAIL and record on final-2's
       figures
   * - Top, BIST power run
     - power and ir pass: 175.91 mW, drop 0.374%
   * - Drop margin
     - partition 0.024%, top 0.481% at 1.25 times the heavier power
       (limits 0.6% and 1.0%; scaled as ca1178e does, which this run's
       script, scaling each run to its own power, read as 0.021% and
       0.473%)
   * - Hand-off, its check and tests
     - every view built at both levels; 16 of 16 mode and corner pairs give
       the same slacks from the written SDC as from the source; the broken
       SDC fails; every hand-off script test as expected
   * - Release runs
     - stopped after their first checks, since both would fail in record

Recording
---------

``runs/signoff.csv`` was renewed by sign-off's own ``--record``: a whole
run of the partition in a clone of 51ba8a6 on a copy of this run's build
(``SIGNOFF PASS xcm_part: 29 passed``, 47 min beside other runs, record
not compared), and at the top a ``--record`` run of the checks that give
its figures (design, size, bench, placement, routing, power, ir, slack,
sdc, exceptions, constrained, clocks, electrical, corners, parasitics; 15
passed) in this run's checkout, whose partition report it reads for the
partitions' power. The 19 figures it wrote equal the whole run's figures
line. Commit 0d53c43 holds the file; the whole runs do not write it, and a
whole run compares its figures with it.

What failed or went unchecked
-----------------------------

- Neither whole run of this build was a sign-off: record failed at both
  levels and levels at the top. The run of 0d53c43 (signoff-3) repeats
  them with the recorded figures.
- The top's ``--record`` run left out lock, coverage, mutants, gatesim,
  equiv, rtl, structure, crossings, macros, grid, antenna, drc, lvs, levels
  and goals, which the whole run above had passed or failed as listed.
