signoff-3: make release of the release commit
=============================================

What was run
------------

``make release THREADS=3 SIGNOFF_JOBS=6`` in a fresh clone of commit
0d53c43 beside the locked files, with a build folder of its own and the
machine to itself but for the writing of this record. It runs ``make
signoff`` (synthesis and layout of both levels; the partition's whole
sign-off run beside its BIST power run, the top's layout and the project's
layout, gate-level, equivalence and flat timing checks; the top's whole
run beside its BIST power run; the drop margin of each level), then ``make
handoff``, ``make handoff-check`` and ``make handoff-test``, then ``signoff
run --release`` of each level into ``build/release/``. Commit 0d53c43 holds
the GDS merge of 51ba8a6, the drop margin of ca1178e and the figures that
sign-off recorded from the build of signoff-2.

The final DEF and netlist of both levels equal final-3's by SHA-256 (the
layouts of commit 7a9ca12). The GDS of each level makes the same cells,
shapes and placements as signoff-2's, compared with the merge step's own
fingerprint; its bytes differ in 2,064 places at the partition, since the
merge step writes the time into each structure's header.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, whole run
     - ``SIGNOFF PASS xcm_part: 30 passed``, record included (19 of 19
       figures within 2% of the recorded ones); drc 3 of 3 after 1,964 s,
       lvs 12 of 12 after 708 s, slack 84 of 84 (setup +0.308 ns, hold
       +0.111 ns), mutants 27 of 30 and 17 of 20, lines 99.6% and branches
       99.3%; the last check ended after 1,975 s
   * - Top, whole run
     - ``SIGNOFF PASS xcm_top: 31 passed``, levels (the partition's run
       above) and record (21 of 21) included; drc 3 of 3 after 1,644 s, lvs
       10 of 10 after 944 s, slack 96 of 96 (setup 0.000 ns where the
       lockup latches borrow, hold +0.060 ns), mutants 26 of 30 and 16 of
       20, lines 99.2% and branches 96.6%, goals 4 of 4; the last check
       ended after 2,502 s
   * - BIST power runs
     - power and ir pass at both levels: partition 42.32 mW, drop 0.016%;
       top 175.91 mW, drop 0.374%
   * - Drop margin
     - passes at both levels: partition 0.024% (its workload
       distribution, 0.017% at 37.34 mW, scaled to 1.25 times the BIST
       power of 42.32 mW), limit 0.6%; top 0.481% (its BIST distribution,
       0.374% at 175.91 mW, scaled to 1.25 times the workload's 180.85 mW),
       limit 1.0%
   * - Layout check, gate-level checks, equivalence, flat timing
     - as in signoff-2: the layout check passes (port buffers within
       53.8 um of their pins, scan tails within 52.3 um, 110,789 and 57,283
       supply shapes on the 5 nm grid, utilization 0.623); scan 24 chains
       and 1,765 shifts, reset from X over 593 clock edges, BIST 28 of 28
       good in 10,762 cycles and then exactly macros 2 and 19 faulty, each
       of the five broken inputs failing as it should; both levels proved
       equal to the RTL; flat timing met in every mode and corner, its table
       equal to signoff-2's
   * - Hand-off, its check and tests
     - every view built at both levels; 16 of 16 mode and corner pairs
       give the same slacks from the written SDC as from the source
       constraints, and the broken SDC fails; every hand-off script test as
       expected
   * - Release runs
     - ``SIGNOFF PASS xcm_part: 30 passed`` and ``SIGNOFF PASS xcm_top: 31
       passed`` under the release bars, nothing open; each drc notes that
       the kit's extra rules were not run, by sign-off's own rule for a
       release of over 10,000 cells

Excerpts of the four reports, written from their ``report.json`` by
``scripts/report_excerpt.py``, are in ``runs/signoff-3/``: ``xcm_part.txt``
and ``xcm_top.txt`` for the whole runs, ``xcm_part_release.txt`` and
``xcm_top_release.txt`` for the release runs. The whole of ``make
release`` took 125 minutes; a fresh clone of 0d53c43 with an empty home
passed CI's 29 steps in 44 minutes beside it.

What passed with a note
-----------------------

- drc at both levels notes that density was not checked, and leaves the
  memories (the kit's, by digest) and at the top the partition (passed in
  its own run of this build) as black boxes.
- rtl at the partition is not a full proof: 3 of 26,256 compare points
  (``stash_count[1]``, ``stash_count[2]`` and one memory address pin) rest
  on 20,000 random cycles, the least that sign-off allows.
- corners: the kit's extraction rules are nominal only; maximum and
  minimum RC are their capacitance times 1.12 and 0.88.
- power: the activity comes from a run without cell delays, so glitch
  power is left out.
- mutants: the survivors are listed in the excerpts; they were read, not
  proved.

What failed or went unchecked
-----------------------------

- The partition's GDS holds 83 unplaced cells beside ``xcm_part``: vias
  that the kit's 256x16 memory places from its control cell under names of
  its own, copied by the merge step before it found that control cell equal
  to the 256x64's and took that one. They make no shapes in the layout, and
  the top's GDS, which takes only what ``xcm_part`` places, has none; but a
  reader of the partition's GDS sees 84 top cells. The merge step should
  drop what it copied and left unplaced; that change needs new whole runs,
  since the partition's GDS changes.
- The merge step writes the time into the GDS, so two builds differ in
  those bytes; they should not.
- Sign-off's drc did not check density, and left the memories and, at the
  top, the partition as black boxes that passed elsewhere.
- The release runs' drc did not run the kit's extra rules (sign-off's
  note: a release of over 10,000 cells); the whole runs' drc ran them at
  both levels (their rule files and logs are in each whole run's drc
  folder) and passed.
