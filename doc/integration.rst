Barathea-XCM integration
========================

Barathea-XCM is delivered to the chip as one hard block, ``xcm_top``, built
in IHP SG13G2 for a 125 MHz core clock. It holds four copies of the hardened
partition ``xcm_part`` with 28 single-port SRAMs between them, and a band of
top-level logic along its north edge. This document gives what the chip
needs to place, supply, time and test the block. Behaviour at the ports is
defined in the Barathea-XCM interface, and the architecture in the
Barathea-XCM plan.

This document describes release 1.2 (commit 0755631). Figures marked
signoff-5 come from its ``make release``, run from a clean checkout of that
commit (run record signoff-5); figures marked with earlier runs are of
earlier releases or of the steps between, and say so where they differ.
Figures marked signoff-1 come from ``make signoff`` run from a clean
checkout of commit 5b2b6d5, whose layouts equal those of run final-3 byte for
byte (run record signoff-1). Figures marked signoff-3 come from ``make
release`` run from a clean checkout of commit 0d53c43, whose layouts are the
same again and whose GDS holds each memory and the partition exactly as
their own files (run record signoff-3). Figures marked handoff-2 come from ``make
handoff`` and ``make handoff-check`` on those layouts (run record
handoff-2). Outline, pins and supply taps were read from the final DEF and
LEF by ``make handoff``, which writes them to ``xcm_top_floorplan.txt``.

Hand-off files
--------------

``make handoff`` builds each level from its final database into
``build/handoff/xcm_top`` and ``build/handoff/xcm_part``. The partition's
files are needed only where the chip flattens the block or checks it from
inside.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``xcm_top.gds``
     - Layout with the cells', SRAMs' and partitions' own layouts, under the
       one top cell ``xcm_top``
   * - ``xcm_top.lef``
     - Abstract, every layer blocked over the outline but the keep-out, where
       only the block's own TopMetal2 shapes are blocked (Process monitor)
   * - ``xcm_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each from
       its corner's extraction, with the scan and test ports' arcs (Timing
       views)
   * - ``xcm_top.v``
     - Final netlist, as the router wrote it (no fill cells, no antenna
       diodes)
   * - ``xcm_top_pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell and partition, antenna
       diodes included, for the chip's LVS
   * - ``xcm_top_max.spef``, ``xcm_top_min.spef``
     - Parasitics of the maximum-RC and minimum-RC extraction
   * - ``xcm_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - Constraints of each mode, with plain values and resolved object names
   * - ``xcm_top_scan.txt``, ``xcm_top_scan.def``
     - Scan chains in shift order, as a table and as DEF ``SCANCHAINS``
   * - ``xcm_top_floorplan.txt``
     - Outline, partitions, keep-out, pins by side and layer, supply taps
   * - ``bist/summary.txt``
     - Gate-level BIST run on the final netlists, with a verdict per macro,
       clean and with a read data bit held stuck in macros 2 and 19
   * - ``MANIFEST.txt``
     - Every file of both levels with its size and SHA-256

The slow corner goes with the maximum-RC extraction and the fast corner with
the minimum-RC one. Both come from the router's extraction with the flow's
rules, in which every coupling, ground and resistance entry is scaled by the
ratio of the kit's maximum (or minimum) rule file to the kit's nominal one.
On average that is 1.07 and 0.93 on coupling, 1.15 and 0.86 on ground
capacitance and 1.19 and 0.81 on wire resistance. The kit's corner files
cannot be used as they stand, because their nominal set gives 2.9 times the
capacitance of the flow's rules on the partition. The timing views are
written from the same extractions.

``make handoff-check`` reads every written SDC and the project's own
constraints afresh on the hand-off netlist and extractions, with both
corners loaded, and requires the same worst slack at every endpoint. It
first shows that an SDC with the hold uncertainty of ``clk`` raised to
0.15 ns fails. It also reads each written SDC in sessions of one corner,
and measures its slacks there against the project's constraints.

