place-3: the partition's port buffers and scan ends beside their pins
=====================================================================

What was run
------------

The partition's flow at commit c20c180 on the RTL of release 1.0 (commit
0d53c43), in a build folder of its own that started as a copy of release
1.0's two levels, with the thread counts that ``flow/flow.mk`` fixes::

   make place-xcm_part BUILD=...
   make gds-xcm_part views-xcm_part BUILD=...
   signoff run signoff/xcm_part.toml -D build=... -j 4 \
     --only slack,electrical,placement --out .../ci/part_slack
   make check-layout BUILD=...

The synthesized netlist and the floorplan came out byte for byte as in
release 1.0. Commit bb64d33 turned the top's line-up of scan-output cells
into one that also takes north-edge pins. The top's placement was rebuilt
with it before the partition changed and equalled release 1.0's byte for
byte. The top was then rebuilt on the new partition views as a cross-check
(``make gds-xcm_top``, then ``--only slack`` of its sign-off).

Cause
-----

Port buffering leaves out the ports that the functional constraints hold
constant, and the partition, unlike the top, did not set the flow's
settings that buffer those ports at their pins. ``scan_en`` drives the
enables of 8,113 scan flops, so repair built a tree for it, and the tree's
first buffers lay 263 and 265 um from the pin (four cells at 174 to 265 um
in the final layout). The partition's chains were walked in six strips
from west to east and ended where their strip did, so the six last registers
lay 150 to 904 um from the scan outputs on the north-west edge.
The layout check held only the top's port buffers and scan ends.

Fix
---

The partition sets ``buffer_held_ports`` and ``pin_regions`` as the top
does. ``scan_en`` gets a buffer of its own at its pin, and repair then
builds the tree behind that buffer. Every port buffer is moved to its pin
before the first legal placement and is fixed once legal. After the first
spread, six tail registers are chosen near the scan outputs (rising edge of
``clk``, outside synchronizers and the memories' register strips, 3 ns of
setup slack at both ends). Each chain is stitched to end on its tail. The
tail and the output's gate are fixed in a row under the pin, one row per
chain, below a row kept for the port buffers. Chain lengths stay 1,353 and
1,352.

The layout check now applies the top's port-buffer check to the partition.
For each chain it also holds the last register and every cell between it
and the scan output within the top's 80 um. The first register after each
scan input is not held, because the top's check does not hold that either.

Figures
-------

Distances are from pin centre to cell centre, in the placed layout that the
check reads unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - place-3
   * - ``scan_en``: first cells from its pin
     - two repair buffers, 263 and 265 um (no buffer of its own)
     - its own buffer, 13.7 um, driving repair's tree
   * - Other port buffers: median, farthest, beyond 80 um
     - 9.4 um, 22.0 um, none of 256
     - 9.9 um, 21.8 um, none of 257
   * - Last registers of the chains
     - 150 to 904 um
     - 27.6 to 46.4 um
   * - Scan-output gates, output buffers
     - 14 to 204 um, 8.9 to 12.7 um
     - 17.5 to 36.4 um, 9.9 um
   * - First register after each scan input (not held)
     - 136 to 849 um
     - 152 to 781 um
   * - Port nets in the final layout: farthest first cell
     - ``scan_en`` at 174 um, then 79.0 um
     - 64.8 um (``rsp_port[0]``), 69.7 um for the clock root
   * - Setup WNS at the slow corner: placed, clocked, global routed, routed
     - +0.777, -0.000, -0.200, +0.185 ns
     - +0.489, -0.025, -0.348, +0.208 ns
   * - Hold WNS, routed
     - +0.111 ns
     - +0.112 ns
   * - Sign-off setup, worst of every mode and corner
     - +0.308 ns (output to ``rsp_port[1]``)
     - +0.365 ns (output to ``rsp_port[1]``)
   * - Sign-off setup inside the block, func at the slow corner
     - +0.633 ns
     - +0.536 ns
   * - Sign-off hold, worst of every mode and corner
     - +0.111 ns
     - +0.111 ns
   * - Clock tree latency, mean latency in the views
     - 1,535 to 1,764 ps, 1.634 ns
     - 1,731 to 1,970 ps, 1.884 ns
   * - Cells, cell area, utilization
     - 50,781, 982,788 um2, 69.5%
     - 50,928, 980,805 um2, 69.3%
   * - Router markers, wiring faults, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Gcells in the route stage's congestion report
     - none
     - 2, beside a table memory (23 and 25 of 28 tracks used)

Report lines of the routed partition::

   stage routed
   wns_slow 0.208
   tns_slow 0.000
   hold_wns 0.112

Sign-off's checks of the routed partition::

   PASS  placement    3 of 3 items passed, 14 s
   PASS  electrical   37 of 37 items passed, 248 s
   PASS  slack        84 of 84 items passed, 248 s
   figures: ... setup_slack_ns=0.36526 hold_slack_ns=0.11148

Every mode (func, shift, capture, bist) stays positive in setup and hold at
all three corners. The clocked stage read -0.025 ns, and the later stages
repaired it.

The layout check passes both levels (26 of 26 test cases, then 0 failed).
It was seen to fail on the partition three times. The new broken
partitions fail, one with ``scan_en`` buffered 312 um from its pin and one
with a chain ending on a register 1,303 um from its output. So does a copy
of the new placed partition with the ``scan_en`` buffer moved 300 um under
the middle of the edge. Run on release 1.0's placed partition and chain
list, the check fails in two places::

   FAIL xcm_part: 256 ports with a buffer of their own; without: ['scan_en']
   FAIL xcm_part: last registers and the cells after them within 80 um of
        their scan outputs, farthest 904.3 um (u_state.g_memory.u_sram.read_data\[15\]$_DFFE_PP_); 8 beyond: ...

The equivalence check of the routed partition passes, and so does the
gate-level scan flush of both levels (24 chains of 1,508 to 1,509 flops).

Cross-check at the top
----------------------

The top needed one balancing buffer at each partition's clock pin, against
three before, because the views' latency rose by 0.25 ns. Rebuilt on the
new views, its flow closed (routed ECO -0.000 ns at the lockup latches,
hold +0.114 ns, no router marker). Sign-off's slack check of that top fails
one item::

   fail removal/shift/fast_1p32V_m40C: -0.008722 ns (at least 0), rst_n to
        u_core_reset.u_sync.stage2$_DFF_PN0_/RESET_B; 2 of 469 endpoints miss

This is the core reset synchronizer's removal against the port budget of
``rst_n``, inside the top. It read +0.060 ns in release 1.0. Its reference
register is now clocked 126 ps before the synchronizer. The top's layout
and settings were left unchanged.

What failed or went unchecked
-----------------------------

The top's shift-mode removal above stays open. It will be decided by the
top's rebuild on the release's final partition views. No whole sign-off run
was made, so drc, lvs, routing, grid, clocks, crossings, gatesim and the
rest of sign-off were not run on this layout. Flat timing was not repeated.
The check reads the placed layouts only. In the final partition, hold
buffers stand between each gate and its output buffer, and all stay within
29 um.
