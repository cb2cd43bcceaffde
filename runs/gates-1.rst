gates-1: first gate-level simulations of the whole chip
=======================================================

What was run
------------

Three checks on the netlist of the whole chip: the top's placed netlist
with the partition's placed netlist in all four places, the kit's cell
models and the functional models of the kit's SRAMs. That is 183,561
cells, 28 of them SRAMs. The simulator runs in four states with every
register and memory word at X at time zero, without the cells' timing.
Its command and options are in the gate-level section of
``tools/tools.mk``. The netlists were built from the working tree on top
of commit d93b178 with::

   make BUILD=build THREADS=4 place-xcm_part views-xcm_part place-xcm_top build/xcm_top/placed.v build/xcm_part/placed.v

and the checks were run with ``make gates``. That target first shows each
check failing on a broken input and then runs the three checks on the
netlists. ``GATES_STAGE=final`` moves all of them to the routed netlists,
and ``GATES_TOP`` and ``GATES_PART`` name other files.

.. list-table::
   :header-rows: 1

   * - Target
     - Testbench
     - What it checks
   * - ``gates-scan``
     - ``tests/gates/scan_tb.sv``
     - With ``test_mode`` and ``scan_en`` high, the resets released and all
       three clocks pulsed from one 40 ns source, a different pseudo-random
       stream of 1,735 bits is shifted into each of the 24 chains. The
       first bit must reach ``scan_out`` after exactly the number of edges
       that ``scan_chains.txt`` gives, and every later strobe must be known
       and equal to the stream.
   * - ``gates-reset``
     - ``tests/gates/reset_tb.sv``
     - In functional mode the three resets are held for their shortest
       lengths from power-up (``rst_n`` 80 ns, ``trst_n`` 100 ns) and
       ``ring_rst_n`` is released last, at 160 ns. A lookup waits on every
       port, a read of ``ID`` waits on the ring, and the TAP is driven
       from its first edge.
   * - ``gates-bist``
     - the block testbench with ``tests/gates/bist/xcm_tb_tests.svh``
     - An open on every port, then BIST started through the TAP, its status
       polled until done, the result of each of the 28 macros read through
       ``BIST_SELECT`` and ``BIST_RESULT``, and the partitions found empty
       and working again.

Expected lengths come from ``tests/gates/chain_lengths.py``, which also
checks that each chain of the top ends in one partition segment whose
length is that of the partition's chain, and that every header equals its
flops plus its segment. Lockup latches add no edge, as the file counts
them. The falling-edge ``tdo`` flop counts as one, and the simulation
agrees.

Outputs held to known values by the reset check, at every ``clk`` edge
from the second one on, in reset and after it:

.. list-table::
   :header-rows: 1

   * - Where
     - Signals
     - Also required
   * - Ports
     - ``port<p>_req_ready``, ``port<p>_rsp_valid``, ``exp_valid``,
       ``scan_out``, with ``port<p>_rsp_data`` and ``exp_data`` whenever
       valid
     - low in reset, ``exp_valid`` and ``scan_out`` low throughout
   * - Ring, at each ``ring_clk`` edge
     - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data`` when valid
     - low in ring reset
   * - TAP, at each ``tck`` edge
     - ``tdo`` (the block has no ``tdo`` enable)
     - low in TAP reset
   * - Each partition's outputs
     - ``req_ready``, ``rsp_valid``, ``root_valid``, ``root_due``,
       ``pop_ready``, ``evt_valid``, ``bist_busy``, ``bist_done``,
       ``bist_fail``, ``part_ready``, ``err_parity``, ``err_walk``,
       ``open_count``, ``heap_count``, ``stash_count``
     -
   * - Read through the ring and the TAP
     - ``STATUS``, ``BIST_STATUS``
     - 0x000f and zero

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the placed netlists
     - Run time
   * - Scan shift
     - 6 chains of 1,479 and 18 of 1,478 as listed, 28 lockup latches,
       257 or 258 bits compared on each chain, none unknown
     - 1 to 2 s
   * - Reset
     - ``req_ready`` rose 514 edges after the first edge out of reset on
       all four ports (limit 530) and the waiting lookups were taken at
       that edge and answered ``NOT_FOUND``. ``ring_in_ready`` rose at the
       third ``ring_clk`` edge and the ``ID`` read was taken there. IDCODE
       read 0x15843001 from the TAP's first edge
     - 1 to 2 s
   * - BIST
     - 28 of 28 macros tested and good, 10,763 cycles, ``STATUS`` 0x002f
       after the run, the four keys gone and opened again with ``OK``
     - 5 to 6 s

Run times are wall-clock on four threads, compilation included, over three
runs. All of ``make gates``, with the four runs on broken inputs, took 20
to 25 s.

Each check was seen to fail on a broken input, and the target accepts a
failure only with the message named for it:

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
     - Message
   * - ``gates-scan-fails``
     - Chain 7 with one flop left out (the ``SCD`` of its 100th element
       moved to the net before the 99th)
     - ``chain 7: 1477 flops between scan_in and scan_out, 1478 expected``
   * - ``gates-scan-fails``
     - Chain 13 expected one flop longer than listed
     - ``chain 13: 1478 flops between scan_in and scan_out, 1479 expected``
   * - ``gates-reset-fails``
     - ``u_part2`` with its ``rst_n`` pin tied high
     - ``8.7 ns: partition outputs: ... part_ready 0x00 ...``
   * - ``gates-bist-fails``
     - The handle-state memory's ``A_BIST_WEN`` tied low in the partition
     - ``BIST_RESULT of macro 4 reads 11``, and the same for macros 11, 18
       and 25

Clock trees
-----------

No routed netlist existed yet. To see the checks behind clock trees, the
clock stage of both levels was run and netlists were written from its
DEF files into a scratch folder, then ``make gates`` was run on them with
``GATES_TOP``, ``GATES_PART`` and ``GATES_OUT``.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Cells
     - Delay cells
     - Scan
     - Reset
     - BIST
     - Broken inputs
   * - Placed
     - 183,561
     - 0
     - pass, 2 s
     - pass, 2 s
     - pass, 6 s
     - all fail
   * - Clock trees and hold repair
     - 199,495
     - 5,997
     - pass, 2 s
     - pass, 2 s
     - pass, 6 s
     - all fail

The cells run without delays, so a flop behind a deeper clock tree could
take its neighbour's new value. In a small test with a flop behind 12
buffers and another behind a clock gate, the simulator kept the old value
in both, and Icarus with the same cell models took the new one behind the
buffers. Icarus was therefore not used.

Not checked
-----------

* The routed netlists, which do not exist yet. Their fill and antenna
  cells have models in the kit and were not seen in these netlists.
* Timing of any kind: the cells' paths and checks are off and no SDF is
  read. Shift timing at 40 ns is left to static timing.
* The capture cycle of scan, and the scan outputs with ``test_mode`` low
  other than during the reset check.
* Resets applied after power-up, a reset during BIST, and resets held
  shorter than the minimum.
* BIST with a fault in a memory cell rather than at a macro pin, and the
  second BIST run with traffic of the block testbench's ``bist`` run.

The plan counts three clock changes inside the chains. The chain list
has four (chain 0 from ``tck`` to ``ring_clk`` and on to ``clk``, chains 1
and 2 from ``tck`` to ``clk``), so the chip has 28 lockup latches, not 27.