Timing views
------------

Both levels have Liberty views at three corners, ``xcm_top_slow.lib``,
``_typ.lib`` and ``_fast.lib`` for the block and the same for the
partition. Each view is written from the routed database in a session that
holds its corner alone, without input drivers and without derates. Each
corner takes the cells and the wires of that corner.

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - Wires
   * - slow
     - 1.08 V, 125 C
     - Maximum-RC extraction (``_max.spef``)
   * - typ
     - 1.20 V, 25 C
     - The flow's nominal extraction
   * - fast
     - 1.32 V, -40 C
     - Minimum-RC extraction (``_min.spef``)

The slow and fast views are written from the same extractions that the
hand-off delivers, so timing through the views and flat timing on the SPEF
see the same wires. The top was built on the partition's views of release
1.1 (run record views-1).

The views are written with ``test_mode`` and ``scan_en`` free, so the scan
and test ports carry arcs at every corner.

.. list-table::
   :header-rows: 1

   * - Port
     - ``xcm_top``
     - ``xcm_part``
   * - ``scan_in``
     - Setup and hold to ``clk``
     - Setup and hold to ``clk``
   * - ``scan_out``
     - From ``clk``, and from ``test_mode``, which gates them
     - From ``clk``
   * - ``scan_en``
     - Setup and hold to ``clk``, ``ring_clk`` and ``tck``
     - Setup and hold to ``clk``
   * - ``test_mode``
     - Setup and hold to ``clk`` and ``ring_clk``
     - None, because the partition does not use it

A view cannot tie an arc to one value of the test controls, so every arc
is the worse of both. The recovery arcs of ``rst_n`` and ``ring_rst_n``
include the direct path that ``test_mode`` opens past the synchronizers.
At the slow corner and the smallest transitions ``rst_n`` needs 4.63 ns
before ``clk`` (-2.09 ns through the synchronizers alone) and
``ring_rst_n`` 1.07 ns before ``ring_clk`` (0.29 ns). In functional mode
both are released through synchronizers, so the chip may time their
release as asynchronous (see Resets). The other functional arcs are within
8 ps of views written with the test controls held low, apart from the
partition's ``pop_valid`` hold (36 ps) and ``root_due`` output (21 ps)
arcs.

The setup, hold and recovery arcs of an input include the block's own
clock tree and input logic. A derate set at the chip applies to the delay
arcs of a view but not to these check arcs. With 5% derates, flat timing
reads the partition's inputs 49 to 307 ps worse (release 1.2) than the top reads them
through the partition's views, and its outputs within 20 ps. A bound set
with ``-ignore_clock_latency`` cannot remove the block's clock latency
from an input's arc either. Into the partition's ``scan_in`` pins from the
``tck`` lockup latches, flat timing reads up to 2.0 ns less slack at the
slow corner, with 1.3 ns left. In capture mode, where ``test_mode`` takes
``rst_n`` past the synchronizer, the bound on ``rst_n`` reads up to 2.15 ns
less flat, with 1.05 ns left (release 1.2, run record signoff-5).

Placement and keep-out
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 3,441.12 x 2,752.68 um, origin at the lower left corner
   * - Partitions
     - ``u_part0`` to ``u_part3`` from west to east, lower left corners at
       x = 20.16, 875.36, 1,730.56 and 2,585.76 um, y = 40 um, unrotated,
       each 835.20 x 2,362.50 um
   * - Top-level band
     - North of the partitions, 299 um of rows (Barathea-XCM plan,
       Floorplan)
   * - Keep-out
     - (3,191.12, 2,502.68) to (3,441.12, 2,752.68) um at the north-east
       corner, blocked for placement and for Metal1 to TopMetal1, left for
       the chip's process monitor
   * - Abstract
     - Metal1 to TopMetal2 obstructed over the outline, except over the
       keep-out, where only the TopMetal2 supply bars are obstructed

