edge-1: supply taps on the die edge
===================================

What was run
------------

The top's layout of commit 22c3395 on release 1.0's partition, from the
floorplan through routing, the routed ECO and the GDS, with the layout
steps' fixed thread counts: ``make gds-xcm_top`` in a build folder of its
own, holding copies of the release build of run signoff-3. The grid library
and the top's setup are also in the partition floorplan's stamp, so make
was told (``-o``) to take the partition's views, chains and GDS as they
were; the partition's own grid code did not change. The top's synthesized
netlist was taken from that build in the same way. Placement and the clock
tree came out equal to signoff-3's.

On that layout, with ``build/`` linked to the build folder:

- ``signoff run signoff/xcm_top.toml -D build=build --only power,ir --out
  build/signoff/xcm_top``, and the same with ``-D power_run=test=bist
  --out build/signoff_bist/xcm_top``;
- ``python3 scripts/ir_margin.py --limits signoff/xcm_top.limits.toml
  build/signoff/xcm_top build/signoff_bist/xcm_top``;
- ``make tap-currents-xcm_top`` (commit e587213);
- ``signoff run signoff/xcm_top.toml -D build=build --only
  grid,routing,antenna,macros --out build/checks/xcm_top_routed`` and
  ``--only slack --out build/checks/xcm_top_slack``;
- the layout check and its test on both placed levels (commit 6d99aa5);
- the kit's DRC deck, tables ``topmetal2``, ``topvia2`` and ``offgrid``,
  on the top's own GDS (``run_drc.py --table=topmetal2 --table=topvia2
  --table=offgrid --no_density``).

Cause
-----

The grid drew the ``VSS`` bar 6 um inside the north and south die edges
and the ``VDD`` bar 22 um inside, and put each rail's taps on its own bar.
Every ``VDD`` tap therefore lay behind the ``VSS`` bar on TopMetal2, the
only layer on which the chip may bring the supply in, and no tap of either
rail touched the die edge. The layout check counted the taps but not where
they stood.

Fix
---

Each tap is now a 10 x 16 um TopMetal2 pin on the die edge, at the end of a
10 um tab from its rail's bar to the edge. The ``VSS`` bars break in a
22 um gap at each ``VDD`` tab, which keeps 6 um from the bar on both sides.
The taps stand in pairs 40 um apart about the points at (i + 0.5) / 5 of
the width, ``VDD`` to the west: with ``VDD`` to the east, the last north
gap would have cut the one stub of the ``VSS`` piece beside the keep-out
and left it floating. The floorplan now stops on a bar piece without a via
to the grid and on a ``VSS`` tab in a gap. The power sources of the top's
sign-off configuration follow the pins' centres.

The layout check fails a tap pin that does not touch the die edge, or that
a shape of another net on its layer cuts off from the edge. On the placed
top of release 1.0 it fails all 20 taps on the first count and the 10
``VDD`` taps on the second; its test breaks a synthetic top and a copy of
the placed one. A new check of the drop analysis gives each tap's largest
current at 1.25 times the heavier power and fails a tap whose pin is
narrower than that current needs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - edge-1
   * - Tap pins on the die edge, reached on TopMetal2 without crossing the
       other rail
     - none of 20 (``VDD``: 0 of 10 behind the ``VSS`` bar)
     - 20 of 20
   * - Top power, workload and BIST
     - 180.85 and 175.91 mW
     - 180.66 and 175.90 mW
   * - Top drop, workload and BIST
     - 0.379% (4.54 mV) and 0.374%
     - 0.410% (4.92 mV) and 0.405%
   * - Top drop at 1.25 times the heavier power, limit 1.0%
     - 0.481% (BIST distribution)
     - 0.520% (BIST distribution)
   * - Largest current in a TopMetal2 segment at a tap, at 1.25 times the
       heavier power
     - 18.33 mA, about half a tap's current, since each tap fed its bar
       both ways
     - 33.65 mA, the whole tap's current, in its tab (2.10 um of the 10 um)
   * - Supply shapes and pins on the 5 nm grid
     - 57,283
     - 57,308
   * - Router violations; flow's hold after the routed ECO
     - 0; +0.139 ns
     - 0; +0.149 ns
   * - Sign-off's slack, 96 items: setup, hold
     - 0.000 ns (lockup latches), +0.060 ns
     - 0.000 ns (lockup latches), +0.064 ns
   * - Signal wire length
     - 3,931,915 um
     - 3,913,308 um

The drop rose by 0.4 mV at the workload because the current now also
crosses each tab between its pin and the bar. Routing came out different
from signoff-3's on the same placement and tree, although no signal runs
on TopMetal2.

Report lines
------------

From the workload and BIST runs, the drop margin, the tap currents, the
routed checks, the layout check and the DRC tables, in that order::

    PASS  power        5 of 5 items passed, 168 s
            note: each xcm_part counts with the 37.34 mW of its own run
    PASS  ir           2 of 2 items passed, 270 s
    figures: power_mw=180.66
    PASS  ir           2 of 2 items passed, 228 s
    figures: power_mw=175.9
    largest drop at 1.25 times the heavier power (180.66 mW): 0.520%, from build/signoff_bist/xcm_top's distribution, limit 1.0%
    VDD  TopMetal2   3077.010     8.000   33.65      2.10   10.00  build/signoff_bist/xcm_top
    tap currents pass
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  routing      6 of 6 items passed, 160 s
    PASS  macros       7 of 7 items passed, 162 s
    PASS  slack        96 of 96 items passed, 141 s
    figures: period_ns=8 setup_slack_ns=0 hold_slack_ns=0.06351
    ok   xcm_top: VDD: 10 of 10 tap pins touch the die edge
    ok   xcm_top: VDD: 10 of 10 tap pins clear of other nets out to the die edge
    KLayout DRC run for tables 'topmetal2 topvia2 offgrid' completed in 230.04 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

What failed or went unchecked
-----------------------------

- Sign-off's drc and lvs did not run on this layout. Only the kit deck's
  TopMetal2, TopVia2 and off-grid rules were run, on the top's own GDS
  with the memories and the partition left empty; density was not
  checked, and the tabs change TopMetal2 only along the edges.
- The partition was not rebuilt. A build from this commit reruns it from
  its floorplan, because the grid library and the top's setup are in that
  stamp.
- The hand-off views were not rebuilt, so the abstract and
  ``xcm_top_floorplan.txt`` with the new pins were not seen.
- A first BIST run with ``-D build=`` naming the build folder itself
  counted the partitions only from their timing views (26.5 mW for the
  whole top); the figures above come from the run through the ``build/``
  link, which took each partition's own run as in signoff-3.
- The top's recorded hold slack (0.059974 ns) differs by 6% from this
  layout's, more than sign-off's record check allows, so the next whole run
  needs the record renewed. Its wire length moved by 0.5%.
