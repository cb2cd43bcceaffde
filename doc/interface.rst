Barathea-XCM interface
======================

Barathea-XCM keeps the exchange contexts of a four-port Fibre Channel
storage target. Each port sends requests that open, look up, close or
refresh an exchange named by its 40-bit key, and receives one response for
each request. Deadlines that fall due leave the block as events on the
expiry link. A register ring and an IEEE 1149.1 TAP give access to status,
counters and memory BIST.

This document gives everything that is visible at the ports of ``xcm_top``
and at the ports of the hardened partition ``xcm_part``. The internal
structure is described in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 125 MHz. All port links, the expiry link, ``tick`` and the
       register file are synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in ``clk``.
   * - ``ring_clk``
     - in
     - Register ring clock, 50 MHz, asynchronous to ``clk`` and ``tck``.
   * - ``ring_rst_n``
     - in
     - Register ring reset, active low. Asserted asynchronously, released
       through a two-stage synchronizer in ``ring_clk``.
   * - ``tck``
     - in
     - TAP clock, 20 MHz, asynchronous to the other clocks.
   * - ``trst_n``
     - in
     - TAP reset, active low. Resets the TAP controller directly. Its
       release is timed by recovery and removal against ``tck``.

When ``test_mode`` is high the two release synchronizers are bypassed and
the reset pins act directly.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least the time below. The lengths cover
the release synchronizer and the handshake crossings that the reset must
clear on the far side.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 80 ns (10 ``clk`` cycles)
     - The ring node samples the core's reset state through a two-stage
       synchronizer in ``ring_clk`` and must see it for at least one
       ``ring_clk`` cycle, so that a ring access in flight is answered with
       an error.
   * - ``ring_rst_n``
     - 80 ns (4 ``ring_clk`` cycles)
     - The ring node's reset clears its request level, which the register
       file sees through a two-stage synchronizer in ``clk``, so that a
       half-finished handshake is dropped on both sides.
   * - ``trst_n``
     - 100 ns (2 ``tck`` cycles)
     - The TAP is reset asynchronously. The BIST start crossing into ``clk``
       needs the TAP's request register low for two ``clk`` cycles to rearm.

First cycle each port accepts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer after its reset is released
   * - ``port<p>_req``
     - ``port<p>_req_ready`` rises once all four partitions have cleared
       their memories: at most 530 ``clk`` cycles after the first rising
       edge of ``clk`` at which ``rst_n`` is high. It is low throughout
       reset. A request offered in the first cycle that ready is high is
       accepted.
   * - ``port<p>_rsp``, ``exp``
     - ``port<p>_rsp_valid`` and ``exp_valid`` are low in reset and until
       a response or event exists.
   * - ``ring_in``
     - ``ring_in_ready`` is low while ``ring_rst_n`` is low and rises at the
       third rising edge of ``ring_clk`` after release.
   * - TAP
     - The first ``tck`` rising edge after ``trst_n`` rises is acted on. TMS
       sampled low on that edge moves the controller to Run-Test/Idle.

A reset of one domain alone leaves the other domains running:

* ``rst_n`` alone clears every exchange, deadline and counter, and every
  register in the register file. Responses and events in flight are lost.
  A ring access that arrives while the core is in reset is answered with
  status ``ERROR``. A BIST run in progress is abandoned and its results
  read as not done, and the results of a completed run read as not done
  too. The TAP sees this from the fourth rising edge of ``tck`` after
  ``rst_n`` falls; a capture before then reads not done or the completed
  run's results whole.
* ``ring_rst_n`` alone clears the ring node. A frame in flight on the ring
  is lost. A register write whose handshake had reached the core completes
  there. The core and the exchanges are not affected.
* ``trst_n`` alone resets the TAP controller to Test-Logic-Reset with
  IDCODE selected. A BIST run in progress completes, and its results stay
  readable.

Port links
----------