Only TopMetal2 crosses the keep-out, and only the block's own supply bars
use it there.

Process monitor
---------------

The chip places its process monitor inside the block's outline, in the
keep-out at the north-east corner. Coordinates are in the block's frame,
with the origin at its lower left corner. With the block placed unrotated at
(x, y) on the chip, the keep-out lies at (x + 3,191.12, y + 2,502.68).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Keep-out
     - (3,191.12, 2,502.68) to (3,441.12, 2,752.68) um, 250 x 250 um
   * - Open in the abstract
     - Metal1 to TopMetal1 and their vias over the whole keep-out, and
       TopMetal2 outside the two supply bars
   * - Obstructed in the abstract
     - TopMetal2 under the ``VDD`` bar (y = 2,720.68 to 2,730.68 um) and
       the ``VSS`` bar (y = 2,736.68 to 2,746.68 um), each from x = 3,191.12
       to 3,439.12 um
   * - Block's pins along the keep-out
     - None. The last north pin is at x = 3,182.40 um and the last east pin
       at y = 2,499.42 um

The bars are given as the layout of release 1.0 draws them. The abstract of
every release takes them from its own final layout, so the delivered LEF is
the reference for their position.

The block's floorplan puts a placement blockage and routing obstructions on
Metal1 to TopMetal1 over the keep-out, so the block has no cell, wire, via
or pin there below TopMetal2. Only the NWell and pSD of the cells at the
east end of the band reach 0.16 um into it along its west edge, because the
cells' implants extend past their outlines. These show in the GDS, not in
the DEF or the abstract. The two TopMetal2 bars run across the keep-out from
its west edge to 2 um short of the die's east edge. The chip may use
TopMetal2 in the keep-out only where the abstract leaves it open, at the
kit's spacing from the bars. The bars are part of the block's supply grid
and are not pins there, so the monitor must not connect to them.

The monitor's supply and signals come from the chip across the die edge on
the north and east sides of the keep-out, on Metal1 to TopMetal1, and pass
under the TopMetal2 bars. The block has no pins there and supplies nothing
to the monitor. Its logic borders the keep-out on the west and south, where
the abstract obstructs every layer, so nothing reaches the monitor from
those sides.

The block's own shapes stop at the keep-out's west and south edges but come
close to them, as the following distances from the final layout of release
1.0 show.

.. list-table::
   :header-rows: 1

   * - Layer
     - Closest shape of the block
     - Distance from the keep-out (um)
   * - NWell, pSD
     - Fillers and buffers at the east end of the band, west edge
     - 0.16 inside it
   * - Cells
     - Filler in the last row of the band, west edge
     - 0.08
   * - Metal1
     - ``VDD`` rail of the rows, west edge
     - 0.22
   * - Metal2, Metal3
     - Signal wires, west edge
     - 0.455, 0.415
   * - Metal4, Metal5
     - Signal wires, west edge
     - 1.265, 2.465
   * - TopMetal1
     - End of a ``VDD`` strap, south edge
     - 2.56

Every shape of the monitor and of its wiring must therefore keep the kit's
spacing for its layer and width from the keep-out's west and south edges. A
halo of 2 um round the monitor inside the keep-out covers Metal1 to Metal5
(0.60 um at most), TopMetal1 (1.64 um) and an NWell of the monitor on
another net, which must keep 1.80 um from the block's NWell.

The abstract's outline is the whole die, so it still covers the keep-out.
The monitor is therefore placed as a fixed instance that overlaps the block,
before the chip's placement, and the chip's placement check must accept
that overlap. The chip's placer puts nothing in the keep-out by itself, so
every cell that the chip adds there, such as buffers of the monitor's
signals, is placed by hand and fixed in the same way. The block's GDS holds no metal in the keep-out below
TopMetal2, so the metal density of the windows over it is set by the
monitor and the chip's fill.

