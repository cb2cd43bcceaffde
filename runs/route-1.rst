route-1: first clock trees, routing and GDS of both levels
=========================================================

What was run
------------

The flow of commit 4317039 on the RTL of d93b178, eight threads: clock
tree, repair on the tree, global route, repair on global routes, antenna
repair, detailed route, repair on extracted wires, fill (no decap) and the
GDS stream, first for the partition, whose LEF, GDS and three timing views
(one corner a session) were then written from its routed layout, and then
for the top with the partitions as blocks. Flat timing of the whole chip
(``make flat-timing``) was then run on both routed netlists and their
extracted parasitics, and a whole ``signoff run`` was started on the
routed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS, slow corner, routed
     - +0.185 ns
     - +0.006 ns
   * - Hold WNS
     - +0.107 ns
     - +0.051 ns
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Cells, utilization
     - 49,487, 69.2%
     - 26,091, 34.1% (partitions apart)
   * - Clock latency at the registers, slow
     - 1.72 to 1.94 ns (8,060 sinks, 1,483 buffers)
     - 0.71 to 2.90 ns, partitions' pins at 0.35 ns
   * - Route time
     - 159 s
     - 149 s

Causes and fixes
----------------

**Global-route overflow.** With the layer adjustments of the flow's
platform (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the global router
reported 15,547 gcell edges of the partition over the adjusted capacity
by 28,306 tracks, all with free tracks. A trial without adjustments,
judged at global route, reported no overflow at all, routed in 90 s
instead of 159 s with no marker, and gave +0.270 ns. The adjustments were
removed.

**Clock offset between the levels.** Flat timing placed the top's own
registers 0.61 ns after the partitions' (mean 3.332 against 2.72 ns, slow
corner). The tree builder takes a block's insertion delay from its timing
view at a slew above the one that the block's clock pin sees. The flat
reports also failed hold by up to 0.425 ns at the top's inputs, because
the port budgets count from the mean arrival of all registers, which the
partitions pulled early. The top's clock stage now measures its own
registers' mean arrival after the tree and puts the same number of
buffers before each partition's clock pin until the partitions' registers,
at the mean latency measured on the routed partition (1.76 to 1.83 ns),
arrive with them. On the next runs the partitions' registers came within
0.04 ns of the top's mean.

**Ports without buffers.** The sign-off run failed ``electrical`` on 70
partition ports with no buffer between port and logic. Placement now puts
a buffer on every input and output port.

**Scan data into a ``tck`` register.** Chains began with the TAP's
registers, so each of the first three scan inputs, timed against ``clk``,
reached a ``tck`` register's scan input under the 8 ns bound on the
``clk`` to ``tck`` crossing, and failed it by up to 0.456 ns once the
tree had moved the mean arrival. Chains now start with ``clk`` registers
and end their share of the top's registers on ``tck`` and ``ring_clk``
before the lockup latch into the partition segment.

**Response grant and reset release at the top.** After the balance the
top failed by -0.489 ns on the crossbar's grant, from one partition's
``rsp_valid`` and ``rsp_port`` through the four port arbiters to another
partition's ``rsp_ready`` in one cycle (clock to output 3.65 ns at the
partition's pin), and by -0.480 ns on the reset release from the
synchronizer at the band's west end into the far partition. The response
queue now drives its outputs from a head register, the partition's
constraints give ``rsp_valid`` and ``rsp_port`` 1.6 ns from the mean clock
and an 80 fF load, the core reset synchronizer sits under its pin in the
middle of the band, and each partition's reset passes two more stages
(a second ``reset_sync``) beside it. ``port<p>_req_ready`` then rises 516
cycles after release, within the stated 530.

A trial with the ``rsp_valid`` and ``rsp_port`` hold budget at -0.5 ns
failed hold at the partition by 0.321 ns: a negative minimum output delay
asks more hold, not less, and was returned to 0.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition WNS, hold
     - Top WNS, hold
     - Worst top path
   * - route-1 as above
     - +0.185, +0.107
     - +0.006, +0.051
     - (flat: 0.61 ns between levels)
   * - clock balance, per-pin buffer counts
     - +0.204, +0.117
     - -0.479, +0.051
     - partition to partition through the grant
   * - equal buffer counts, scan order, registered head
     - +0.074, +0.106
     - -0.185, +0.057
     - reset release into the far partition
   * - reset synchronizer mid-band
     - +0.139, +0.111
     - -0.489, +0.051
     - grant, reset release
   * - two reset stages per partition
     - +0.139, +0.111
     - +0.010, +0.051
     - none
   * - response budget at the partition
     - +0.007, -0.321
     - +0.068, +0.062
     - none (partition hold, see above)

The trials ran in a scratch build folder from the same commands. Figures
are the flow's own, with the router's sign-off aim at a factor of 1.01.

Not checked here: DRC and LVS of the GDS, power, drop and the partition's
behaviour at gate level, which the whole sign-off runs cover.