Each of the four port links ``p`` (0 to 3) has a request channel and a
response channel. A transfer takes place in a cycle in which both valid and
ready are high. Valid and data must not change while valid is high and
ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``port<p>_req_valid``
     - in
     - 1
     - Request offered.
   * - ``port<p>_req_ready``
     - out
     - 1
     - Request accepted in this cycle if valid is high.
   * - ``port<p>_req_data``
     - in
     - 64
     - Request word.
   * - ``port<p>_rsp_valid``
     - out
     - 1
     - Response offered.
   * - ``port<p>_rsp_ready``
     - in
     - 1
     - Response taken in this cycle if valid is high.
   * - ``port<p>_rsp_data``
     - out
     - 32
     - Response word.

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - opcode
     - 0 open, 1 lookup, 2 close, 3 refresh.
   * - 61:54
     - tag
     - Returned unchanged in the response.
   * - 53:40
     - timeout
     - Ticks from now to the deadline, 0 to 16383. Zero arms no deadline.
       Read by open and refresh only.
   * - 39:16
     - S_ID
     - Key, high part.
   * - 15:0
     - OX_ID
     - Key, low part.

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:29
     - status
     - See the status table.
   * - 28:21
     - tag
     - The request's tag.
   * - 20:19
     - partition
     - Partition that owns the key. Zero unless status is ``OK`` or
       ``EXISTS``.
   * - 18:10
     - handle
     - Local handle in that partition, 0 to ``EXCHANGES`` - 1 (0 to 255 as
       built). Zero unless status is ``OK`` or ``EXISTS``.
   * - 9:5
     - generation
     - Zero unless status is ``OK`` or ``EXISTS``.
   * - 4:0
     - reserved
     - Zero.

Bits 20:10 together form the 11-bit handle.

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 0
     - ``OK``
     - The operation took place.
   * - 1
     - ``NOT_FOUND``
     - Lookup, close or refresh of a key that is not open.
   * - 2
     - ``EXISTS``
     - Open of a key that is already open. The response carries the open
       exchange's handle and generation. Nothing changes.
   * - 3
     - ``FULL``
     - Open refused because no handle is free or the key has no room in
       its two buckets and the stash is full. Nothing changes.
   * - 4
     - ``HEAP_FULL``
     - Open or refresh with a non-zero timeout refused because the
       partition's heap holds 511 nodes. Nothing changes.
   * - 5
     - ``GEN_LIMIT``
     - Refresh refused by the generation rule. Nothing changes.
   * - 6
     - ``TOO_LATE``
     - Open or refresh refused because the new deadline lies 2^15 ticks
       or more after the partition's due root. Nothing changes.
   * - 7
     - reserved
     - Never sent.

Partition select
~~~~~~~~~~~~~~~~

The key's partition is ``{parity(key & P1), parity(key & P0)}``, where
``parity`` is the exclusive OR of all bits. Inside the partition the
bucket index of way ``w`` has bit ``i`` equal to
``parity(key & Hw[i])``. The masks are 40-bit constants.

.. list-table::
   :header-rows: 1

   * - Mask
     - Value
     - Mask
     - Value
   * - P0
     - ``ea7e702bd3``
     - P1
     - ``17309021ad``
   * - H0[0]
     - ``37847ae8af``
     - H1[0]
     - ``29c6074968``
   * - H0[1]
     - ``857a3806d6``
     - H1[1]
     - ``7aa87c27f0``
   * - H0[2]
     - ``268ba901b9``
     - H1[2]
     - ``b23b1c7ee9``
   * - H0[3]
     - ``62a49567d3``
     - H1[3]
     - ``d717e329cd``
   * - H0[4]
     - ``d818758a1d``
     - H1[4]
     - ``6d0bab2507``
   * - H0[5]
     - ``2aa9a50186``
     - H1[5]
     - ``19cd5ce40e``
   * - H0[6]
     - ``d2571a0b95``
     - H1[6]
     - ``9d3aea0377``
   * - H0[7]
     - ``9bfd7c52ab``
     - H1[7]
     - ``ee2ce5ec62``

The 18 masks are linearly independent, so the two bucket indices are
uniform over the keys of one partition.

Operations
----------

``now`` is the 32-bit tick count (see `Expiry link and timer tick`_) at the
time the partition executes the operation. Each partition executes its
operations one at a time in the order of its arbiter. The checks of each
operation are made in the order listed, and the first that fails gives the
status.

Open (key, timeout)
  1. The key is open: ``EXISTS`` with its handle and generation.
  2. No handle is free, or both buckets are full and the stash is full:
     ``FULL``.
  3. The timeout is non-zero and the heap holds 511 nodes: ``HEAP_FULL``.
  4. The timeout is non-zero and the deadline is too late (see
     `Deadlines`_): ``TOO_LATE``.
  5. Otherwise the lowest free handle ``h`` is taken. Its generation ``g``
     becomes ``g + 1`` modulo 32 and the exchange is marked open. With a
     non-zero timeout a heap node with deadline ``now + timeout``, handle
     ``h`` and the new generation is inserted. Response ``OK`` with ``h``
     and the new generation.

