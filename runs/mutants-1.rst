mutants-1: mutant baseline, mutants and coverage at both levels
===============================================================

What was run
------------

``signoff run signoff/LEVEL.toml -j 4 --only mutants,coverage`` at both
levels, first on the RTL as it stood, then after the fix and the new
testbench stimulus below. The final figures come from
``make bench-xcm_top bench-xcm_part THREADS=4``, which now runs lock,
design, bench, coverage and mutants at each level.

Cause of the failing baseline
-----------------------------

With no mutant on, 9 of the 12 runs failed on the RTL as the mutant check
reads it (Yosys, flattened), and all passed on the RTL itself::

  error run: with no mutant on, run test=workload of xcm_tb does not pass on the RTL as Yosys reads it:
  BENCH FAIL workload: partition 0 handle 112 deadline 249 sent while live handle 164 deadline 246 waits

The clock gates were suspected, but they are not the cause. The same bench
was built from the check's own command line twice, once with the check's
netlist and once with the hierarchical RTL, and traced. The first
difference was a heap free count, with no clock gate involved.
``u_level5.free_counts`` took 0 instead of 6 in the field of position 1.

The free counts were written with a variable indexed part-select
(``free_counts[out_position*WIDTH +: WIDTH] <= next_count``). Yosys writes
this out as a mask and the data shifted by a select at a negative offset
(``next_count[$signed(-offset) +: 192]``). The bits outside the vector are
x and are masked off. Verilator evaluates such a partly out-of-range select
as a shift of the vector, which is wrong for any non-zero offset. A
standalone test shows it at an offset of 3: Verilator gives 0, Icarus the
written value. Only levels 1 to 5 of the heap, the free counts below the
root (``free_top``) and the register file's error-clear pulses were written
this way. The synthesized netlist has no such select, so gate-level
simulation is not affected.

Fix
---

The three writes now select their field with a compare per field
(``heap_level``), a plain if on the branch bit (``timer_heap``) and a
left shift (``reg_file``). The logic is the same, and Yosys emits no
negative-offset select for any of them. The baseline then passed at both
levels, and the bench passes unchanged.

Stimulus added
--------------

The testbench runs extra steps after three runs (``tb/xcm_tb_more.svh``).
Each step first closes every exchange and waits until every node has
left.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - Survivors it answers
   * - ``test=heap``
     - every partition's heap filled to 511 nodes, with the opens' stale
       nodes in the left half and the refreshes' live nodes in the right
       half, one refused refresh each, then drained
     - top 1 (a level 5 node gate)
   * - ``test=capacity``
     - 21 keys of one bucket pair in every partition: the stash holds
       exactly 16, the 21st open is refused, the walk error is set, then
       refreshes, lookups, closes and opens in and out of the stash, the
       walker moving the last four keys into the table, and a lone stash
       entry 9 above freed entries
     - top 3, 17, 18, 24, 94, 109; partition 5, 20, 23, 24, 28, 91
   * - ``test=generation``
     - one exchange in every partition with 21 nodes, closed, and a
       passing open and close every 20 ticks while its nodes leave
     - top 25 (node count bit 4)

The twelve runs take 21.3 s together in Verilator (``test=heap`` 4.6 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Before
     - After
   * - ``xcm_top``
     - baseline with no mutant
     - 3 of 12 runs pass
     - 12 of 12
   * - ``xcm_top``
     - mutants, all (bar 26 of 30)
     - 20 of 30
     - 26 of 30
   * - ``xcm_top``
     - mutants, control (bar 14 of 20)
     - 15 of 20
     - 17 of 20
   * - ``xcm_top``
     - lines, branches (bar 90%)
     - 96.2%, 92.6%
     - 99.0%, 96.4%
   * - ``xcm_part``
     - mutants, all (bar 26 of 30)
     - 20 of 30
     - 25 of 30, open
   * - ``xcm_part``
     - mutants, control (bar 14 of 20)
     - 14 of 20
     - 15 of 20
   * - ``xcm_part``
     - lines, branches (bar 90%)
     - 95.7%, 93.5%
     - 99.6%, 99.3%

"Before" for mutants and coverage is the first run after the fix, with
the old bench.

Lines from the final reports::

  PASS  coverage     3 of 3 items passed, 168 s            (xcm_top)
  PASS  mutants      2 of 2 items passed, 1343 s           (xcm_top)
  lines 99.042 % (at least 90), 1241 of 1253 covered
  branches 96.387 % (at least 90), 667 of 692 covered
  all 86.667 % (at least 85), 26 of 30 caught
  control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
  PASS  coverage     3 of 3 items passed, 172 s            (xcm_part)
  OPEN  mutants      1 of 2 items passed, 713 s            (xcm_part)
  lines 99.565 % (at least 90), 916 of 920 covered
  branches 99.329 % (at least 90), 444 of 447 covered
  all 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
  control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

What failed or went unchecked
-----------------------------

The partition's draw over all modules stays at 25 of 30, one short of its
bar, and stands as an open item in ``tb/pending``. Its five survivors
change no output, but the proof does not settle them within its minute.
Mutant 8 only hides a BIST miscompare, so it shows only with a faulty
memory. Mutant 13 inverts one way-0 bucket bit for every key, which
renames buckets. Mutant 15 swaps the handle-state words of ``h`` and
``h^1`` on every read and write, while the zero fill covers them all.
Mutant 18 drops the reset of a register that is loaded in every slot
before it is used. Mutant 27 takes the walk's table handle from the stash
search, which equals the entry's own.

The top's survivors are 2 (a multiplexer arm taken only when no stash
write follows), 6 (a level 6 position loaded one cycle early and used only
in the slot's last cycle), 16 and 28 (BIST read and result logic that
matters only with a failing memory), and in control logic 90, 91 and 110.
Mutant 110, a level 6 node gate, was not reached by the filled heaps. The
partition's control survivors are 98, 100, 101, 106 and 109.

At the partition level the bench check took 174 s, the coverage 172 s and
the mutants 713 s, 13.7 min for the step. The top's step took 22.4 min, so
one after the other the two bench steps take 36 min. In CI each now runs
in a lane of its own beside the flow, which was not timed here, because
that needs twelve threads. Gate-level simulation was not run.
