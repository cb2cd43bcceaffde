synth-1: first synthesis of both levels
=======================================

What was run
------------

Synthesis of ``xcm_part`` and ``xcm_top`` at the slow corner
(``slow_1p08V_125C``), with the functional constraints of each level, the
technology and cell LEF, registers kept as written and 4 to 8 threads. The
top had ``xcm_part`` as a black box without timing. The partition was then
built once more at each ``EXCHANGES`` from 256 to 512 in steps of 64, with
the parameter given at the top of the partition for that study only.

The RTL was that of the working tree on 2026-12-22, on top of commit
0606a99, and was still being written. No design file existed yet, so the
file list held every file of ``rtl/``, the wrappers first.

Figures
-------

Cells of the partition by ``EXCHANGES``, from ``synth_counts.txt``:

.. list-table::
   :header-rows: 1

   * - EXCHANGES
     - All cells
     - Logic cells
     - Registers
     - Buffers
   * - 256
     - 36,164
     - 34,290
     - 8,104
     - 1,872
   * - 320
     - 37,092
     - 35,235
     - 8,168
     - 1,855
   * - 384
     - 37,897
     - 35,989
     - 8,232
     - 1,906
   * - 448
     - 38,171
     - 36,241
     - 8,296
     - 1,928
   * - 512
     - 38,875
     - 36,985
     - 8,360
     - 1,888

Logic cells are all cells but buffers and ties. The partition also holds
143 clock gates, 2 ties and the 7 SRAMs.

Cells of the partition at 512 by unit: the heap 20,802 (5,458 registers),
the free-handle map 6,438, the sequencer 5,653, logic at the partition's
own level 2,559, the table 1,228, the stash 982, BIST 862, the walker 203
and the handle state 148. ``EXCHANGES`` changes only the free-handle map,
which falls to 3,190 cells at 256.

The top had 15,716 cells, 14,730 of them logic, with 3,292 registers and
no clock gate.

By the synthesis estimate of the layout, the partition met 8 ns with
0.003 ns to spare and the top with 0.02 ns. Excerpts of the logs are in
``tools/logs/synth-1.txt``.

Synthesis took 10 s for the partition and 4 s for the top. The
equivalence of each netlist with its RTL was proved, in 19 s and 7 s.

Decision
--------

``EXCHANGES`` = 256, the value in range that comes nearest 28,000 cells a
partition. No value reaches 28,000: the heap alone holds about 20,800
cells, and the whole range moves the count by only 2,700 cells (7%). The
choice halves the handle space and leaves half of the handle-state SRAM
unused.

What failed or went unchecked
-----------------------------

Nothing failed. The slack is the estimate of the layout; the plain timing
report of the same run, with ideal clocks and wires by fan-out before any
buffering, shows -2.69 ns on a net of 64 loads in the heap's level 6 that
is left to the layout's repair. The top was timed without the partition's
views, so paths across its pins are not judged here.
