place-1: first placement of both levels
=======================================

What was run
------------

The layout flow in ``flow/`` on the netlists of synth-1 as rebuilt on
2026-12-22 (35,373 partition cells, 15,716 top cells), with the
functional constraints of each level: floorplan, scan flops swapped in,
power grid, a first global placement, scan chains stitched by location,
timing-driven global placement, electrical repair, setup repair and legal
placement, with the slow and fast corners loaded and ideal clocks. The
partition's LEF and its three timing views were then written from the
placed partition, and the top was placed with the four partitions as
blocks. Four threads throughout.

Outline
-------

The partition's area comes from the scan-inserted netlist (816,308 um2 of
cells), grown by 5.6% for the buffers and resized cells that placement
added on the first placed run, at 62% over the core less the seven SRAMs
(561,701 um2): a core of 1,952,058 um2. Its width is the
narrowest, in steps of 2.4 um, at which four partitions with 20 um
channels and 20 um side margins, under a top band of at least 290 um with
40 um supply margins at the north and south edges, reach the aspect of
1.25. The height is the core area over the core width, rounded up to
whole rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition
     - 832.80 x 2,362.50 um (core 830.88 x 2,351.16 um)
   * - Compare channels
     - 172.9 um each
   * - Die
     - 3,431.52 x 2,745.12 um, aspect 1.2500
   * - Channels between partitions
     - 20.0 um
   * - Side margins
     - 20.16 um
   * - Band
     - 291.06 um of rows, 342.6 um from the partitions to the north edge
   * - Supply margins
     - 40 um at the south and north edges

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Run time
   * - ``xcm_part``
     - 41,339
     - 860,018
     - 61.8%
     - +0.534
     - 0
     - 46 s
   * - ``xcm_top``
     - 17,670
     - 351,551
     - band only
     - +0.589
     - 0
     - 16 s

The floorplans took 1 s each and the partition's three views 10 s. Slack is
at the slow corner, with the constraints' 5% derate and uncertainty and
ideal clocks.

The partition's worst paths are the reads of the handle-state SRAM into
its read register (6.6 ns access, +0.53 ns). At the top, the worst runs
from a partition's ``rsp_port`` through the response crossbar's
arbitration back into its ``rsp_ready`` (+0.59 ns); then come the
synchronized core reset into the partitions (+0.74 ns) and paths from one
partition's outputs through the top's logic into another partition's
inputs (+0.80 ns).

Each memory's read register lies in a 20 um strip along its pins, which
other cells may share. Each port's queue lies under its pins, the merge
at the band's east end and the ring, TAP and BIST sequencer at its west
end, in regions that other cells keep out of.

The partition has six chains of 1,341 flops. The top has 24 chains of
1,478 or 1,479 flops, each a share of the top's 3,292 flops followed by
one partition segment, with 27 lockup latches: one at each partition
boundary and three where chains change between ``tck``, ``ring_clk`` and
``clk``.

What failed or went unchecked
-----------------------------

The early sign-off of the partition's placed DEF passed; that of the top
could not run, since ``design.json`` does not exist yet. Nothing was
routed, so hold, overflow and DRC are not known. A trial clock tree on
the partition read -2.06 ns of setup slack after repair: the tree is 2.4
to 3.2 ns deep, and the output ports' budgets do not allow for it yet.
