handoff-2: hand-off of final-3 to the chip
==========================================

What was run
------------

``make handoff``, ``make handoff-check`` and ``make handoff-test`` with
``THREADS=2`` in a clone of commit 8b47384, on a copy of the build folder of
the first clean ``make signoff`` (run record signoff-1), whose layouts equal
those of final-3 byte for byte. The manifest gives the GDS prefixes
``58a66e2c43a6`` (partition) and ``75f15d794ad4`` (top), and the netlists
``ba5131b9cdf7`` and ``c6920c915041``, the same as in signoff-1.

The BIST summary of that run showed the handle-state memory of every
partition as "not in the netlist" and still passed, because it looked the
memory up under its path before the depth change of the plan's third
change after the freeze. The summary now looks it up under
``u_state.g_memory.u_sram.u_macro``, fails a macro that is missing from the
partition's netlist, and reads the gate-level run's second pass, in which
the memory models hold a read data bit stuck, per macro. ``make
handoff-bist`` was run again with those changes (commit a7f4945) on the
same files.

Constraint check
----------------

From ``build/handoff/check/summary.txt`` (worst slack in ns; the written and
the project's constraints read the same in every row, 0 endpoints
differing)::

   level     mode     corner  setup    hold     setup endpoints  hold endpoints
   xcm_part  func     slow    0.1918   0.3258   20823            20823
   xcm_part  func     fast    0.8968   0.1105   20823            20823
   xcm_part  shift    slow    15.1851  0.3258   20823            20823
   xcm_part  shift    fast    17.9293  0.1105   20823            20823
   xcm_top   func     slow    0.0000   0.4165   8709             8627
   xcm_top   func     fast    0.0000   0.1418   8709             8627
   xcm_top   shift    slow    0.0000   0.2754   8667             8661
   xcm_top   shift    fast    0.0000   0.0609   8667             8661
   xcm_top   capture  slow    0.0000   0.4165   8726             8237
   16 of 16 mode and corner pairs the same

Capture and BIST read as func in the partition, and BIST as func at the
top. The top's setup is 0 ns at both corners where the lockup latches
borrow time. The broken SDC (the hold uncertainty of ``clk`` raised from
0.05 to 0.15 ns in the top's func SDC) failed the check in 2 of 2 pairs.

Read one corner a session, the worst slack of a mode moved by 7 ps at most
(partition, setup at the fast corner, 0.8968 written against 0.8898 from
the project's constraints), and single endpoints by up to 34.0 ps in the
partition and 52.1 ps at the top. This part is measured, not judged.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Scan order
     - partition 6 chains of 1,352 and 1,353 flops; top 24 chains of 1,508
       and 1,509 flops with 52 lockup latches and 24 scan output gates;
       every hop traced in the final netlists; both DEF lists read back
       with 6 and 24 chains
   * - Netlists with supplies
     - partition 50,788 instances (114 antenna diodes besides the final
       netlist's 50,674), top 35,506 (1,386 diodes besides 34,120), each on
       ``VDD`` and ``VSS``
   * - Gate-level BIST on the hand-off netlists
     - first pass 28 of 28 macros tested and good in 10,763 cycles; second
       pass, with a read data bit held stuck in macros 2 and 19, exactly
       those two failed; summary PASS
   * - Script tests (``make handoff-test``)
     - pass, including the new cases: a missing handle-state memory, stuck
       bits found where expected, in the wrong macro, and a log without the
       second pass
   * - Step times
     - every session took 0 to 12 s; the hand-off, check and tests took a
       few minutes in all

Not checked
-----------

- The abstracts and GDS were not run through a chip-level DRC or LVS.
- The derived RC corners were not compared with a calibrated extraction.
- The hand-off of the release commit itself (5b2b6d5) is part of ``make
  release`` and is recorded in signoff-1 where it ran.