Lookup (key)
  ``OK`` with the handle and generation of the open key, else
  ``NOT_FOUND``.

Close (key)
  1. The key is not open: ``NOT_FOUND``.
  2. Otherwise the key is removed, the exchange is marked closed and its
     generation is advanced by one. The response is ``OK`` with the handle
     and the generation that the exchange had before the close. The handle
     becomes free at once if no heap node of it remains, else when the
     last of its nodes leaves the heap.

Refresh (key, timeout)
  1. The key is not open: ``NOT_FOUND``.
  2. The generation rule refuses the advance: ``GEN_LIMIT``.
  3. The timeout is non-zero and the heap holds 511 nodes: ``HEAP_FULL``.
  4. The timeout is non-zero and the deadline is too late: ``TOO_LATE``.
  5. Otherwise the generation advances by one, which makes every earlier
     node of the exchange stale. With a non-zero timeout a node with the
     new deadline and generation is inserted. A zero timeout leaves the
     exchange open with no deadline. Response ``OK`` with the handle and
     the new generation.

Generation rule
~~~~~~~~~~~~~~~

Each handle keeps its generation ``g`` (5 bits) and a map of 10 bits, in
which bit ``k`` is set while a node of generation ``(g - k) mod 32`` of the
handle is in the heap. Every advance of the generation shifts the map up by
one. An open or refresh with a non-zero timeout then sets bit 0, and a node
leaving the heap clears its own bit.

* A refresh is refused with ``GEN_LIMIT`` when bit 8 is set, that is when a
  node eight generations old is still in the heap. A close is never
  refused.
* A handle is free when it is closed and its map is zero.

So while an exchange is open its nodes are at most eight generations old
and bit 9 is clear, a close loses no node from the map, and the generation
never comes round to that of a node still in the heap. A handle holds at
most nine nodes. The reference model checks these statements at every
advance of a generation.

Deadlines
~~~~~~~~~

A deadline is a 32-bit tick value, ``now + timeout`` when the node is
inserted, and wraps at 2^32 like ``now``. Times are compared by their
signed difference: ``a`` is earlier than ``b`` when ``(a - b) mod 2^32`` is
2^31 or more. A partition's root is the earliest node in its heap. The root
is due while ``(now - root) mod 2^32`` is below 2^31. It is overdue while
that difference is 2^15 or more and below 2^31.

A new deadline ``d`` is too late when the root is overdue, or when the root
is due and ``(d - root) mod 2^32`` is 2^15 or more and below 2^31. This
keeps every node of a partition within 2^15 ticks of its root while the
expiry link is stalled.

While the link is stalled the due nodes stay in the heaps and ``now``
advances. When the link returns, every node that is due leaves at once, in
deadline order across the partitions, provided that the stall lasted less
than 2^31 ticks. After a longer stall a root reads as not due until ``now``
comes round to it again.

Heap capacity
~~~~~~~~~~~~~

A partition's heap holds at most 511 nodes, live and stale together. A node
becomes stale when its exchange is closed or refreshed. A stale node leaves
the heap without an event as soon as it is the root, due or not, and a
closed handle comes free when its last node has left. The partition checks
each new root that it has not inserted itself, in a slot that no request
needs, or ahead of the requests while the heap holds 256 nodes or more or
no handle is free. Each such check takes one slot, and checks and pops
together run at most one every eight cycles. A stale node behind an
earlier live node stays until it reaches the root. Nodes with equal
deadlines stand in the heap in no fixed order, so a stale node that ties
with a live root may leave at once or wait until that root has left, and
its handle comes free accordingly. An open or refresh with
a zero timeout inserts no node, so every handle of a partition can be open
at once even while its heap is full.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests from one port to one partition
     - Executed and answered in the order accepted.
   * - Requests from one port to different partitions
     - Each executes in its partition. Responses may return in any order.
       The tag matches them to requests.
   * - Requests from different ports on one key
     - The request crossbar orders them round-robin, and they execute in
       that order. Each response gives the outcome in that order, for
       example one open returns ``OK`` and the other ``EXISTS``. The order
       between ports is free.
   * - Two opens in one partition competing for the lowest free handle
     - The first executed takes the lowest free handle, the second the next.
   * - A close or refresh while a node of the same handle is popped
     - The operations execute one at a time. A pop executed before the
       advance of the generation produces an expiry event, one executed
       after it drops the node as stale.
   * - Expiry events due in several partitions
     - The event with the earliest deadline leaves first. Between equal
       deadlines the order is free.

