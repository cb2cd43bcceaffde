Runs
====

One row for each run of the flow that reached a stage worth keeping. Runs
that decided something have a page of their own beside this file. Figures
of a synthesis run are estimates of that step; hold, overflow and DRC come
only from layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - `synth-1 <synth-1.rst>`_, xcm_part
     - 2026-12-22
     - 0606a99, RTL not yet committed
     - synthesis
     - 0.003
     - 0
     - n/a
     - n/a
     - n/a
     - 698,491 cells, 561,701 SRAMs
   * - `synth-1 <synth-1.rst>`_, xcm_top
     - 2026-12-22
     - 0606a99, RTL not yet committed
     - synthesis
     - 0.02
     - 0
     - n/a
     - n/a
     - n/a
     - 268,447 cells, partitions apart
   * - synth-2, xcm_part
     - 2026-12-22
     - b1d2dde
     - synthesis
     - 0.05
     - 0
     - n/a
     - n/a
     - n/a
     - 654,902 cells, 561,701 SRAMs
   * - synth-2, xcm_top
     - 2026-12-22
     - b1d2dde
     - synthesis
     - 0.02
     - 0
     - n/a
     - n/a
     - n/a
     - 268,447 cells, partitions apart
   * - `place-1 <place-1.rst>`_, xcm_part
     - 2026-12-22
     - 26b44d3, layout flow not yet committed
     - placement
     - 0.534
     - 0
     - n/a
     - n/a
     - n/a
     - 860,018 cells, 561,701 SRAMs
   * - `place-1 <place-1.rst>`_, xcm_top
     - 2026-12-22
     - 26b44d3, layout flow not yet committed
     - placement
     - 0.589
     - 0
     - n/a
     - n/a
     - n/a
     - 351,551 cells, partitions apart
   * - `ci-1 <ci-1.rst>`_, xcm_part
     - 2026-12-22
     - b30df9f
     - placement
     - 0.534
     - 0
     - n/a
     - n/a
     - n/a
     - 860,018 cells, 561,701 SRAMs
   * - `ci-1 <ci-1.rst>`_, xcm_top
     - 2026-12-22
     - b30df9f
     - placement
     - 0.555
     - 0
     - n/a
     - n/a
     - n/a
     - 354,474 cells, partitions apart
   * - `route-1 <route-1.rst>`_, xcm_part
     - 2026-12-23
     - 4317039 on the RTL of d93b178
     - detailed route, GDS
     - 0.185
     - 0
     - 0.107
     - 15,547 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 963,490 in 49,487 cells, 69.2%
   * - `route-1 <route-1.rst>`_, xcm_top
     - 2026-12-23
     - 4317039 on the RTL of d93b178
     - detailed route, GDS
     - 0.006
     - 0
     - 0.051
     - 7,195 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 443,958 in 26,091 cells, partitions apart
   * - `final-1 <final-1.rst>`_, xcm_part
     - 2026-12-23
     - f82ceab on the RTL of 84300da
     - detailed route, GDS, whole sign-off run
     - 0.007
     - 0
     - 0.101
     - none
     - 0
     - 964,152 in 48,864 cells, 69.0%
   * - `final-1 <final-1.rst>`_, xcm_top
     - 2026-12-23
     - f82ceab on the RTL of 84300da
     - routed ECO, GDS, whole sign-off run
     - -0.107
     - -0.618
     - 0.052
     - none in the route stage; 22 gcell edges over by 22 tracks in the ECO, all with free tracks
     - 0
     - 452,303 in 27,010 cells, partitions apart
   * - `final-2 <final-2.rst>`_, xcm_part
     - 2026-12-23
     - 4ee8b18 on the RTL of 84300da (the partition's files as in final-1, rebuilt bit for bit)
     - whole sign-off run
     - 0.007
     - 0
     - 0.101
     - none
     - 0
     - 964,152 in 48,864 cells, 69.0%
   * - `final-2 <final-2.rst>`_, xcm_top
     - 2026-12-23
     - 4ee8b18 on the RTL of 84300da
     - routed ECO with the scan tails, GDS, whole sign-off run started
     - -0.406
     - -7.027
     - 0.050
     - none in the route stage; the ECO's incremental route left 158 gcell edges over by 165 tracks, all with free tracks
     - 0
     - 454,103 in 27,126 cells, partitions apart
   * - `timing-1 <timing-1.rst>`_, xcm_top
     - 2026-12-24
     - a112ce7, final-2's routed layout timed again
     - final reports only, with the partition's views written again
     - 0.000
     - 0
     - 0.092
     - n/a
     - n/a
     - n/a
   * - `place-2 <place-2.rst>`_, xcm_top
     - 2026-12-24
     - 857ab95 on the RTL of 84300da (the partition's files as in final-2, byte for byte)
     - routed ECO (repair only), GDS, sign-off's routed checks
     - -0.000
     - 0
     - 0.064
     - 2 gcell edges over by 3 tracks in the route stage
     - 0
     - 454,888 in 26,573 cells, partitions apart
   * - `final-3 <final-3.rst>`_, xcm_part
     - 2026-12-24
     - 7a9ca12, with the changes after the freeze (the partition's files unchanged since 389ffdb)
     - routed, views, GDS; whole sign-off run stopped before its end
     - 0.185
     - 0
     - 0.111
     - none
     - 0
     - 982,788 in 50,781 cells, 69.5%
   * - `final-3 <final-3.rst>`_, xcm_top
     - 2026-12-24
     - 7a9ca12, with the changes after the freeze
     - routed ECO (repair only), GDS, sign-off's checks but drc and lvs
     - -0.000
     - 0
     - 0.139
     - none in the route stage
     - 0
     - 564,509 in 35,502 cells, partitions apart
   * - `signoff-1 <signoff-1.rst>`_, xcm_part
     - 2026-12-24
     - 5b2b6d5, clean checkout, layouts equal to final-3's
     - routed, views, GDS, BIST power run; whole sign-off run stopped after 3 h 53 min
     - 0.185
     - 0
     - 0.111
     - none
     - 0
     - 982,788 in 50,781 cells, 69.5%
   * - `signoff-1 <signoff-1.rst>`_, xcm_top
     - 2026-12-24
     - 5b2b6d5, clean checkout, layouts equal to final-3's
     - routed ECO, GDS, layout, gate-level, equivalence and flat timing checks; no whole run
     - -0.000
     - 0
     - 0.139
     - none in the route stage
     - 0
     - 564,509 in 35,502 cells, partitions apart
   * - `handoff-2 <handoff-2.rst>`_, both levels
     - 2026-12-24
     - 8b47384 with the hand-off summary of a7f4945, on signoff-1's layouts
     - hand-off views, check and tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-2 <signoff-2.rst>`_, xcm_part
     - 2026-12-24
     - 51ba8a6, clean checkout, layouts equal to final-3's, GDS merged without repeated cells
     - whole sign-off run: 29 checks pass, record fails on final-2's figures; renewed by a ``--record`` run (SIGNOFF PASS)
     - 0.185
     - 0
     - 0.111
     - none
     - 0
     - 982,788 in 50,781 cells, 69.5%
   * - `signoff-2 <signoff-2.rst>`_, xcm_top
     - 2026-12-24
     - 51ba8a6, clean checkout, layouts equal to final-3's, GDS merged without repeated cells
     - whole sign-off run: 29 checks pass, levels and record fail; figures renewed by a ``--record`` run of the checks that give them
     - -0.000
     - 0
     - 0.139
     - none in the route stage
     - 0
     - 564,509 in 35,502 cells, partitions apart
   * - `signoff-3 <signoff-3.rst>`_, xcm_part
     - 2026-12-24
     - 0d53c43 (v1.0), clean checkout, layouts equal to final-3's
     - make release: whole sign-off run SIGNOFF PASS (30 checks), release run SIGNOFF PASS
     - 0.185 (sign-off +0.308)
     - 0
     - 0.111
     - none
     - 0
     - 982,788 in 50,781 cells, 69.5%
   * - `signoff-3 <signoff-3.rst>`_, xcm_top
     - 2026-12-24
     - 0d53c43 (v1.0), clean checkout, layouts equal to final-3's
     - make release: whole sign-off run SIGNOFF PASS (31 checks), release run SIGNOFF PASS
     - -0.000 (sign-off 0.000 at the lockup latches)
     - 0
     - 0.139 (sign-off +0.060)
     - none in the route stage
     - 0
     - 564,509 in 35,502 cells, partitions apart
   * - `gds-1 <gds-1.rst>`_, both levels
     - 2026-12-24
     - 0b15b53, GDS stage and merge only, on signoff-3's routed databases
     - GDS with one top cell, two builds byte for byte the same
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `place-3 <place-3.rst>`_, xcm_part
     - 2026-12-24
     - c20c180 on the RTL of 0d53c43 (v1.0)
     - routed, views, GDS, sign-off's placement, electrical and slack checks
     - 0.208 (sign-off +0.365)
     - 0
     - 0.112 (sign-off +0.111)
     - 2 gcells flagged in the route stage, 23 and 25 of 28 tracks used
     - 0
     - 980,805 in 50,928 cells, 69.3%
   * - `views-1 <views-1.rst>`_, xcm_top
     - 2026-12-24
     - e6ab797, top rebuilt on the corner-true partition views
     - routed ECO, GDS, sign-off's slack, electrical and corners checks, flat timing
     - 0.161 (sign-off +0.196)
     - 0
     - 0.113 (sign-off +0.002)
     - none in the route stage
     - 0
     - n/a
   * - `edge-1 <edge-1.rst>`_, xcm_top
     - 2026-12-24
     - 22c3395, top with its supply taps on the die edge, on release 1.0's partition
     - routed ECO, GDS, sign-off's power, ir, grid, routing, antenna, macros, slack, drc and lvs checks
     - -0.000 (sign-off 0.000)
     - 0
     - sign-off +0.064
     - none in the route stage
     - 0
     - n/a
   * - `signoff-4 <signoff-4.rst>`_, xcm_part
     - 2026-12-25
     - d2ec18d (v1.1), make release from a clean checkout
     - whole and release sign-off runs, hand-off
     - 0.208 (sign-off +0.365)
     - 0
     - 0.112 (sign-off +0.111)
     - 2 gcells flagged in the route stage, as in place-3
     - 0
     - 980,805 in 50,928 cells, 69.3%
   * - `signoff-4 <signoff-4.rst>`_, xcm_top
     - 2026-12-25
     - d2ec18d (v1.1), make release from a clean checkout
     - whole and release sign-off runs, hand-off
     - -0.000 (sign-off 0.000, borrowed)
     - 0
     - 0.146 (sign-off +0.107)
     - none in the route stage
     - 0
     - 552,860 in 34,917 cells, partitions apart
   * - `crossing-1 <crossing-1.rst>`_, xcm_top
     - 2026-12-25
     - dd6b2c6 and a64c3f1
     - simulation: sign-off's bench before and after the core reset change
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `ports-1 <ports-1.rst>`_, xcm_top
     - 2026-12-25
     - 0c590d3 to fe90ea8, five builds
     - routed, flat timing, sign-off slack and electrical
     - -0.000 (sign-off 0.000)
     - 0
     - 0.131 (sign-off +0.130)
     - 1 gcell edge over by one track at the last global route
     - 0
     - 555,078 in 34,910 cells, partitions apart
   * - `signoff-5 <signoff-5.rst>`_, xcm_part
     - 2026-12-25
     - 0755631 (v1.2), make release from a clean checkout
     - whole and release sign-off runs, hand-off
     - 0.208 (sign-off +0.365)
     - 0
     - 0.112 (sign-off +0.111)
     - 2 gcells flagged in the route stage, as in place-3
     - 0
     - 980,805 in 50,928 cells, 69.3%
   * - `signoff-5 <signoff-5.rst>`_, xcm_top
     - 2026-12-25
     - 0755631 (v1.2), make release from a clean checkout
     - whole and release sign-off runs, hand-off
     - -0.000 (sign-off 0.000, borrowed)
     - 0
     - 0.131 (sign-off +0.130)
     - 1 gcell edge over by one track at the last global route
     - 0
     - 555,078 in 34,910 cells, partitions apart
