Barathea-XCM plan
=================

Barathea-XCM is the exchange context manager of a four-port Fibre Channel
storage target. It is built in IHP SG13G2 with the kit's single-port SRAMs
and runs at 125 MHz. Four identical partitions (``xcm_part``) each own the
exchanges whose key hashes to them. The top (``xcm_top``) holds the port
queues, the request and response crossbars, the expiry merge, the register
ring, the TAP and the BIST sequencer. The partition is hardened once and
placed four times, and the design is signed off at both levels.

What is visible at the ports, with every encoding, is given in the
interface document. This plan describes how it is built.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Storage
   * - Operation sequencer and partition arbiter
     - ``part_ctrl``
     - flops
   * - Key hash
     - ``part_hash``
     -
   * - Cuckoo table, two ways of 256 buckets of two slots
     - ``cuckoo_table``
     - four ``RM_IHPSG13_1P_256x64_c2_bm_bist``, one per way and slot
   * - Stash, 16 entries
     - ``cuckoo_stash``
     - flops
   * - Displacement walker
     - ``cuckoo_walker``
     - flops
   * - Free-handle map with find-first
     - ``handle_alloc``
     - 512 flops
   * - Handle state and generation
     - ``handle_state``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist`` up to 256 exchanges,
       ``RM_IHPSG13_1P_512x16_c2_bm_bist`` above
   * - Pipelined min-heap of 511 deadlines
     - ``timer_heap``
     - levels 0 to 6 in flops, level 7 in ``RM_IHPSG13_1P_64x64_c2_bm_bist``,
       level 8 in ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - March engine and per-macro compare
     - ``part_bist``
     -

Every SRAM is used through a wrapper (``sram_256x64``, ``sram_256x16``,
``sram_512x16``, ``sram_64x64``) that ties ``A_DLY`` high, clocks the BIST
port from the core clock and registers the read data in a flop beside the
pins. The
kit's read access is about 5.3 ns at the slow corner (6.6 ns for the
512x16), so nothing but that register follows a macro output.

Memory words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - Table slot (64 bits)
     - 39:0
     - key
   * -
     - 48:40
     - handle
   * -
     - 53:49
     - generation
   * -
     - 54
     - valid
   * -
     - 55
     - parity, so that bits 55:0 have even parity
   * -
     - 63:56
     - zero
   * - Handle state (16 bits)
     - 15
     - open
   * -
     - 14:10
     - generation ``g``
   * -
     - 9:0
     - map of the generations ``g`` to ``g - 9`` with a node in the heap
   * - Heap node (32 bits)
     - 31:16
     - deadline, low 16 bits
   * -
     - 15:7
     - handle
   * -
     - 6:2
     - generation
   * -
     - 1:0
     - zero

A heap word at levels 7 and 8 holds a sibling pair, the left child
(position ``2n + 1`` of parent ``n``) in bits 31:0 and the right child in
bits 63:32. Level 8 uses 128 of the 256 words
of its macro. A table word with bad parity is treated as empty and sets
the sticky parity error.

Operation slot
~~~~~~~~~~~~~~

The partition accepts one operation every two cycles. This slot is set by
the single-port SRAMs, because every operation reads and writes each memory
it touches once. A phase flop, cleared by reset, marks the slot's even
edge. Every SRAM reads on an even edge and writes on an odd edge. An
operation that is issued at even edge E moves through these stages:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - before E
     - Request held in the input register, bucket indices computed and
       registered (``part_hash``).
   * - E
     - Issue. The four table memories are read at the two buckets. The
       stash is searched.
   * - E+1
     - Table read data and the stash match registered.
   * - E+2
     - Slot compare registered: hit, slot, handle and generation, and the
       first free slot. The handle-state memory is read at the hit handle,
       the lowest free handle for an open, or the popped node's handle.
   * - E+3
     - Results of the two operations ahead merged in (forwarding).
       Handle-state data registered. A lookup's response is registered.
   * - E+4
     - Decision registered: status, new table word, new stash entry, new
       handle-state word and the heap node. The heap operation enters the
       heap. The response of an open, close or refresh is registered.
   * - E+5
     - Table, stash and handle-state writes.