Expiry link and timer tick
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tick``
     - in
     - 1
     - One-cycle pulse in ``clk``. Each cycle in which it is high advances
       ``now``, a 32-bit count, by one. ``now`` is zero after reset.
   * - ``exp_valid``
     - out
     - 1
     - Event offered.
   * - ``exp_ready``
     - in
     - 1
     - Event taken in this cycle if valid is high.
   * - ``exp_data``
     - out
     - 32
     - Event word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:21
     - handle (partition in 31:30, local handle in 29:21)
   * - 20:16
     - generation of the node
   * - 15:0
     - deadline, low 16 bits

An event is sent for each live node that leaves a heap: a node whose
exchange is open and whose generation is the exchange's current one. Stale
nodes leave without an event, as described under `Heap capacity`_. A live
node leaves when it is the due root of its partition and the expiry merge
selects it. The merge holds at most one
event, so a stalled link stops all pops. Events leave in order of their
32-bit deadlines, after any stall below the limit given under
`Deadlines`_. The count ``now`` used by the partitions lags ``tick`` by at
most three cycles.

An expiry leaves the exchange open with no deadline. The host may refresh
or close it.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 16
     - Words from the previous node of the ring.
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 16
     - Words to the next node.

All ring ports are synchronous to ``ring_clk``. Words travel in frames of
two, a header and a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Description
   * - 15:12
     - node
     - Ring node addressed. This block is node 1.
   * - 11
     - write
     - 1 for a write, 0 for a read.
   * - 10
     - response
     - 0 in a request, 1 in a response.
   * - 9:8
     - status
     - In a response: 0 ``OK``, 1 ``ERROR`` (the core is in reset), 2
       ``NO_REG`` (no register at this address). Zero in a request.
   * - 7:0
     - address
     - Register address.

A request frame addressed to node 1 is consumed, the register access is
made in the ``clk`` domain, and a response frame takes its place in the
stream: the same header with the response bit and status set, followed by
the register's value (after the write, for a write). A ``NO_REG`` answer
carries data zero. Every other frame is passed on unchanged. Frames leave
in the order they arrived. While ``rst_n`` holds the core in reset, requests to node 1 are answered with
``ERROR`` and data zero, and nothing is written.

Registers
~~~~~~~~~

Registers are 16 bits in the ``clk`` domain. Unused bits read as zero.
Writes to read-only registers are ignored and answered ``OK``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x5843
     - Block identifier.
   * - 0x01
     - ``VERSION``
     - RO
     - 0x0001
     - Design version.
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0000
     - Bits 3:0 partition ready, bit 4 BIST running, bit 5 BIST done,
       bit 6 BIST failed (any macro). A BIST run clears bits 3:0 when it
       starts in the partitions, after the port queues have drained.
   * - 0x03
     - ``NOW``
     - RO
     - 0x0000
     - Bits 15:0 of the tick count.
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000
     - Bit 0 holds every port's request ready low.
   * - 0x10 + p
     - ``OPEN_COUNT[p]``
     - RO
     - 0x0000
     - Open exchanges in partition p.
   * - 0x14 + p
     - ``HEAP_COUNT[p]``
     - RO
     - 0x0000
     - Live and stale nodes in partition p's heap.
   * - 0x18 + p
     - ``STASH_COUNT[p]``
     - RO
     - 0x0000
     - Occupied stash entries in partition p.
   * - 0x1C + p
     - ``ERROR[p]``
     - RW1C
     - 0x0000
     - Bit 0 a table word failed its parity check, bit 1 a displacement walk
       reached 16 moves. Writing 1 clears a bit.

Every other address answers ``NO_REG``.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tck``, ``trst_n``
     - in
     - TAP clock and reset.
   * - ``tms``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``tdi``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - Changes on the falling edge of ``tck``. Low when no register is
       shifted.

The controller follows IEEE 1149.1. The instruction register is 4 bits and
captures ``0001``. There is no boundary register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE`` (after reset)
     - 32 bits, ``0x15843001``.
   * - 0x8
     - ``BIST_START``
     - 1 bit. Update-DR with a 1 starts a BIST run of all 28 SRAMs.
   * - 0x9
     - ``BIST_STATUS``
     - 18 bits captured: bit 17 done, bit 16 running, bits 15:0 the last
       run's length in ``clk`` cycles, zero unless done.
   * - 0xA
     - ``BIST_SELECT``
     - 5 bits. Update-DR selects macro ``7p + m`` for reading.
   * - 0xB
     - ``BIST_RESULT``
     - 2 bits captured for the selected macro: bit 1 tested in the last
       run, bit 0 failed.
   * - 0xF and all others
     - ``BYPASS``
     - 1 bit, captures 0.

