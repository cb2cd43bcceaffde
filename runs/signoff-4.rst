signoff-4: make release of release 1.1
======================================

What was run
------------

``make release THREADS=3 SIGNOFF_JOBS=6`` in a fresh clone of commit
d2ec18d beside the locked files, with a build folder of its own. A fresh
clone of the same commit ran CI with an empty home beside it. ``make
release`` runs ``make signoff`` (synthesis and layout of both levels; the
partition's whole sign-off run beside its BIST power run, the top's layout
and the project's layout, gate-level, equivalence and flat timing checks;
the top's whole run beside its BIST power run; the drop margin and the tap
currents), then ``make handoff``, ``make handoff-check`` and ``make
handoff-test``, then ``signoff run --release`` of each level into
``build/release/``.

Commit d2ec18d holds the six changes of release 1.1 and the figures that
sign-off recorded with ``--record`` in whole runs of both levels on a build
of commit df01f8a, whose layouts are the same (SIGNOFF PASS at xcm_part
with 29 checks and at xcm_top with 30, record not compared). The boundary
comparison below was run on that build with ``make boundary-timing``.

What changed
------------

- Supply taps on the die edge (run record edge-1): each tap is a 10 x 16 um
  TopMetal2 pin at the end of a tab from its rail's bar to the edge, the
  ``VDD`` tabs through 22 um gaps in the outer ``VSS`` bar; sign-off's
  power sources follow the pins.
- The top's abstract leaves the keep-out open below TopMetal2 and blocks
  there only the layout's own TopMetal2 shapes, checked against the final
  DEF in ``make handoff``.
- One top cell and repeatable bytes in each level's GDS (run record gds-1).
- Timing views from the maximum-RC, nominal and minimum-RC extractions, with
  the test controls free, and the top rebuilt on them (run record views-1).
- The partition's port buffers and scan ends at their pins (run record
  place-3).
- Report excerpts with paths relative to the project's root.

One more change came with the top's rebuild. On the new partition views the
top's shift-mode hold repair, which keeps 0.2 ns in hand, reached its
buffer limit (5,080 cells) with 5,631 ends short of the margin alone, and
left the ``rst_n`` removal at the core reset synchronizer at +0.036 ns
after the clock tree. Routing took it to +0.002 ns in sign-off (run record
views-1). The clock stage now gives each end that an input port reaches
short of that mode's margin a delay cell at its pin (two ends in this
build), and sign-off's worst shift-mode hold is +0.107 ns, on the
``ring_rst_n`` removal at the ring reset synchronizer. The repair's own
settings were not changed.

Results
-------