``make handoff`` opens the keep-out in the abstract from the final DEF and
then checks the delivered LEF against that layout. The check fails when an
obstruction or pin shape below TopMetal2 lies in the keep-out, when a
TopMetal2 shape of the layout over it is not obstructed or more than the
layout's shapes is obstructed there, and when the abstract differs from the
one that the router wrote anywhere else. It also fails when the layout is
not empty below TopMetal2 in the keep-out.

Pins
----

Signal pins lie on the die edge, 0.4 um wide and 1 um deep. Spans are
centres along the edge, in um.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Ports, in order
     - Span
   * - North
     - Metal4
     - ``port0_*``, ``port1_*``, ``clk``, ``rst_n``, ``port2_*``,
       ``port3_*``; each port as ``req_valid``, ``req_ready``,
       ``req_data[63:0]``, ``rsp_valid``, ``rsp_ready``, ``rsp_data[31:0]``
     - x = 13.92 to 3,182.40
   * - East
     - Metal3
     - ``exp_data[31:0]``, ``exp_ready``, ``exp_valid``, ``tick``, from south
       to north
     - y = 2,416.26 to 2,499.42
   * - West
     - Metal3
     - ``scan_out[23:0]``, ``scan_in[23:0]``, ``scan_en``, ``test_mode``,
       ``tdo``, ``tdi``, ``tms``, ``trst_n``, ``tck``, ``ring_out_*``,
       ``ring_in_*``, ``ring_rst_n``, ``ring_clk``, from south to north
     - y = 2,416.68 to 2,707.74
   * - South
     - none
     - none
     -

``clk`` is at x = 1,594.08 um and ``rst_n`` at 1,602.24 um on the north
edge, between port 1 and port 2. Every output that switches is driven by
its own port buffer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 8 ns (125 MHz)
     - Core clock of the port links, expiry link, ``tick``, register file
       and scan
   * - ``ring_clk``
     - 20 ns (50 MHz)
     - Asynchronous to ``clk`` and ``tck``
   * - ``tck``
     - 50 ns (20 MHz)
     - Asynchronous to ``clk`` and ``ring_clk``

In shift mode all three clocks come from one 40 ns tester source and are
timed together. Every crossing passes a two-stage synchronizer or holds its
data still while a synchronized level qualifies it (Barathea-XCM plan,
Crossings). The constraints bound each crossing to one ``clk`` period
without clock latency and leave its hold check out, so the chip needs no
relation between the three clocks.

Each level builds its own clock tree with a skew bound of 0.2 ns. At the
slow corner the top's registers see ``clk`` at a mean of 3.117 ns after the
pin, and the partitions' registers at 2.872 to 2.978 ns (signoff-1, flat
timing). The timing views carry that insertion delay, so the
chip balances the block's ``clk`` pin against its own registers by the
views' clock latency, not by the pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Release
   * - ``rst_n``
     - ``clk``
     - 80 ns (10 ``clk`` cycles)
     - Through a two-stage synchronizer, then two more stages beside each
       partition
   * - ``ring_rst_n``
     - ``ring_clk``
     - 80 ns (4 ``ring_clk`` cycles)
     - Through a two-stage synchronizer
   * - ``trst_n``
     - ``tck``
     - 100 ns (2 ``tck`` cycles)
     - Directly; recovery and removal timed against ``tck``

The three resets may be asserted and released in any order, and each may be
applied alone (Barathea-XCM interface, Clocks and resets). All are asserted
asynchronously. With ``test_mode`` high the synchronizers are bypassed and
the pins act directly.

After ``rst_n`` is released the partitions clear their memories, and
``port<p>_req_ready`` rises within 530 ``clk`` cycles. On the final netlists
it rose at edge 516 on all four ports (signoff-1, gate-level reset check).
``ring_in_ready`` rises at the third ``ring_clk`` edge after ``ring_rst_n``
is released, and the TAP acts on the first ``tck`` edge after ``trst_n``
rises.