Macro ``m`` of partition ``p``: 0 to 3 the table memories of way 0 slot 0,
way 0 slot 1, way 1 slot 0 and way 1 slot 1, 4 the handle-state memory
(256 words when ``EXCHANGES`` is 256, else 512), 5 heap level 7, 6 heap
level 8.

Memory BIST
~~~~~~~~~~~

A BIST run first holds every port's request ready low and lets every
request already accepted at a port finish. It then runs March C- with the
backgrounds ``0x...00`` and ``0x...55`` on all 28 SRAMs at once through
their BIST ports, each over its own depth, within 20,000 ``clk`` cycles from the start request to
done. BIST destroys the memories' contents, so every partition then starts
again as after reset: no exchange is open, every heap is empty, every
handle is free with generation zero, and ``now`` is kept. Ports accept
requests again when the partitions have cleared their memories. A BIST
start while a run is in progress is ignored.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - High in scan shift and capture. Bypasses the reset synchronizers and
       enables the scan outputs.
   * - ``scan_en``
     - in
     - 1
     - High while the chains shift.
   * - ``scan_in``
     - in
     - 24
     - Chain inputs.
   * - ``scan_out``
     - out
     - 24
     - Chain outputs, low unless ``test_mode`` is high.

Partition ``xcm_part``
----------------------

The partition is hardened once and placed four times. It has one
parameter, ``EXCHANGES`` (range 256 to 512), which is never overridden at an
instance. It sets the number of handles of the partition and the depth of
its handle-state memory. Its default is
256, the value that the first synthesis chose (see the plan). All signals are synchronous to ``clk`` except
``rst_n``, which is the core reset after the top's release synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronized core reset.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - The partition's six scan segments.
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - Request handshake. Ready is low until the partition has cleared its
       memories, and while a BIST run holds it. Ready first rises after the
       512th rising edge of ``clk`` with ``rst_n`` high.
   * - ``req_data``
     - in
     - 64
     - Request word as at a port.
   * - ``req_port``
     - in
     - 2
     - Port that sent the request, returned with the response.
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - Response handshake. The top drives ``rsp_ready`` from a register,
       so it never depends on ``rsp_valid`` in the same cycle.
   * - ``rsp_data``
     - out
     - 32
     - Response word, with the partition field zero.
   * - ``rsp_port``
     - out
     - 2
     - The request's port.
   * - ``now``
     - in
     - 32
     - Tick count.
   * - ``root_valid``
     - out
     - 1
     - The heap holds a node.
   * - ``root_due``
     - out
     - 1
     - The registered root is due, as defined under `Deadlines`_. Low for
       the three slots after a pop is accepted.
   * - ``root_deadline``
     - out
     - 32
     - The root's deadline as a 32-bit time.
   * - ``pop_valid``, ``pop_ready``
     - in, out
     - 1
     - Pop request from the merge. Ready is high only while the root is
       due and the heap can take a pop, and is low in the first slot after
       the root changes.
   * - ``evt_valid``
     - out
     - 1
     - One-cycle pulse for each pop that the merge requested, a fixed
       number of cycles after it was accepted. A stale root that the
       partition drops by itself gives no pulse.
   * - ``evt_live``
     - out
     - 1
     - The popped node was live.
   * - ``evt_data``
     - out
     - 30
     - Local handle (29:21), generation (20:16), low 16 bits of the
       deadline (15:0).
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts a BIST run.
   * - ``bist_busy``, ``bist_done``
     - out
     - 1
     - Run in progress, and the last run finished.
   * - ``bist_fail``
     - out
     - 7
     - Failure of each macro in the last run, by macro number.
   * - ``part_ready``
     - out
     - 1
     - Memories cleared and no BIST run holds the partition.
   * - ``open_count``
     - out
     - 10
     - Open exchanges.
   * - ``heap_count``
     - out
     - 9
     - Heap nodes.
   * - ``stash_count``
     - out
     - 5
     - Stash entries.
   * - ``err_parity``, ``err_walk``
     - out
     - 1
     - Sticky error flags.
   * - ``err_clear``
     - in
     - 2
     - One-cycle pulses that clear ``err_parity`` (bit 0) and ``err_walk``
       (bit 1).

The response to a request leaves the partition in the order the requests
were accepted. Pops do not hold up responses.