An operation's writes land at E+5, after the reads of the next two
operations at E+2 and E+4. Those operations therefore take the pending
table word, stash entry and handle-state word of the operations ahead of
them by forwarding, compared on bucket and slot, on stash entry and on
handle. Every operation then behaves as if the operations ahead had
finished before it started.

Each slot carries one of five kinds of operation, chosen by ``part_ctrl`` in
this order: a pop requested by the merge, when the heap allows it; a walker
move, when the stash holds more than eight entries and the previous slot
was not a walker move; a root check, when the heap holds 256 nodes or more
or no handle is free; a request; a root check in a slot that no request
needs; and a walker move in such a slot.

On every even edge the partition also registers the heap's root together
with its 32-bit time and its due bit (see `Deadline window`_), and these
registers drive the partition's root outputs to the merge.

Heap
~~~~

The heap is a binary min-heap of 511 positions over nine levels. Level
``L`` holds positions ``2^L - 1`` to ``2^(L+1) - 2``. Levels 0 to 6
(127 nodes) are flops. Level 7 (128 nodes in 64 words) and level 8 (256
nodes in 128 words) are SRAMs, with a sibling pair in each word. Which
positions hold a node is kept in flops: for each position of levels 0 to 6
the count of free positions in its subtree, and for each position of levels
7 and 8 an occupancy bit (384 bits). Reset and the clear after BIST empty
the heap.

Invariant. Every node is no later than its children, and every empty
position has only empty positions below it.

Insert. The node enters at the root and descends one level a slot. At an
occupied position the earlier of the two nodes stays and the later one
descends. It descends into a child subtree that has a free position, the
even child first. At an empty position it is written and the insert ends.
The free counts along its path are decremented as it passes.

Pop. The root is removed and a hole descends one level a slot. At each
level the two children are compared and the earlier one is moved up into
the hole, which moves down to the child's position. When the hole's
children are both empty, the hole's position becomes empty and the pop
ends. The free counts of the subtrees that the hole enters are incremented
as it passes.

Each level is read and written once per heap operation. At levels 7 and 8
the word is read on the even edge, and the sibling compare, the compare
with the descending node and the select run from the read register to the
write inputs of the next level's word in one cycle. An operation one level
ahead writes a level in the slot before the next operation reads it, and
the reader takes the pending word by forwarding.

A pop compares two children at the level below the one it is at. If the
operation one slot ahead is still changing that level, the compare would
use a pair that is about to change (review finding 3). The heap therefore
takes a pop only after a slot with no heap operation, and pops run at most
one every four cycles. The merge waits for each pop's event before it asks
for another, and requests fill the slots between.

A pop never races an insert for the root. A pop takes only a due root,
whose deadline is at or before ``now``, and every insert's deadline is
``now`` plus a timeout of at least one tick.

A root check reads the handle state of the root like a pop, and pops the
root without an event if it is stale. It is issued only when neither of
the two operations ahead may insert, since a check does not wait for its
root to be due and an insert could take the root between the state read and
the pop. It counts as a pop for the spacing of pops. A root is checked when
it has come up from below by a pop, and again when a close or refresh
advances its handle's generation. A root that an insert has just placed is
live and needs no check. The merge remembers the time of the root it
chose, and chooses again if that root has left before its pop was taken
(see `Expiry merge`_).

Handle state and generations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handle state holds the open bit, the generation ``g`` and a map of the
ten generations from ``g`` down to ``g - 9``, with a bit set for each that
has a node in the heap. A node in the heap is live only if its handle is
open and its generation equals ``g``. A close or refresh advances ``g`` and
shifts the map, and the old node stays in the heap, to be dropped at the
root without an event.

