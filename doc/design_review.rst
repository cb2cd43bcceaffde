Barathea-XCM design review
==========================

The architecture plan was reviewed against the requirements before any
design work, by reviewers who had no part in it. Each finding below gives
the failing case, its severity, the change made or the reason for none, and
the testbench run or flow run that covers it. Runs of the testbench are
named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Open and close churn on one handle, or 128 refreshes of one
       exchange, bring the generation round to that of a node still in the
       heap, which then pops as live and expires a live exchange early.
     - high
     - The handle state holds the generation, the node count and a lower
       bound on the oldest node's generation. A refresh that would bring the
       generation within one of the bound is refused with ``GEN_LIMIT``, and
       a closed handle returns to the free map only at count zero.
     - ``test=generation``: 128 open and close pairs on one handle and 128
       refreshes with shrinking timeouts inside one timeout, against the
       reference model, which asserts the rule at every advance.
   * - 2
     - 512 opens with timeouts, 256 exchanges each refreshed once, or 511
       open and close pairs inside one timeout fill the 511 heap positions.
     - high
     - No change to the scheme. The capacity rule is stated: live and stale
       nodes together are at most 511, an insert into a full heap is
       refused with ``HEAP_FULL`` and changes nothing, and an open with a
       zero timeout arms no deadline.
     - ``test=capacity``: each of the three loads, with the stated
       statuses, and zero-timeout opens on every handle.
   * - 3
     - Back-to-back pops chain several compares into one cycle, so that with
       nine nodes due on one tick down one path one node fires twice and
       another never.
     - high
     - The heap takes a pop only after a slot with no heap operation, so
       pops run at most one every four cycles.
     - ``test=heap``: many nodes due on one tick down one path. The heap's
       own unit test runs random insert and pop stress against a
       reference heap.
   * - 4
     - With random keys and two-entry queues, head-of-line blocking gives
       about 450 operations per 1000 cycles per partition, not 500.
     - medium
     - Throughput is measured with steered keys. The random-key rate is
       measured in its own run and stated in the plan.
     - ``test=workload`` prints ``partition_ops_per_kcycle`` (goal 495 or
       more). ``test=random`` prints ``random_ops_per_kcycle``.
   * - 5
     - A lookup that reads the generation from the handle-state memory takes
       13 cycles.
     - high
     - The table slot holds the generation, so a lookup answers from the
       table and the stash alone.
     - ``test=basic`` prints ``lookup_latency_cycles`` (goal 12 or
       fewer) from port 0 to partition 3 in both slot phases.
   * - 6
     - A partition of 660 by 1,900 um cannot reach 62% utilization, since
       its scan flops alone exceed 62% of the room beside the SRAMs.
     - high
     - The partition is sized from the first placed, scan-inserted
       netlist, and the outline is set at RTL freeze.
     - The floorplan check in CI measures utilization over the partition
       core less its macros.
   * - 7
     - Above 127 nodes a level-6 free count cannot tell which child of a
       level-7 node is taken, so an insert overwrites a live node.
     - high
     - An occupancy bit for each position of levels 7 and 8 (384 flops),
       cleared by reset and after BIST.
     - ``test=heap``: one partition filled to 511 nodes with interleaved
       pops, every node leaving exactly once and in order.
   * - 8
     - SRAM contents are random at power-up and hold March backgrounds after
       BIST, so table slots read valid with garbage keys. Switching
       ``A_BIST_EN`` in mid-traffic changes the port under a live write.
     - high
     - Each partition clears its table and handle-state words after reset
       and after BIST with its ports not ready. BIST starts only after the
       ports are held and the partitions have drained, with ``A_MEN`` low
       for a cycle on either side of each change of ``A_BIST_EN``.
     - ``test=bist``: BIST started through the TAP in mid-traffic, and an
       access in the first cycle that ready rises after reset and after
       BIST. The SRAM wrappers assert the enable rule in every run.
   * - 9
     - With ``exp_ready`` low from tick 100 and maximum-timeout opens
       continuing, a node due at 36,484 sorts before one due at 100.
     - medium
     - Timeouts are at most 16,383 ticks, a due root stays marked due, and
       a partition refuses an insert whose deadline lies 2^15 ticks or
       more after a due root (``TOO_LATE``).
     - ``test=stall``: ``exp_ready`` held low for 20,000 ticks while
       maximum-timeout opens continue, against the reference model.
   * - 10
     - The SRAMs' input hold was put at 0.1 ns, while the Liberty gives 0.7
       to 1.0 ns at the slow corner.
     - medium
     - The SRAMs are clocked ahead of their input registers, or hold buffers
       are budgeted in the area and the channels.
     - Hold slack at both corners from sign-off, and the hold buffer count
       after the clock tree.
   * - 11
     - The 512x16 reads in up to 6.6 ns at the slow corner, which leaves
       about 0.9 ns for the wire and setup of its read register.
     - medium
     - The read register sits at the macro's pins with nothing before it.
     - Placed slow-corner timing of the handle-state read path.
   * - 12
     - The grid generator cannot lay TopMetal2 north to south.
     - low
     - The top's north-south TopMetal2 straps are drawn by a script of the
       flow.
     - The top's grid check and the IR-drop run with ten taps per rail.
   * - 13
     - A word offered on the ring while ``ring_rst_n`` is low is lost
       without refusal.
     - low
     - The ring is a valid/ready chain, and ``ring_in_ready`` is low in
       reset.
     - ``test=ring`` and ``test=resets``: ring reset in mid-traffic with a
       word offered in the
       first cycle after release.
   * - 14
     - A release synchronizer on ``trst_n`` makes the TAP ignore the first
       TMS edges after release.
     - low
     - ``trst_n`` resets the TAP directly, and its release is timed by
       recovery and removal against ``tck``.
     - ``test=ring`` and ``test=resets``: TMS stepped from the first TCK edge
       after release,
       with IDCODE read back at once.
   * - 15
     - Found in the project's testbench. Right after a pop, the popped
       partition shows its next root as not due for a few cycles, and the
       merge chose a later deadline of another partition in that window
       (an event due at 30 left after one due at 40).
     - medium
     - The merge waits four cycles after each pop's event before it chooses
       again.
     - ``test=race``: nodes due together in several partitions, checked for
       deadline order.
   * - 16
     - Found in the second review of the plan. Stale nodes waited for
       their deadlines, so 511 open and close pairs with the longest
       timeout left a partition with no open exchange refusing every timed
       open for up to 16,384 ticks, its handles all held by stale nodes.
     - high
     - The partition checks each root that it has not inserted itself and
       pops it without an event if it is stale, in a spare slot, or ahead
       of the requests once the heap holds 256 nodes or no handle is free.
       The merge chooses again if its chosen root leaves unasked. The
       reference model lets a stale node leave only where a response needs
       it and the node could have reached the root.
     - ``test=capacity``: the 511 pairs, then the heap count read as zero
       and a timed open answered ``OK`` with no tick in between.
       ``test=heap`` fills to 511 behind an earlier live root.
   * - 17
     - Found in the second review of the plan. The count and lower bound of
       a handle's generations could stick: with a refresh every 100 ticks
       the bound stayed one behind the oldest node, refreshes were refused
       from the 30th on and the exchange expired while its owner kept
       refreshing.
     - high
     - The count and bound are replaced by a map of the ten latest
       generations. A refresh is refused only while a node eight
       generations old is in the heap, and a close never shifts a node out
       of the map.
     - ``test=generation``: 52 refreshes 100 ticks apart with no refusal
       and no event, and a refresh run up to the limit followed by a close,
       with the handle kept from reuse while its nodes wait.
   * - 18
     - Found in the second review of the plan. After an expiry link stall of
       more than 2^15 ticks, a node that reaches the root only when the
       link returns reads as not due, and its event waits up to 2^16 ticks.
       Found with three due nodes in one partition, since the merge holds
       the first and the second stays marked due.
     - medium
     - The tick count and each root's deadline are widened to 32 bits, as
       given in finding 19.
     - ``test=stall`` with ``+long_stall``, a listed run once finding 19 is
       in (see there).
   * - 19
     - Found in the third review of the plan. After a stall of 40,000
       ticks with two partitions holding overdue nodes behind their roots,
       the next roots read as not due and the merge orders the roots of
       different partitions wrongly, so events wait up to 2^16 ticks. The
       widened design has two cases of its own. With the merge's inputs
       registered, a stale root chosen by the merge and dropped by its
       partition is replaced while the merge still sees it, and the next
       root (due at 50) is popped ahead of another partition's root due at
       40. In the slot after a pop, a check of the new root's 16-bit
       deadline lets an open in ahead of overdue nodes, and its root time
       comes out 2^16 ticks early.
     - high
     - ``now`` is 32 bits and each partition keeps its root's time in 32
       bits, updated at every slot edge together with its registered root
       from the heap's current root, as the old root time plus the signed
       16-bit difference, or from ``now`` when the registered root was
       empty. Reset and the clear after BIST empty it. Due, overdue and
       too late use this time and the 32-bit deadline in every slot,
       including the one after a pop. The merge compares 32-bit times from
       an input register, and a partition holds ``pop_ready`` low in the
       first slot after its root changes. Stalls below 2^31 ticks are
       covered.
     - ``test=stall`` with ``+long_stall``: two partitions overdue behind
       their roots, the last overdue node popped with an open in the next
       slot, a BIST run after the stall, and an empty heap refilled 70,000
       ticks later, against the 32-bit reference model. ``test=race``: a
       stale root chosen by the merge with an earlier due root in another
       partition. ``now`` passing 2^32 is covered by the unit benches,
       since the testbench cannot set the tick counter: the partition's
       with a 40,000-tick stall across the wrap, and the top's with the
       counter set near 2^32 and random nodes past it.
   * - 20
     - Found in the third review of the plan. The top's worst path in every
       layout run is the same-cycle round trip from a partition's
       ``rsp_valid`` through the response crossbar's grant into
       ``rsp_ready``, -0.406 ns in the flow's own timing after the ECO and
       -2.4 ns after earlier placement changes.
     - medium
     - A two-entry queue for each partition at the crossbar's input, whose
       registered not-full is the partition's ``rsp_ready``. The four
       queues are placed with the crossbar's arbiters and response
       registers, so that every long wire runs from register to register.
       A lookup takes 11 cycles, and the latency table gains a row for the
       queue.
     - ``test=basic`` prints ``lookup_latency_cycles`` (11, goal 12 or
       fewer). ``test=workload`` (495 or more). ``test=backpressure``:
       random stalls of every port's ``rsp_ready``, with the order per
       port and partition checked. The top's layout run and the flat
       timing show no path from ``rsp_valid`` to ``rsp_ready``.
   * - 21
     - Found in the third review of the plan. Half of each 512x16
       handle-state memory is unused at 256 exchanges. Taking the 256x16
       without changing the BIST enable, addresses 256 to 511 fold onto 0
       to 255, so the memory fails every BIST run.
     - low
     - The handle-state memory is the 256x16 up to 256 exchanges and the
       512x16 above. The March engine enables it only below its depth, the
       clear writes it only below its depth, and the wrapper asserts that
       every access lies below it. The partition's outline stays as
       frozen.
     - ``test=bist`` at 256 exchanges, and ``test=bist`` and
       ``test=capacity`` with the partition built for 512 exchanges and
       ``+exchanges=512``. The gate-level BIST check with the memory's
       BIST write enable held low.
