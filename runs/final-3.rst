final-3: the changes after the freeze, laid out at both levels
==============================================================

What was run
------------

The RTL with the three changes after the freeze (the plan, section "Changes
after the freeze": the 32-bit tick count and root times, a two-entry queue
for each partition at the response crossbar, and the handle-state memory at
the depth that ``EXCHANGES`` needs), with the testbench's faulty-memory BIST
run, and the flow with the grid on the manufacturing grid, the port buffers
and scan tails at their pins (place-2), and the final reports and the
partition's views timed as sign-off times them (timing-1). Both levels were
built from synthesis into ``build/t4``. The last top layout is that of
commit 7a9ca12; the partition's files did not change from its first
complete run onwards (checked byte for byte after every later top run).

Partition
---------

The partition's outline is now the frozen one (835.20 x 2,362.50 um) and no
longer follows the cells. The floorplan reports the utilization of the core
less its memories and stops if it leaves 62% by more than a point: the
32-bit root times add 1,038 cells, the 256x16 frees 17,182 um2 of SRAM, and
the two together give 62.18%.

A first layout ran with the repair steps timed by the tables alone (the
router's coupling factor at 1, as its reports now are). It ended with WNS
-0.179 ns after routing, on heap paths from level 4's position into level
5's count, which the repair had left with slow single-drive cells. With the
repair's default coupling factor of 2 restored, and only the reports and
views timed as sign-off does, the same RTL ends at +0.185 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2
     - final-3
   * - Synthesized cells, registers
     - 35,543, 8,050
     - 36,539, 8,113
   * - SRAM area
     - 561,701 um2
     - 544,519 um2
   * - Utilization at the floorplan (core less SRAMs)
     - 62% by construction
     - 62.18%, outline frozen
   * - The flow's WNS and hold after routing (sign-off's way of timing
       since timing-1)
     - +0.007 ns, +0.101 ns (with the coupling factor of 2)
     - +0.185 ns, +0.111 ns
   * - Routed cells, area, utilization
     - 48,864, 964,152 um2, 69.0%
     - 50,781, 982,788 um2, 69.5%
   * - Router markers, antenna faults
     - 0, 0
     - 0, 0

Top
---

The top took eight layouts. Each of the first seven showed one cause, and
each fix went into the next:

1. The router left 4,447 faults ("more nets than tracks") where the request
   and response crossbars met in the middle of the band. The port queues'
   regions took the upper 60% of the band and were under half full, while
   both crossbars, the new response queues (2,102 cells, about 42,000 um2)
   and most repair buffers shared the lower 40%. The regions now take the
   upper half.
2. The layout check found ``test_mode``'s port buffer 91 um from its pin: a
   west-edge pin's point lies on the core's edge, 4.3 um outside the port
   queue's region beside it, so the buffer joined no region and the
   legalizer pushed it out from under that region. A pin now finds the
   region within 20 um of its point.
3. Sign-off's slack check missed hold in shift mode by 0.843 ns at
   ``u_part0/scan_in[0]``: chain 0 entered partition 0's segment from a
   falling-edge flop of the TAP, and its lockup latch took that flop's
   inverted clock, so it handed the data on at the rising edge that
   captures it. A lockup latch after a falling-edge flop now takes the
   clock ahead of the inverter, opens as that flop launches and holds
   through the next rising edge.
4. The layout check found three scan inputs' port buffers 87 to 162 um from
   their pins: repair had pulled each along its net towards its chain's
   first register in a port queue. Port buffers are now fixed once legal.
   Fixing them had cost the response-grant path 1.0 to 1.3 ns in place-2;
   that path is now registered in the response queues.
5. Flat timing missed hold in shift mode by 0.130 ns at the slow corner
   and 0.010 ns at the fast one, at the removal of ``rst_n`` at the core
   reset synchronizer, against the port budget's reference register (which
   sign-off, picking its reference at each corner, read +0.0004 ns). No
   repair step timed the shift mode. Hold is now repaired in shift mode as
   well, with 0.2 ns in hand.
6. That repair, placed at global route, left the shift constraints in force
   beside the functional ones, since constraints read in a session only add
   to those before: the route stage's report read -16.9 ns. It now runs last
   in the clock stage, after that stage's reports, and the route stage reads
   the functional constraints afresh.