Supply
------

The block has one supply, ``VDD`` at 1.2 V, with ground ``VSS``. Both
enter on TopMetal2 at five taps per rail on each of the north and south
edges. Along each of these edges the block draws a 10 um TopMetal2 bar per
rail, ``VSS`` 6 um and ``VDD`` 22 um inside the edge. Every tap is a pin on
the die edge, at the outer end of a 10 um tab that runs from its rail's bar
out to the edge. The ``VDD`` tabs pass through 22 um gaps in the ``VSS``
bar, so the chip reaches every tap on TopMetal2 from outside the outline
without crossing the other rail.

.. list-table::
   :header-rows: 1

   * - Net
     - Tap centres, x (um)
     - Tap centres, y (um)
     - Pin size
   * - ``VDD``
     - 324.11, 1,012.335, 1,700.56, 2,388.785, 3,077.01
     - 8.00 (south), 2,744.68 (north)
     - 10 x 16 um
   * - ``VSS``
     - 364.11, 1,052.335, 1,740.56, 2,428.785, 3,117.01
     - 8.00 (south), 2,744.68 (north)
     - 10 x 16 um

The taps stand in pairs 40 um apart, ``VDD`` to the west, about the points
at (i + 0.5) / 5 of the width, each taken to the 5 nm manufacturing grid.
A pin reaches 16 um in from the edge, to the far side of the ``VSS`` bar.
Every tap must be connected, because the drop figures below assume all ten
taps of each rail. Inside the block TopMetal2 straps run north to south over
each partition's TopMetal1 supply stripes (Barathea-XCM plan, Power), and
TopMetal1 stubs join the straps and the band's stripes to the bars. Each
piece of a broken ``VSS`` bar has stubs of its own.

Figures marked signoff-5 come from release 1.2's ``make release`` (run
record signoff-5), with sign-off's power and drop checks for the sustained
workload and for memory BIST. Each tap's current below is the largest one
in the drop analysis in a TopMetal2 segment on its pin, scaled to 1.25
times the heavier power (178.64 mW, the workload), from whichever of the
two runs gives more (``make tap-currents-xcm_top``).

.. list-table::
   :header-rows: 1

   * - Tap pair, x of ``VDD`` (um)
     - ``VDD`` south (mA)
     - ``VSS`` south (mA)
     - ``VDD`` north (mA)
     - ``VSS`` north (mA)
     - Width needed (um)
   * - 324.11
     - 31.62
     - 22.11
     - 8.40
     - 5.69
     - 1.98
   * - 1,012.335
     - 26.48
     - 22.93
     - 8.57
     - 5.47
     - 1.65
   * - 1,700.56
     - 25.71
     - 16.56
     - 8.78
     - 5.07
     - 1.61
   * - 2,388.785
     - 29.51
     - 18.15
     - 8.81
     - 5.01
     - 1.84
   * - 3,077.01
     - 33.29
     - 25.04
     - 6.20
     - 2.33
     - 2.08

The width needed is the pair's largest current over TopMetal2's average
current density of 16 mA per um, from the technology LEF
(``DCCURRENTDENSITY``). The largest tap current, 33.29 mA, so needs 2.08 um.
The tabs are drawn 10 um wide, as wide as the bars, and carry 160 mA. That
is 4.8 times the largest tap current, and more than the 146.6 mA that all
five south ``VDD`` taps draw together. A ``VDD`` tab keeps 6 um from the
``VSS`` bar on each side of its gap, which is three times the kit's least
TopMetal2 space of 2 um and above its recommended 5 um beside lines wider
than 5 um (TM2.b and TM2.bR). The south taps carry about four fifths of
each rail's current, because the partitions take their supply from the
south bars.