The generation must never come round to a node still in the heap, or a
live exchange would expire early (review finding 1). A count alone is not
enough, because a refresh to an earlier deadline lets newer nodes leave
before older ones, and a count with a lower bound on the oldest generation
can stick below it (review finding 17). The map is exact: a pop clears the
bit of its node's age ``g - n``. A refresh is refused while bit 8 is set,
which keeps bit 9 clear while the exchange is open, so that a close never
shifts a node out of the map. A closed handle returns to the free map only
when its map is zero. The reference model checks the rule at every advance
of a generation.

Capacity
~~~~~~~~

Stale nodes hold heap positions until they reach the root (review finding
2), where they are dropped without waiting for their deadlines (review
finding 16). The heap therefore holds at most 511 live and stale nodes
together. An insert into a full heap is refused with ``HEAP_FULL`` and
changes nothing. An open with a zero timeout arms no deadline, so all 512
handles can be open at once.

Deadline window
~~~~~~~~~~~~~~~

The tick count ``now`` is 32 bits and a timeout is at most 16,383 ticks.
A heap node keeps only the low 16 bits of its deadline, so the node format
and the SRAM words are those of a 16-bit design. A stalled expiry link
keeps a due root in the heap while ``now`` advances (review finding 9). The
partition refuses an insert whose deadline lies 2^15 ticks or more after a
due root, and every insert behind an overdue root, so that all nodes of a
partition stay within 2^15 ticks of the root and the heap's 16-bit compare
stays true.

Each partition keeps its root's deadline as a 32-bit time (``root_time``),
registered on every even edge together with the root. The next value is
formed from the heap's current root: the signed 16-bit difference between
the root's deadline and the low half of a base is added to the base. The
base is the registered root's time when a root was registered, and
``now`` when the heap was empty. The step is exact because each new root
lies within 2^15 ticks of the one before. A pop or a root check brings up a
node of the window, an insert takes the root only from a root that is not
yet due, by less than 16,383 ticks, and a node inserted into an empty heap
lies less than 16,384 ticks after ``now``. Reset and the clear after BIST
empty the registered root, so a time from before a BIST run is never used
as a base.

Due, overdue and too late are computed in every slot from 32-bit
differences with this next time, which includes the slot right after a
pop, when the registered time still belongs to the popped root (review
finding 19). A 16-bit test in that slot would let an open in ahead of
overdue nodes, and the step would then place its time 2^16 ticks early.
The differences are signed, so a root must never wait 2^31 ticks or more,
which bounds a stall of the expiry link.

Stash and walker
~~~~~~~~~~~~~~~~

An open that finds both buckets full puts the entry in the stash at once
and answers. The stash holds 16 entries in flops and is searched on every
operation. The walker moves stash entries into the table. A move reads the
entry's two buckets. If a slot is free the entry is written there and its
stash entry is freed. Otherwise it evicts the entry of one slot, alternating
the way from move to move, and writes the evicted entry into the same stash
entry on the same edge as the table write, so that every key is always in
the table or in the stash. A walk ends after 16 moves. The walker then sets
the sticky walk error and starts its next walk at the next stash entry.
An open is refused with ``FULL`` when the stash is full or no handle is
free.

Free-handle map
~~~~~~~~~~~~~~~

The free bits (one per handle, ``EXCHANGES`` of them) are kept in flops in
groups of 32. The map only changes on even edges, so the search runs over
two cycles: the first registers the two lowest groups with a free handle,
the second finds the two lowest free handles within them. An open takes the
lowest, or the second lowest when the operation ahead has just taken the
lowest.

Sizing
~~~~~~