7. Sign-off's placement check failed on 13 cells of the core reset
   synchronizer's region: that region, centred under ``rst_n``, overlapped
   the port 1 and port 2 queues' regions by 14 and 22 um, and cells in the
   overlap stood inside a region that they did not belong to. The last
   change had also let a pin in both take the later region. The port
   queues' regions now give way to it, and a pin takes the first region
   that holds it.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2
     - final-3
   * - Synthesized cells, registers (partitions apart)
     - 15,880, 3,321
     - 17,556, 3,749
   * - The flow's WNS and hold after the routed ECO
     - -0.406 ns, +0.050 ns (coupling factor of 2 in the report)
     - -0.000 ns (time borrowed at the lockup latches), +0.139 ns
   * - The routed ECO
     - re-ended the scan chains, moved gates and port buffers
     - repair rounds only; they changed no figure
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Cells, area (partitions apart)
     - 27,126, 454,103 um2
     - 35,502, 564,509 um2 (6,089 hold cells, against 425 in final-2)
   * - Lockup latches, chain lengths
     - 52, 1,480 and 1,481
     - 52, 1,508 and 1,509
   * - Sign-off's routed checks (constraints, macros, grid, routing,
       antenna, slack)
     - pass, slack 96 of 96
     - pass, slack 96 of 96; worst setup 0.000 ns (time borrowed), worst
       hold +0.100 ns
   * - Flat timing, every mode and corner (``make flat-timing``)
     - met; hold +0.259 ns slow, +0.086 ns fast
     - met; hold +0.321 ns slow, +0.095 ns fast; setup 0.000 ns (time
       borrowed at the lockup latches)
   * - The layout check (port buffers, scan tails and exit latches within
       80 um of their pins, grid shapes on the 5 nm grid)
     - not held
     - pass

Sign-off runs
-------------

Partition: the whole ``signoff run`` (``-j 8 -D build=build/t4p``, a copy
of the partition's files, started 05:51) had not ended at landing, after
more than three and a half hours, and was stopped. By 1,241 s it had passed
lock, design, size, placement, structure, antenna, grid, crossings (6 of
6), equiv (6 of 6), bench (15 of 15), parasitics, corners, electrical (37
of 37) and slack (84 of 84); after that it printed nothing more, with its
own process on one core and up to 30 GB. Its gatesim, mutants, coverage,
rtl, power, ir, drc and lvs on this layout are therefore not known from it.
CI's bench run of 63e35a7 passed the partition's bench, coverage (99.6% and
99.3%) and mutants (27 of 30, 17 of 20 in control), and CI's routed checks
its slack (setup +0.308 ns, hold +0.111 ns).

Top, on copies of the last layout (``build/t4s2``), ``--only`` every check
but drc, lvs and levels, and without bench, coverage and mutants, which the
run on the layout before it (``build/t4s``) passed on the same RTL::

   PASS  placement    3 of 3 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  power        5 of 5 items passed, 231 s
   PASS  electrical   37 of 37 items passed, 232 s
   PASS  slack        96 of 96 items passed, 232 s
   PASS  routing      6 of 6 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 330 s
   PASS  ir           2 of 2 items passed, 332 s
   PASS  clocks       44 of 44 items passed, 389 s
   PASS  sdc          44 of 44 items passed, 391 s
   ERROR goals        1 of 4 items passed, 0 s
   figures: ... power_mw=31.473 period_ns=8 setup_slack_ns=0 hold_slack_ns=0.059974 ...

Besides those, lock, design, size, structure, antenna, crossings (17 of 17),
grid, macros, parasitics, corners, constrained and exceptions passed. The
``goals`` items that erred are the three bench figures, which this run did
not measure; ``die_area_um2`` passed at 9,472,302 um2 against 9,472,400.
The run on ``build/t4s`` passed bench 17 of 17, coverage and mutants (26 of
30), goals 4 of 4 and the rest, but failed placement on the region overlap
(item 7 above). The power and drop of both runs counted the partitions only
by their Liberty, because the partition's whole run was rewriting its
report at the time (sign-off's note: "the power of xcm_part is only what
Liberty and power.macro_mw state"), so 31.47 mW and the drop of 0.323% are
underestimates. The top's drc and lvs were not run on this layout.

Flat timing of the last layout (``make flat-timing``): every mode and
corner met, setup 0.000 ns (time borrowed at the lockup latches), hold
+0.216 ns slow and +0.100 ns fast in func, capture and bist, +0.079 ns slow
and +0.083 ns fast in shift. ``make handoff handoff-check`` on it: 16 of 16
mode and corner pairs the same.

CI from a fresh clone: of f8c7323 (the layout before the last two top
changes), 28 of 29 steps passed beside both sign-off runs; the partition's
routed checks were stopped by the kernel for memory (an ``openroad``
process killed, exit -9) and passed when run again alone; its layouts
equalled ``build/t4`` byte for byte. A fresh clone of 63e35a7 (this layout, the last change that CI reads) with an empty home passed all 29 steps in about 35 minutes, beside the partition's whole run; both levels' final DEF, GDS and netlist equalled those of ``build/t4`` byte for byte.

What failed or went unchecked
-----------------------------

- The shift-mode hold repair with 0.2 ns in hand leaves 6,089 hold cells
  at the top (425 in final-2), to mend one removal path that flat timing
  read 0.130 ns short. Which paths they sit on was not counted, and a
  margin on that path alone was not tried.
- The route stage's capture-mode setup repair still reads the capture
  constraints in the same session as the functional ones, so they add up
  for the rest of that stage, as the shift constraints did (item 6). Its
  reports come after the functional constraints are read again, but what
  the capture constraints left in force was not listed.
- The top's power sources follow the new tap centres; the drop figures of
  this layout are those of the sign-off runs above.