.. list-table::
   :header-rows: 1

   * - Rule or figure
     - Value
   * - TopMetal2 width and space, least
     - 2 um and 2 um; 5 um space beside a line wider than 5 um over more
       than 50 um (recommended)
   * - TopMetal2 density
     - 25% to 70% in 200 um windows
   * - TopMetal2 current density, average
     - 16 mA per um of width, so 160 mA on a 10 um tab or bar
   * - TopVia2 cut, space and current
     - 0.9 um, 1.06 um, 10 mA per cut
   * - Block power, sustained workload
     - 178.64 mW, 148.9 mA at 1.2 V, each partition counted at its own
       run's 37.08 mW (signoff-5)
   * - Block power, memory BIST
     - 174.32 mW (signoff-5)
   * - Partition power
     - 37.08 mW at the sustained workload, 42.07 mW at memory BIST
       (signoff-5)
   * - Largest tap current
     - 33.29 mA at 1.25 times 178.64 mW, ``VDD`` south at x = 3,077.01 um
       (signoff-5)
   * - Drop in the block
     - 0.362% at the workload and 0.345% at BIST; 0.453% at 1.25 times the
       heavier power (the workload's distribution scaled to 1.25 times
       178.64 mW), limit 1.0% (signoff-5)
   * - Drop in a partition
     - 0.022% at the workload and 0.020% at BIST; 0.031% at 1.25 times the
       heavier power, limit 0.6% (signoff-5)

The plan's limit of 2% per rail at 1.25 times the larger of workload and
BIST power is shared as 0.6% in the partition and 1.0% in the block
(Barathea-XCM plan, Power), which leaves 0.4% to the chip's own grid. The
block's drop at that power was 0.481% in release 1.0, 0.520% with the taps
on the edge on release 1.0's partition (edge-1), 0.605% in release 1.1,
with the top rebuilt on the new partition, and 0.453% in release 1.2, with
the top rebuilt again. Neither of the last two changes was traced to its
cause.

Port budgets
------------

Budgets are in ns. They count from the mean arrival of the port's clock at
the block's own registers, which the written SDC names as a reference
register, not from the clock pin. Inputs are driven by ``sg13g2_buf_4`` and
outputs load 20 fF. The setup and hold uncertainty is 0.24 and 0.05 ns, with
5% early and late derates on cells and nets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, capture, bist (max, min)
     - shift (max, min)
   * - ``port<p>_req_valid``, ``_req_data``, ``_rsp_ready`` in
     - ``clk``
     - 3.6, 0
     - 20, 0
   * - ``port<p>_req_ready``, ``_rsp_valid``, ``_rsp_data`` out
     - ``clk``
     - 3.2, 0
     - 20, 0
   * - ``exp_ready`` in
     - ``clk``
     - 4.4, 0
     - 20, 0
   * - ``exp_valid``, ``exp_data`` out
     - ``clk``
     - 4.4, 0
     - 20, 0
   * - ``tick`` in
     - ``clk``
     - 4.0, 0
     - 20, 0
   * - ``test_mode``, ``scan_en``, ``scan_in`` in; ``scan_out`` out
     - ``clk``
     - 4.0, 0
     - 20, 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready`` in; ring
       outputs
     - ``ring_clk``
     - 10, 0
     - 20, 0
   * - ``tms``, ``tdi``, ``trst_n`` in
     - ``tck``
     - 25, 0
     - 20, 0
   * - ``tdo`` out, from the falling edge
     - ``tck``
     - 25, 0
     - 20, 0
   * - ``rst_n``, ``ring_rst_n`` in
     - none
     - arrival within 8 ns, no hold check
     - 20, 0 (``clk``, ``ring_clk``)

The recovery of ``trst_n`` at the ``tdo`` flop is checked at the second
falling edge of ``tck``, since that flop loads zero until the controller
leaves Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - 8, 20 and 50 ns
   * - shift
     - 1
     - 1
     - all 40 ns
   * - capture
     - 1
     - 0
     - 8, 20 and 50 ns
   * - bist
     - 0
     - 0
     - 8, 20 and 50 ns