``EXCHANGES`` was set once, after the first synthesis, to the value in its
range that brings the partition nearest its planned 28,000 cells. The
partition had 36,164 cells at 256 and 38,875 at 512. No value reaches the
estimate, because the heap alone holds about 20,800 cells and only the
free-handle map scales with the parameter, so 256 was chosen. The four table
memories stay at 256 buckets, which the eight bucket masks fix. The
handle-state memory has one word per handle and takes the depth that
``EXCHANGES`` needs: the 256x16 up to 256 exchanges and the 512x16 above.
At 256 the smaller memory saves 17,182 um2 in each partition
(236.8 x 118.78 um against 236.8 x 191.34 um). The counts are recorded in
the runs.

Reset and clearing
~~~~~~~~~~~~~~~~~~

At the top, ``rst_n`` is synchronized in the middle of the band and then
passes two more register stages beside each partition, so the partition's
``rst_n`` is released two ``clk`` cycles after the top's own logic, in the
same cycle for all four. In test mode every stage is bypassed.

``rst_n`` clears every flop of the partition. The partition then counts
through 512 addresses, one a cycle, and writes zero to each table memory
and to the handle-state memory at every address below the memory's depth,
in parallel, and only then raises ``req_ready``. The handle-state wrapper
asserts that no access reaches its depth or beyond. SRAM contents are
random at power-up and hold the March background after BIST, so nothing in
an SRAM is trusted until it has been written (review finding 8). The
heap's SRAM words need no clearing, since the occupancy bits say which
positions hold a node.

Memory BIST
~~~~~~~~~~~

``part_bist`` runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0``) with two backgrounds over 512 addresses. All seven
macros run at once from one address sequence, and each macro is enabled
only at addresses below its depth. The handle-state memory's depth is a
parameter of ``part_bist``, set by the partition with the memory, because
a 256-word memory enabled above its depth would fold addresses 256 to 511
onto 0 to 255 and fail every run. A run takes about 10,300 cycles. Each
macro's read data is compared with the expected background from its read
register, and a failure is sticky.

The partition drains before BIST takes the memories: ``req_ready`` falls,
the operations in flight finish and their responses leave. ``A_MEN`` and
``A_BIST_MEN`` stay low for a cycle on either side of each change of
``A_BIST_EN``, as the datasheet requires, and the wrapper asserts it. When
BIST ends the partition clears its memories and flops as after reset.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
   * - Port input and output registers, partition select, request queues
       by partition (two entries each), response queue
     - ``port_queue`` (four)
   * - 4x4 request crossbar, round-robin per partition
     - ``req_xbar``
   * - Two-entry response queue per partition, 4x4 response crossbar
       round-robin per port
     - ``rsp_xbar``
   * - Tick counter, four-way earliest-deadline merge, pop requests, expiry
       output
     - ``expiry_merge``
   * - Register ring node (``ring_clk``) and register file (``clk``)
     - ``reg_ring``, ``reg_file``
   * - IEEE 1149.1 TAP with BYPASS, IDCODE and BIST instructions
     - ``jtag_tap``
   * - BIST sequencer
     - ``bist_seq``

A port's request is registered, its partition is computed, and it waits in
the queue for that partition, so that a busy partition blocks only requests
for itself. The request crossbar grants each partition to one port's queue
head, round-robin, and registers the request at the partition's input. Each
partition's response enters a two-entry queue (``two_entry_queue``) at the
response crossbar, and the partition's ``rsp_ready`` is the queue's
registered not-full, so no path runs from a partition's ``rsp_valid`` to
its ``rsp_ready`` in the same cycle. Two entries cover the delay of that
register and keep one response a cycle per partition. The crossbar returns
the queue heads to the ports that sent the requests, round-robin between
partitions for each port.

Expiry merge
~~~~~~~~~~~~

The merge counts ``tick`` into ``now`` and picks the earliest due root of
the four partitions, the lower partition between equal times. The
partitions' root times and due bits come from up to 3 mm along the band,
so the merge registers them at its input, and the two-level compare of
signed 32-bit differences runs from that register into the chosen-root
register in the next cycle. The merge asks the chosen partition for a pop,
waits for its event, and waits four more cycles before it chooses again,
so that the popped partition's next root has reached the input register.
The input register adds one cycle to each event and nothing to the rate of
pops.

