faults-1: BIST with faulty memories, and the bench checks behind the timing exceptions
=======================================================================================

What was run
------------

No run had shown BIST reporting a bad memory, and the partition's mutant 8
(an even-bit miscompare of one table memory that BIST never flags)
survived every bench. The 256x64 and 64x64 memories now take their model
from ``tb/sram_models.sv``: the kit's own core behind a read data bit that
the testbench can hold stuck at ``A_DOUT``. The testbench names a macro by
the end of its instance path, and the model compares that name with its
own. The RTL, the routed netlists and sign-off's flat gate-level netlists
name a macro alike once the model takes off the ``u_`` that the flat
netlists put before every instance kept whole:

.. list-table::
   :header-rows: 1

   * - Simulation
     - Name of partition 0's table memory of way 1 slot 0
   * - RTL bench, ``make gates`` on the routed netlists
     - ``xcm_tb.dut.u_part0.u_table.g_slot[2].u_sram.u_macro``
   * - Sign-off's gate-level run of the partition
     - ``xcm_tb.dut.u_part0.u_u_table.g_slot[2].u_sram.u_macro``
   * - Sign-off's gate-level run of the top
     - ``xcm_tb.dut.u_u_part0.u_table.g_slot[2].u_sram.u_macro``

``test=bist`` adds a BIST run between the clean one and the run in
mid-traffic. Bit 10 of macro 2 (partition 0, table memory of way 1 slot 0)
is held at 0 and bit 37 of macro 19 (partition 2, heap level 7) at 1 from
the start request until the ports are ready again. ``BIST_RESULT`` must
then read ``11`` for those two and ``10`` for the other 26, and bit 6 of
``STATUS`` must be set until the next run starts. The gate-level BIST
check of ``make gates`` adds the same run.

The timing exceptions of the top gained three bench checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Premise
   * - ``tdo_low_after_trst`` (concurrent assertion)
     - every run; ``test=ring`` releases ``trst_n`` 0.5 ns after and
       before each edge of ``tck``
     - the falling-edge ``tdo`` flop loads zero on the first falling
       edges after ``trst_n`` rises, which the ``trst_n`` multicycles need
   * - ``ring_held_during_access`` (immediate assertion)
     - every run, loaded most by ``test=ring``
     - the ring node takes no word while a register access is in flight,
       so the address and data that cross into ``clk`` stay still
   * - ``bist_results_gated``
     - ``test=bist``, each run
     - the TAP captures length and results as zero while it sees a run

The read data of the register file, which crosses into ``ring_clk``, has
no bench check, because its stability is not visible at the ports. Its
exceptions rest on the structure that sign-off's crossings check proves.

Results
-------

The gate-level runs and the exceptions check used the testbench and
constraints of commit f81e987.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Bench, ``test=bist`` on the RTL
     - passes; macros 2 and 19 read failed, the other 26 passed
   * - ``make gates`` on the routed netlists of final-2
     - all pass; ``GATES PASS bist: 28 of 28 macros good, the faulty 2
       found, 10763 cycles``
   * - Sign-off's gate-level runs of the partition on final-2
     - 24 of 24: every run on the synthesized and the routed netlist, from
       three random starts and all ones; ``test=bist`` 9 to 13 s each
   * - Sign-off's gate-level runs of the top on final-2, the partitions
       as RTL
     - 24 of 24
   * - Sign-off's exceptions check of the top on final-2
     - 3 of 3; 25 exceptions, each with its reason
   * - Partition, ``--only lock,design,bench,coverage,mutants``, commit
       1969e8f
     - 26 of 30 mutants and 18 of 20 in control (before: 25 and 17);
       mutants 8 and 97 caught by ``test=bist``
   * - Top, the same, commit f81e987
     - 26 of 30 and 17 of 20, the same survivors as before

The new BIST run and the readback add simulated time to ``test=bist``,
and the releases of ``trst_n`` add some to ``test=ring``. Processor time is
given as sign-off's bench check reported it, with four runs side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``test=bist``, simulated
     - 371 us
     - 515 us
   * - ``test=ring``, simulated
     - 38 us
     - 50 us
   * - ``test=bist``, processor time, partition and top
     - 2.4 s and 2.5 s
     - 3.5 s and 3.8 s
   * - All 12 runs, processor time, partition (``dut.u_part0``)
     - 29.1 s
     - 31.0 s
   * - All 12 runs, processor time, top
     - 26.8 s
     - 31.0 s

Both levels stay under the 40 s that sign-off aims at. The processor times
move with the load of the machine: the two benches run one after the
other, with nothing else of this project running, gave 34.5 s before and 28.1 s after for
the top, and 2.9 s and 3.1 s for ``test=bist``.

Each new check was seen to fail on a broken input. The BIST checks fail
on a copy of the memory models; the exception checks on a copy of the RTL
outside the repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Message
   * - faulty macros found
     - models whose stuck bits never reach ``A_DOUT`` (RTL bench, and
       ``make gates-stuck-fails``)
     - ``BIST_RESULT of macro 2 reads 10, expected 11``
   * - every other macro passes
     - models that hold the bits in every macro of their kind (RTL bench)
     - ``BIST_RESULT of macro 0 reads 11, expected 10``
   * - ``tdo_low_after_trst``
     - ``tdo`` flop reset to one
     - ``tdo_low_after_trst: tdo high on one of the first falling edges of
       tck after trst_n rose``
   * - release at each phase of ``tck``
     - a TAP that ignores the first rising edge after ``trst_n`` rises
     - ``trst_n released 0.50 ns after a rising edge of tck: IDCODE reads
       00000000``, and the same at each of the six offsets
   * - ``ring_held_during_access``
     - ``ring_in_ready`` high while the node waits for the core
     - ``ring_held_during_access: word 09cc taken while the access 1019 is
       in flight``
   * - ``bist_results_gated``
     - a TAP that captures the results during a run
     - ``bist_results_gated: during a run BIST_STATUS gives length 10763
       and BIST_RESULT 00``

Survivors
---------

The partition's four survivors of the main draw (13, 15, 18, 27) change no
output, as the pending row of the earlier runs described, and its control
survivors 101 and 109 only delay work. The top's survivors were read in
the RTL, and none was proved:

* 2 changes the stash index only in a walk that is abandoned, where no
  stash write follows.
* 6 moves the capture of a level-6 heap position to the other half of the
  slot. It changes nothing if the level above holds the position over the
  whole slot, which was not checked.
* 16 also reads each macro in the write half of a two-operation March
  element. The memory then returns the word being written, which is the
  expected value.
* 29 loads the sequencer's fail results one cycle after done instead of
  on the done edge. Only a ``STATUS`` read in exactly that cycle would see
  it, and a ring access cannot be aimed at one cycle.
* 90 inverts ``tested`` when the partition has drained, and the end of
  the run sets it again before it is read.
* 91 starts the walker's move count at 4 after a clear, but the stash is
  empty then, so the count returns to zero before any walk.
* 96 releases partition 2's reset one edge early. The ports wait for all
  four partitions, so nothing at the ports sees it.

No better test through the ports was found for any of them.