With the hand-off netlist and extractions, ``make handoff-check`` reads the
following worst slacks, equal for the written and the project's
constraints (signoff-5). Setup is 0 ns at the slow corner where the
lockup latches borrow time, and no path misses.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func, capture, bist
     - 0.000
     - 2.250
     - 0.412
     - 0.132
   * - shift
     - 12.412
     - 16.895
     - 0.412
     - 0.132

Scan
----

Every flop of both levels is a scan flop. The block has 24 chains of 1,508
or 1,509 flops, shifted at 25 MHz (40 ns) with ``test_mode`` and
``scan_en`` high. Capture runs at speed with ``scan_en`` low. ``scan_out``
is held low while ``test_mode`` is low.

Each chain starts on top-level flops, with those of ``ring_clk`` and
``tck`` last, passes one of the six segments of a partition (1,352 or 1,353
flops), and ends on a ``clk`` flop beside the west-edge scan pins. A lockup
latch (``sg13g2_dllrq_1``, 52 in all) sits at each clock change and at the
entry and exit of each segment (Barathea-XCM plan, Scan). Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]`` through segment ``n mod 6`` of
``u_part<n div 6>``.

``xcm_top_scan.txt`` lists every chain in shift order from its scan input,
with the partition's flops under their hierarchical names, each flop's scan
input (``SCD``) and output (``Q``), the clock of each element and the
latches, which take no shift stage. ``xcm_top_scan.def`` gives the same
order as DEF ``SCANCHAINS``, with each partition segment as one element of
its length and each latch with ``BITS 0``. ``make handoff`` traces every hop
of both lists through the final netlists, buffers and inverter pairs
included, and reads the DEF back with the router's DEF reader. All 24 chains
shifted on the final netlists at gate level (signoff-1, 1,765 shifts).

Memory BIST
-----------

BIST runs March C- with two backgrounds on all 28 SRAMs at once, and is
started and read through the TAP (Barathea-XCM interface, TAP and Memory
BIST). The instruction register is 4 bits wide.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``, after reset
     - 32 bits, reads 0x15843001
   * - 0x8
     - ``BIST_START``
     - 1 bit; Update-DR with 1 starts a run
   * - 0x9
     - ``BIST_STATUS``
     - 18 bits; bit 17 done, bit 16 running, bits 15:0 cycles of the last run,
       zero unless done
   * - 0xA
     - ``BIST_SELECT``
     - 5 bits; selects macro ``7p + m``
   * - 0xB
     - ``BIST_RESULT``
     - 2 bits; bit 1 tested in the last run, bit 0 failed
   * - others
     - ``BYPASS``
     - 1 bit

A run is started by shifting 1 into ``BIST_START``, then 0 again, since the
start request must be low for two ``clk`` cycles before the next run. The
block first holds every port's request ready low and lets the partitions
drain. ``BIST_STATUS`` is then polled until done is set and running is
clear. A run must end within 20,000 ``clk`` cycles, and took 10,763 on the
final netlists (signoff-1 and handoff-2). Each macro is then read with
``BIST_SELECT`` followed by ``BIST_RESULT``. A pass reads 10 and a fail
11, and bit 1 clear marks a macro that was not tested. BIST destroys the memories' contents, and the
partitions start again as after reset. ``STATUS`` in the register ring shows
the same run in bits 4 to 6. A core reset alone (``rst_n``) clears the
results of a completed run too: the TAP reads not done, with length zero,
from the fourth rising edge of ``tck`` after ``rst_n`` falls, and a capture
before then reads not done or the run's results whole, so the results are
read before the core is reset.