While it waits for ``pop_ready``, the merge compares the chosen
partition's registered time with the one it chose, and gives up the pop
when they differ, because BIST may empty a heap and a root check may drop a
stale root under a pending pop. Through the input register the compare sees
a root change two cycles after the partition has registered it. A
partition therefore holds ``pop_ready`` low in the first slot after its
root changes (review finding 19), so that a pop aimed at a root that has
left is never taken by the next root. After a pop the merge does not ask
again within that slot anyway, so only a root check loses a slot.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``ring_clk`` ring node
     - ``clk`` register file
     - Request and acknowledge levels through ``sync_2ff``, four-phase,
       with the address and data held stable while the request is high.
   * - ``clk`` register file
     - ``ring_clk`` ring node
     - Acknowledge level through ``sync_2ff``, with read data held stable
       while the ring node can see it high; the core reset leaves the read
       data. The core's reset state crosses through ``sync_2ff`` too.
   * - ``tck`` TAP
     - ``clk`` BIST sequencer
     - Start request level through ``sync_2ff``. The sequencer starts on a
       rising level only after it has seen the level low since its reset.
   * - ``clk`` BIST sequencer
     - ``tck`` TAP
     - Running and done levels through ``sync_2ff``. Results and cycle count
       change only as done rises at the end of a run, and the core reset
       leaves them, so they are stable while the TAP sees done; it captures
       them only while it sees done and no run, and zero otherwise.

Latency and throughput
----------------------

A lookup answers within 12 cycles of its request at the block's ports
without contention. The partition takes a request only in the cycle before
an odd edge, so it always issues on the next even edge and needs no slot
alignment.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Port input register
     - 1
   * - Queue and partition select
     - 1
   * - Request crossbar and wire
     - 1
   * - Partition: input register, table read, compare with the stash and
       forwarding, output register
     - 5
   * - Response queue and wire
     - 1
   * - Response crossbar
     - 1
   * - Port output register
     - 1
   * - Total
     - 11

Each partition accepts one operation every two cycles. With port ``p``'s
n-th request steered to partition ``(n + p) mod 4``, no port waits behind
another partition, and the block sustains two operations a cycle. With
random keys a port's head request blocks it when its partition's queue is
full, and the block sustains about 1.8 operations a cycle (review finding
4). Both figures are measured by the testbench.

RTL freeze
----------

The RTL is frozen as of commit 84300da, its last change. Later changes
need a reason from a report, a review or a failing test. At 62%
utilization of the partition's core less its memories, the frozen RTL gives
the outline of the table below: partitions of 835.20 x 2,362.50 um and a
die of 3,441.12 x 2,752.68 um (1.2501:1).

Changes after the freeze
------------------------

Each change below answers a finding of the design review.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect
   * - 32-bit tick count and root times, the merge's input register, and
       ``pop_ready`` held low after a root change (see `Deadline window`_
       and `Expiry merge`_)
     - Review findings 18 and 19. After an expiry link stall of more than
       2^15 ticks, a node that reached its root only after the stall read
       as not due, and its event waited up to 2^16 ticks.
     - 32 more partition pins. The partition synthesizes to 36,581 cells
       and 8,113 registers (35,543 and 8,050 before), 672,758 um2 of cells
       against 657,960 um2. The top's own logic synthesizes to 16,442 cells
       and 3,485 registers with the partition as a black box (15,874 and
       3,321 in the same run before). Each event leaves one cycle later.
   * - A two-entry queue for each partition at the response crossbar,
       placed with the crossbar
     - Review finding 20. The top's worst path in every layout run was the
       same-cycle turn from a partition's ``rsp_valid`` through the
       response crossbar's grant into its ``rsp_ready``. The queue's
       registered not-full is now the partition's ``rsp_ready``.
     - A lookup takes 11 cycles (10 before). About 264 more top registers.
   * - The handle-state memory by depth: the 256x16 up to 256 exchanges,
       the 512x16 above. The March engine and the clear enable it only
       below its depth, and its path is ``u_state.g_memory.u_sram.u_macro``.
     - Review finding 21. Half of the 512x16 was unused at 256 exchanges.
     - 17,182 um2 less SRAM in each partition.