The layouts, views and hand-off files of this run equal, file for file by
SHA-256, those of the build on which the figures were recorded, so two
builds from the same databases gave the same GDS (the partition's
``98bd2c8e2fa9cf25``, the top's ``5bb3d71b781b8e05``) and the same
hand-off manifest.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, whole run
     - ``SIGNOFF PASS xcm_part: 30 passed``, record included (19 of 19
       figures); drc 3 of 3 after 2,098 s, lvs 12 of 12, slack 84 of 84
       (setup +0.365 ns, hold +0.111 ns), mutants 27 of 30 and 17 of 20,
       lines 99.6% and branches 99.3%
   * - Top, whole run
     - ``SIGNOFF PASS xcm_top: 31 passed``, levels and record (21 of 21)
       included; drc 3 of 3 after 1,477 s, lvs 10 of 10, slack 96 of 96
       (setup 0.000 ns where the lockup latches borrow, hold +0.107 ns),
       ir with the ten tap pins of each rail as sources, mutants 26 of 30
       and 16 of 20, lines 99.2% and branches 96.6%, goals 4 of 4
   * - BIST power runs
     - power and ir pass at both levels: partition 42.07 mW, drop 0.020%;
       top 174.72 mW, drop 0.471%
   * - Drop margin
     - partition 0.031% (its workload distribution scaled to 1.25 times
       the BIST power of 42.07 mW), limit 0.6%; top 0.605% (its BIST
       distribution scaled to 1.25 times the workload's 179.26 mW), limit
       1.0%
   * - Tap currents
     - the largest, 33.38 mA on the south ``VDD`` tap at x = 3,077.01 um,
       needs 2.09 um of its 10 um tab
   * - Layout check
     - its test 29 of 29 as expected; both levels pass: partition port
       buffers within 21.8 um and its chains' last registers within
       46.4 um of their pins, top port buffers within 55.3 um and its tails
       and lockup latches within 52.3 um, 20 of 20 tap pins on the die
       edge and clear of the other rail, 110,789 and 57,308 supply shapes on
       the 5 nm grid, partition utilization 0.623
   * - Gate-level checks, equivalence, flat timing
     - scan 24 chains and 1,765 shifts, reset from X over 593 clock edges,
       BIST 28 of 28 good in 10,762 cycles and then exactly macros 2 and 19
       faulty, each of the five broken inputs failing as it should; both
       levels proved equal to the RTL; flat timing met in every mode and
       corner (hold +0.303 ns slow, +0.112 ns fast, +0.103 ns fast in
       shift)
   * - Hand-off, its check and tests
     - every file of both levels built; the abstract check passes on the
       top's LEF; 16 of 16 mode and corner pairs give the same slacks from
       the written SDC as from the source constraints, and the broken SDC
       fails; every hand-off script test as expected
   * - Release runs
     - ``SIGNOFF PASS xcm_part: 30 passed`` and ``SIGNOFF PASS xcm_top: 31
       passed`` under the release bars, nothing open; each drc notes that
       the kit's extra rules were not run, by sign-off's own rule for a
       release of over 10,000 cells. ``make release`` ended with exit 0
       after 119 minutes

Excerpts of the four reports, written from their ``report.json`` by
``scripts/report_excerpt.py``, are in ``runs/signoff-4/``: ``xcm_part.txt``
and ``xcm_top.txt`` for the whole runs, ``xcm_part_release.txt`` and
``xcm_top_release.txt`` for the release runs. CI in a fresh clone of
d2ec18d with an empty home passed 29 of 29 steps in 40 minutes beside the
run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (release 1.0)
     - signoff-4 (release 1.1)
   * - Partition setup and hold, sign-off
     - +0.308 and +0.111 ns
     - +0.365 and +0.111 ns
   * - Top setup and hold, sign-off
     - 0.000 (borrowed) and +0.060 ns
     - 0.000 (borrowed) and +0.107 ns
   * - Flat timing hold, slow and fast, worst mode
     - +0.079 and +0.083 ns (shift)
     - +0.303 and +0.103 ns (shift)
   * - Partition cell area and wire length
     - 982,788 um2, 3.729 m
     - 980,805 um2, 3.820 m
   * - Top cell area and wire length
     - 564,509 um2, 3.932 m
     - 552,860 um2, 3.591 m
   * - Top's synthesized cells
     - 17,552
     - 17,556
   * - Hold cells at the top
     - 6,089
     - 6,136
   * - Power, partition (workload, BIST)
     - 37.34 and 42.32 mW
     - 37.08 and 42.07 mW
   * - Power, top (workload, BIST)
     - 180.85 and 175.91 mW
     - 179.26 and 174.72 mW
   * - Drop at 1.25 times the heavier power, partition and top
     - 0.024% and 0.481%
     - 0.031% and 0.605%
   * - Supply tap pins on the die edge, reached without crossing the other
       rail
     - 0 of 20
     - 20 of 20, the largest tap current 33.38 mA for a 10 um tab
   * - Partition's ``scan_en`` port buffer from its pin
     - none of its own, repair buffers at 263 um
     - 13.7 um at placement; every port buffer within 21.8 um
   * - Top cells in the partition's GDS
     - 84
     - 1
   * - Abstract obstructions below TopMetal2 in the keep-out
     - 6 layers over the whole keep-out
     - none

The top's drop at 1.25 times the heavier power rose from 0.481% to 0.520%
when the taps moved to the edge on release 1.0's partition (edge-1), since
the current now crosses each tab, and to 0.605% with the top rebuilt on the
new partition. The second rise was not traced to its cause. The limit is
1.0%.

Partition boundary, views against flat timing
---------------------------------------------

``make boundary-timing`` times every partition pin twice in each mode and
corner: with the partitions as their timing views, as the top's sign-off
times them, and flat, with the partitions' netlists and extractions. Both
use the maximum-RC extractions at the slow corner and the minimum-RC ones at
the fast corner. Worst slack over the pins of all four partitions, in ns:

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
     - 0.911
     - 0.909
   * - func, capture, bist
     - fast
     - 1.857
     - 1.859
     - 0.394
     - 0.393
   * - shift
     - slow
     - 13.370
     - 13.283
     - 0.911
     - 0.909
   * - shift
     - fast
     - 17.151
     - 17.080
     - 0.394
     - 0.393

The worst setup pins of func, capture and bist are the partitions' scan
outputs into the top's lockup latches, which borrow time; the worst hold
pin is ``u_part3/root_deadline[21]``. Output pins agree within 20 ps in
every mode and corner. Input checks differ by more than 20 ps at 7,078
pins and modes, flat timing always worse, for three causes, each found from
the paths (run record views-1 for func and shift, and here for capture):

- Derates. A view's setup, hold and recovery arcs hold the partition's clock
  tree and input logic without derate, and the top's 5% derates apply to
  delay arcs only. This gives 47 to 333 ps at the slow corner and 47 to
  123 ps at the fast one, the most on ``rst_n``, whose reset tree is the
  longest. The shift-mode worst setup, on ``u_part3/rst_n`` with over 13 ns
  of slack, differs by 87 and 71 ps for this reason and the third below.
  Capture and bist give the same differences pin for pin as func, apart
  from ``rst_n`` in capture; they were not timed again without derates.
- Bounds that ignore clock latency. ``set_max_delay -ignore_clock_latency``
  bounds the ``rst_n`` port (crossings constraints) and the paths from the
  ``tck`` lockup latches into ``scan_in``. Flat, the whole path into the
  partition's registers counts against the bound; through a view, the
  input's arc already has the partition's clock arrival taken off, which
  the bound cannot put back. In capture mode, where ``test_mode`` takes
  ``rst_n`` past the synchronizer into every partition, the views read up
  to 2.15 ns (slow) and 0.88 ns (fast) more slack on ``rst_n``: on
  ``u_part0/rst_n`` at the slow corner the flat path arrives at 5.83 ns
  against a required 7.74 ns (+1.91 ns), while the view's arc of 2.45 ns
  after the pin's 1.48 ns leaves +4.07 ns. Into ``scan_in`` the views read
  up to 2.0 ns (slow) and 0.83 ns (fast) more. Flat slack stays at 1.80 ns
  or more on ``rst_n`` and 1.30 ns or more on ``scan_in``.
- The port budget's reference register. In shift mode ``rst_n`` reaches the
  partitions from the port, and the reference register of its budget is
  picked among the registers in the session, the partitions' among them in
  flat timing, which moves the input delay by about 30 ps at the fast
  corner.

Flat timing (``make flat-timing``) passes in every mode and corner, so none
of these differences hides a miss; the chip, timing the block through its
views, sees the same optimism at the block's own inputs, which
``doc/integration.rst`` states.

What failed or went unchecked
-----------------------------

- drc at both levels did not check density, and left the memories and, at
  the top, the partition as black boxes that passed at their own level.
  The release runs' drc did not run the kit's extra rules (sign-off's rule
  for a release of over 10,000 cells); the whole runs ran and passed them.
- rtl at the partition rests 3 of 26,256 compare points on 20,000 random
  cycles (its note), as in release 1.0.
- corners: sign-off takes the maximum and minimum RC of the block's own
  wires as the nominal capacitance times 1.12 and 0.88; the views and flat
  timing take the derived rules, which scale resistance too. Neither is a
  calibrated deck.
- The boundary comparison was not repeated in this run; it was made on the
  build whose files this run reproduced byte for byte. Capture and bist
  modes were not timed again without derates.
- The rise of the top's drop from 0.520% (edge-1) to 0.605% was not traced.
- The monitor's keep-out holds 0.16 um of NWell and pSD from cells beside
  it, which neither the DEF nor the abstract shows; no check covers the
  GDS there.
- Mutant survivors (partition 3 and 3, top 4 and 4) were read, not proved.
- The excerpts of run signoff-3 keep the absolute path that the old excerpt
  script wrote; that run's reports are no longer at hand.