.. list-table::
   :header-rows: 1

   * - Memory ``m``
     - Use
     - Instance in ``u_part<p>``
     - Macro
   * - 0
     - Table, way 0 slot 0
     - ``u_table.g_slot[0].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 1
     - Table, way 0 slot 1
     - ``u_table.g_slot[1].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 2
     - Table, way 1 slot 0
     - ``u_table.g_slot[2].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 3
     - Table, way 1 slot 1
     - ``u_table.g_slot[3].u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 4
     - Handle state
     - ``u_state.g_memory.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
   * - 5
     - Heap level 7
     - ``u_heap.u_memory.u_level7.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
   * - 6
     - Heap level 8
     - ``u_heap.u_memory.u_level8.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``

On the final netlists all 28 macros read tested and good (handoff-2,
``bist/summary.txt``). In a second run of the same simulation the memory
models hold one read data bit stuck in macros 2 and 19, and exactly those
two read 11. With the handle-state memory's BIST write enable tied low in
the partition, macros 4, 11, 18 and 25 read 11 and all others 10 (``make
gates-bist-fails``).

Register ring
-------------

The block is node 1 of a 16-bit register ring in ``ring_clk``. Words travel
in frames of a header and a data word, with valid and ready on each side.
Frames for other nodes pass unchanged and in order, and a request to node 1
is answered in its place with the register's value (Barathea-XCM interface,
Register ring).

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - Node
   * - 11
     - Write
   * - 10
     - Response
   * - 9:8
     - Status in a response: 0 ``OK``, 1 ``ERROR`` (core in reset), 2
       ``NO_REG``
   * - 7:0
     - Address

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - 0x5843
   * - 0x01
     - ``VERSION``
     - RO
     - 0x0001
   * - 0x02
     - ``STATUS``: partitions ready (3:0), BIST running (4), done (5),
       failed (6)
     - RO
     - 0x0000
   * - 0x03
     - ``NOW``
     - RO
     - 0x0000
   * - 0x04
     - ``CONTROL``: bit 0 holds every request ready low
     - RW
     - 0x0000
   * - 0x10 to 0x1F
     - ``OPEN_COUNT``, ``HEAP_COUNT``, ``STASH_COUNT`` and ``ERROR`` of
       each partition, four addresses each
     - RO, RW1C for ``ERROR``
     - 0x0000

While ``rst_n`` holds the core in reset, requests to node 1 are answered
with ``ERROR``.

Known limitations
-----------------

- Release 1.2 (commit 0755631) is signed off at both levels (run
  signoff-5), as releases 1.1 (commit d2ec18d, run signoff-4) and 1.0
  (commit 0d53c43, run signoff-3) were.
  Sign-off's drc did not check density, and in its release
  runs did not run the kit's extra rules (its whole runs did); the chip's
  own density fill and checks must cover the block.
- Deadlines are kept in deadline order after an expiry-link stall of less
  than 2^31 ticks. After a longer stall a root can read as not due
  (Barathea-XCM interface, Deadlines).
- The maximum- and minimum-RC parasitics, and the slow and fast timing
  views written from them, come from the flow's rules scaled by the kit's
  spread, not from a calibrated corner deck. Sign-off times the block's own
  wires at 1.12 and 0.88 times the nominal capacitance instead.
- The timing views carry the worse of both values of the test controls, so
  the recovery arcs of ``rst_n`` and ``ring_rst_n`` are pessimistic in
  functional mode, and their check arcs carry no derate (Timing views).
- The hand-off SDC chooses its reference registers with the slow and fast
  corners loaded together. Read one corner at a time, the project's own
  constraints choose another register near the mean. On the final layouts
  the worst slack of a mode then moved by 7 ps at most, and single
  endpoints by up to 34 ps in the partition and 52 ps at the top, since the
  other register shares a different part of the clock tree with the
  launching flops (handoff-2, one corner a session).
- ``xcm_top.v`` leaves out the antenna diodes, so a timing run with it and
  the SPEF warns that the diodes' pins are missing. Their load is then left
  out. ``xcm_top_pg.v`` holds them.