The outline stays as frozen. With the three changes, the partition's cells
fill 62.18% of its core less the SRAMs at the floorplan (run final-3); the
floorplan stops if that leaves 62% by more than a point.

Floorplan
---------

The die is a 1.25:1 rectangle with the four partitions in a row along the
south edge, ``u_part0`` at the west, and the top's logic in a band along the
north edge. The outline is derived from the first placed, scan-inserted
partition:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Partition cell area
     - 864,690 um2
     - 818,835 um2 of scan-inserted cells, grown by 5.6% for the buffers
       and resizing of the first placement
   * - Partition core
     - 1,956,362 um2
     - cell area at 62% utilization, plus 561,701 um2 of SRAMs
   * - Partition
     - 835.20 x 2,362.50 um
     - the narrowest width, in steps of 2.4 um, at which four partitions,
       three 20 um channels, 20 um side margins and a band of at least
       290 um with 40 um supply margins give the 1.25 aspect
   * - Die
     - 3,441.12 x 2,752.68 um
     - four partitions, channels and margins across, partition, band and
       margins up
   * - Top band
     - 299 um of rows
     - at least 290 um, so that a strip passes under the 250 x 250 um
       keep-out to the east-edge pins

Inside a partition the memories follow the data flow. The four table
memories are turned 90 degrees as two facing pairs, way 0 at the west and
way 1 at the east, each pair around a 173 um compare channel that holds the
key compare and the forwarding logic. The heap's level 8 memory stands at
the south-west with its pins to the east, level 7 at the south-east with its
pins to the west, and heap levels 0 to 6 fill the space between. The
handle-state memory sits in the control band at the north-east with its pins
facing south. Partition pins are on Metal4 in the western two thirds of the
north edge. Each memory's read register is placed in a 20 um strip along
its pins.

At the top, port links are on the north edge west of the keep-out in port
order, with ``clk`` and ``rst_n`` between port 1 and port 2. The expiry link
and ``tick`` are on the east edge below the keep-out, and the ring, TAP and
scan pins on the west edge. Each port's queue is placed under its pins, the
merge at the band's east end and the ring, TAP and BIST sequencer at its
west end. The four response queues, the response crossbar's arbiters and
its response registers (all of ``u_rsp_xbar``) are placed together as one
group in the band, so that the grant's path from the queue heads back into
their pops stays short and every wire to a partition or to a port queue
runs from register to register.

The legalizer keeps every cell out of the regions that it does not
belong to, whatever their type, so port buffers had been pushed out of the
port queues' regions, up to 310 um from their pins. Each port buffer of the
top is therefore moved to its pin before the first legal placement and
joins the region that holds the pin, if any. Each partition output whose
net reaches farther than 200 um gets a buffer beside its pin as well,
since the partition's timing view gives its output drivers a steep slope
with load: a response valid bit took 4.3 ns from the clock pin at 0.14 pF,
against 3.0 ns at 0.05 pF behind a buffer.

Clock trees
-----------

Each level builds its own tree, with leaves of at most eight sinks (the
kit's fanout limit) and a skew bound of 0.2 ns. In the partition ``clk``
reaches 8,053 register and memory clock pins through about 1,500 buffers,
1.6 to 2.0 ns after the pin at the slow corner. The partition's mean
register latency, measured on its routed layout, is written beside its
timing views. The top's tree builder takes the partition's insertion
delay from the timing view at a slew above the one that the pin sees,
and left the top's registers about 0.6 ns after the partitions' own. After
the tree, the top's clock stage therefore puts the same number of buffers
before each partition's ``clk`` pin until the partitions' mean register
arrival meets that of the top's own registers. Flat timing of the whole
chip measures the arrival at every register of both levels.

The partition's port budgets count from its mean register arrival, so
they follow the tree. ``rsp_valid`` and ``rsp_port`` leave the partition
within 1.6 ns of it, from the response queue's head register. The top
registers them in its response queue, so this budget holds more margin
than the path needs.

Power
-----

Partitions route signals on Metal1 to Metal5 and carry their grid on
Metal1 rails and TopMetal1 stripes, which are also their supply pins. At the
top, TopMetal2 carries power only: 10 um bars along the north and south
edges, with five taps per rail on each, and north-south straps drawn by a
flow script over each partition's TopMetal1 pins, since the grid generator
lays TopMetal2 only east to west. Only the TopMetal2 bars cross the
keep-out. The drop limit of 2% per rail at 1.25 times the larger of
full-load and BIST power is shared as 0.6% in the partition and 1.0% at the
top.

Every edge of the grid lies on the kit's 5 nm manufacturing grid, which
the kit's DRC deck checks for pin shapes too. The partition's TopMetal1
pitch is rounded up to a multiple of 10 nm, so that its half and the
spacing lie on the grid as well. The taps are centred at fifths of the
die width, each centre taken to the nearest grid point, and the straps are
centred on the grid point at or below the middle of their partition pin.
The floorplan stops on any supply shape or pin off the grid, and the
layout check holds every special net shape and supply pin of the placed
DEF to it. The power sources of the top's sign-off configuration are the
tap centres, on the middle lines of the bars.

Scan
----

Every flop is a ``sg13g2_sdfrbp_1`` after the floorplan. Each partition has
six chains of 1,341 or 1,342 flops, stitched by placement in west-to-east
strips that start and end at the north edge. The top joins each partition
segment with a share of its own 3,321 flops into 24 chains of 1,480 or 1,481
flops. Each chain starts with the top's ``clk`` registers and takes its
``ring_clk`` and ``tck`` registers last, falling-edge registers ahead of
rising-edge ones within a clock, so that the lockup latch after a group is
always clocked by a rising-edge register's clock and holds the data for half
a cycle. No chain leaves a clock on a synchronizer's first stage; a first stage is
a register fed from another clock's register, directly or through buffers
and inverters.

Each chain then leaves its segment through a lockup latch for a ``clk``
register beside its scan-out pin, so that a register next to the pin
launches the scan output, whose capture-mode budget leaves half the period
outside, and the long wires lie on the shift path. Placement picks these
24 tail registers after its first spread: rising-edge ``clk`` registers
outside synchronizers, with 3 ns of setup slack at both data input and
output, the 24 nearest the scan-out pins, given to the chains in the order
of their pins. Each chain's share of the top's flops is one less for its
tail, so the lengths stay as above. Before the timing-driven placement,
each scan output's ``test_mode`` gate, tail register, lockup latch and the
latch's tie cell are fixed in a row beside the pin, from the core's west
edge inwards, in the region that holds the pin, with one buffer width left
at the edge for the port buffer. A lockup latch (``sg13g2_dllrq_1``) sits where each chain enters
and where it leaves its segment and at the four points where a chain
changes clock domain, 52 in all. The chain list is placement's
``scan_chains.txt``.

Port buffering leaves out the ports that the functional constraints hold
constant (``scan_en``, ``test_mode`` and the gated scan outputs). At the
top these get a buffer at their pins in placement as well. The partition's
``scan_en`` stays on repair's buffers, since a port buffer there moved the
partition's routed setup slack from +0.007 ns to -0.076 ns.

The layout check holds every port buffer, tail register and exit latch of
the top within 80 um of its pin. A
north pin's nearest row lies 42 um below it, past the supply bars, and a
scan output's buffer, gate, tail register, lockup latch and tie fill 34 um
of a row at the west edge, so 80 um holds either with room for legal
placement.
