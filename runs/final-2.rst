final-2: the top's scan outputs and port buffers mended by ECO, whole sign-off runs
===================================================================================

What was run
------------

The RTL frozen at 84300da and the flow of 4ee8b18, into ``build/t2``: the
partition rebuilt from its synthesis (its GDS, LEF and timing views came out
bit for bit as in final-1), the top placed, clocked and routed as in final-1
(the same routed figures, -0.247 ns and -1.753 ns before the ECO), then the
top's ECO on its routed database with the edits below, fill and GDS. The
whole ``signoff run`` of the partition ran on final-1's partition files,
which equal these, and the top's whole run on ``build/t2``.

Cause
-----

Sign-off on final-1's top found two misses (final-1):

- capture-mode output setup at ``scan_out[23]``, -0.104 ns: the chain ended
  on the far partition's last scan register, 2.9 mm from the west-edge pin,
  and capture mode leaves half the period outside;
- nine scan outputs without a port buffer: port buffering leaves out ports
  that the functional constraints hold constant, and ``test_mode`` gates the
  scan outputs.

Fix and the tries that did not serve
------------------------------------

1. Ending each chain on its own westmost top flop, chosen in placement:
   the placement changed, the clock-stage repair took another course and
   the top ended at -2.4 ns (the response grant). Buffering every partition
   output at placement as well gave -0.71 ns. Both were dropped: the top's
   repair is sensitive to any change of the placement, so the fix went to
   the ECO on the routed database, where the rest of the layout stays put.
2. ECO with each chain's own westmost flop as tail: sign-off's electrical
   and slack checks passed once the lockup latches took their clock from a
   leaf with room (the first try put a ninth sink on 24 leaves), but flat
   timing missed capture-mode output setup at ``scan_out[18]`` by 0.047 ns:
   the eastern chains' tails sat 2.5 mm from their pins.
3. ECO as committed: the tails are the 24 westmost candidate flops (clock
   ``clk``, between two flops of that clock, outside synchronizers, 3 ns of
   setup slack at the output), given to the chains in the order of their
   pins; a chain that takes its tail from another gives that chain one of
   its own flops in exchange, so all lengths stay. Each scan output's gate
   moves beside its port, the repeaters that routing had put between the
   gate and the port go, and the port gets its own buffer. Scan hops over
   400 um get a buffer beside the driver and one every millimetre (a first
   try without them, and one with the first buffer a millimetre out, left
   one or two flop outputs over the 300 fF limit in sign-off). The ECO's
   repair of slew and capacitance keeps 12% in hand, since sign-off's slow
   corner takes the extraction's capacitance times 1.12.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
   * - Sign-off electrical, top
     - 37 of 38 (port buffers)
     - 37 of 37
   * - Sign-off slack, top (96 mode and corner items)
     - 95 of 96 (``scan_out[23]`` -0.104 ns)
     - 96 of 96; worst setup 0.000 ns at the lockup latches, which borrow
       time; hold +0.093 ns
   * - Flat timing, worst setup slow (func, capture)
     - +0.540, +0.116
     - 0.000, 0.000 (latch borrowing; no path misses), every mode and corner
       met; fast +1.139; hold +0.259 slow, +0.086 fast
   * - The flow's own timing after the ECO (aim of 1.01 times sign-off)
     - WNS -0.107 ns, TNS -0.618 ns
     - WNS -0.406 ns, TNS -7.027 ns (response grant into ``rsp_ready``, the
       merge's chosen-root register); sign-off's slack passes
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Top cells, cell area
     - 27,010, 452,303 um2
     - 27,126, 454,103 um2
   * - Lockup latches, chain lengths
     - 28, 1,480 and 1,481
     - 52, 1,480 and 1,481
   * - Gate-level scan shift, reset, BIST (``make gates``)
     - pass
     - pass: 24 chains, 1,737 shifts; ``req_ready`` at edge 516 on all
       ports; 28 of 28 macros good in 10,763 cycles

Legalizing only the new cells moved some of them far in the crowded west of
the band: lockup latches up to 390 um from their tails in the first ECO
try, and port buffers up to about 500 um from their pins. Sign-off's checks
pass with that; it is listed here as a weakness.

Whole sign-off runs
-------------------

Partition (started 07:02, ended after 11,030 s), ``SIGNOFF FAIL``: 26
checks pass (among them drc 3 of 3, lvs 12 of 12, routing, antenna,
electrical 37 of 37, slack 84 of 84, equiv, rtl, crossings, power, ir,
bench, coverage), mutants OPEN (25 of 30, the listed 'tool:' row), and
gatesim FAIL on one item::

   FAIL  gatesim      23 of 24 items passed, 8135 s
           fail synth/test=resets: fails from seed3: no verdict after 20 minutes
   PASS  power        3 of 3 items passed, 8328 s
   PASS  lvs          12 of 12 items passed, 10021 s
   OPEN  mutants      1 of 2 items passed, 10307 s
   PASS  drc          3 of 3 items passed, 11030 s
   figures: ... power_mw=35.708 period_ns=8 setup_slack_ns=0.38401 hold_slack_ns=0.10385 ...

That simulation's log is complete (BENCH PASS, ``$finish`` at 207 us after
5.7 s), and the same command run again exits 0 with BENCH PASS in 5.5 s, so
the item stands in ``signoff/pending`` with a reason that starts with
'tool:'. The run read the pending list before that row existed, so its
verdict is FAIL, and the top's ``levels`` check, which needs the
partition's report to say PASS or OPEN, cannot pass on it.

BIST power of the partition (``--only power,ir -D power_run=test=bist``):
41.79 mW, against 35.71 mW in the sustained workload. ``make
ir-margin-xcm_part``: the larger drop, 0.021% at the BIST power, is 0.027%
at 1.25 times, against 0.6%. The partition's drop is judged over its own
TopMetal1 pins as ideal supplies.

Top: the whole run on ``build/t2`` was started at 11:44, after the ECO, and
had not ended when this record was written; a first whole run on the
previous ECO was stopped when that ECO was replaced. By 12:30 lock, design,
size, placement, structure, antenna, grid, crossings (17 of 17), equiv (6
of 6) and macros had passed. Sign-off's electrical and slack checks on this
layout, run on their own, pass (above).

The top's BIST power run (``--only power,ir -D power_run=test=bist``)
passed: 165.86 mW for the whole chip, 142.83 mW of it the four partitions,
which sign-off counts at their own run's 35.71 mW (the workload), not at
their 41.79 mW in BIST; drop 0.342% from the ten TopMetal2 taps a rail, and
``scripts/ir_margin.py`` on that run gives 0.428% at 1.25 times against
1.0%. The top's workload run, the other half of the margin, had not ended.

A fresh-clone CI run of 4ee8b18 with an empty home passed all 25 steps in
41 minutes; its top GDS and netlist equal ``build/t2``'s byte for byte.

``runs/signoff.csv`` holds the figures that the partition's whole run wrote
with ``--record``; it is generated by the ``signoff`` command.

Whole sign-off runs of the afternoon of 12-23
---------------------------------------------

Both levels ran whole again on ``build/t2`` (the same layouts as above), with
``patience = 3`` in both configurations, after the gate-level item's
'tool:' row had been added.

Partition (``signoff run signoff/xcm_part.toml -j 9 -D build=build/t2
--record``, started 15:04, ended after 12,499 s): ``SIGNOFF OPEN``, 27
checks pass, mutants open on the listed 'tool:' row::

   PASS  slack        84 of 84 items passed, 525 s
   PASS  gatesim      24 of 24 items passed, 8686 s
   PASS  power        3 of 3 items passed, 9837 s
   PASS  lvs          12 of 12 items passed, 11343 s
   OPEN  mutants      1 of 2 items passed, 11523 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 12499 s
   SIGNOFF OPEN xcm_part (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

The gate-level item that had timed out (the synthesized netlist's reset
test, seed 3) passed, so its 'tool:' row was removed. The mutants' control
item passed (17 of 20, 85% against 70%). The same five survivors as before
stay; ``patience = 3`` did not help them, since the command's equivalence
proofs still run under a 20-second CPU limit (``prlimit --cpu=20`` in each
proof's command file), and the row's reason now says so. Figures are those
of the morning's run: power 35.71 mW, setup +0.384 ns, hold +0.104 ns, drop
0.021%.

Top (``signoff run signoff/xcm_top.toml -j 6 -D build=build/t2 --record``,
started 15:50 beside the partition's run, ended after 11,169 s):
``SIGNOFF FAIL``, 27 checks pass, three fail::

   PASS  slack        96 of 96 items passed, 1692 s
   PASS  gatesim      24 of 24 items passed, 5928 s
   PASS  power        5 of 5 items passed, 5976 s
   PASS  ir           2 of 2 items passed, 6098 s
   ERROR lvs          10 of 11 items passed, 6252 s
           error inside/xcm_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  mutants      2 of 2 items passed, 9539 s
   ERROR drc          2 of 3 items passed, 11169 s
           error run: klayout exited with 1: ERROR: In .../drc/extra4.drc: '&': std::bad_alloc in Region::&
   FAIL  levels       0 of 1 items passed, 0 s
           fail xcm_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL xcm_top (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

All three misses come from running the two levels side by side, which was
done to fit both into one session: ``levels`` is judged at the start of a
run and ``lvs`` about 100 minutes in, and both read the partition's report,
which its own run (started 46 minutes earlier, 3.5 hours long) had not yet
written; and one of the kit's DRC rule files ran out of memory while nine
DRC processes of both runs shared the 48 GB. The rule files that ended
found no violation. The power and drop that this run reports (27.78 mW,
0.306%) leave out the partitions, for the same reason ("the power of
xcm_part is only what Liberty and power.macro_mw state"). The three items
stand in ``signoff/pending``. Lesson for the next whole runs: the top
starts only once the partition's report exists, and its DRC runs with no
other DRC beside it.

Other figures of the top's run: mutants 26 of 30 and 17 of 20 (pass),
coverage 99.2% of lines and 96.6% of branches, gatesim 24 of 24, crossings
17 of 17, electrical 37 of 37, clock latency 3.069 ns, 30,276 timed
endpoints.

After the partition's run had ended, two runs of the top were started on
the same files: ``--only power,ir,lvs,levels -j 4 --out
build/signoff_top_after`` (18:39) and ``--only drc -j 3 --out
build/signoff_top_drc`` (19:05). By landing (20:12) the first had passed
power (5 of 5, "each xcm_part counts with the 35.71 mW of its own run") and
ir (2 of 2); its VDD analysis log reads a worst drop of 4.29 mV, 0.36%, from
the ten taps, which is under 1.0% at 1.25 times as well (0.45%, scaled by
hand; ``scripts/ir_margin.py`` reads the run's report, which is written
only at its end, and was not run on it). Its lvs and levels, and the drc
run, had not ended; a stop ends them, so these items stay open.

Whole sign-off runs on a new machine, night of 12-23 to 12-24
-------------------------------------------------------------

The machine was replaced between sessions and its build folder was empty.
``make BUILD=build/t2 gds-xcm_part views-xcm_part`` (10.5 min) and ``make
BUILD=build/t2 gds-xcm_top`` (15.2 min) rebuilt final-2 from commit 8863b32
(flow of 4ee8b18, RTL 84300da). A fresh clone of 8863b32, run as CI runs it
with an empty home, passed 25 of 25 steps in 41.5 min, and its layouts equal
``build/t2`` byte for byte (SHA-256, first twelve digits)::

   xcm_part/final.gds  7840f08c35fe      xcm_part/final.v  618b63667fd9
   xcm_top/final.gds   b9c28972ee4c      xcm_top/final.v   1ff24bd7caea

Partition (``signoff run signoff/xcm_part.toml -j 10 -D build=build/t2
--record``, 21:39 to 00:20, 9,709 s, nothing else of sign-off beside it but a
drc run of the top) ended ``SIGNOFF OPEN``, 27 checks pass, the same figures as
the runs of 12-23 (power 35.708 mW, setup +0.384 ns, hold +0.104 ns, 82,480
timed endpoints), drc 3 of 3, lvs 12 of 12, gatesim 24 of 24; mutants stay
open on their 'tool:' row, 25 of 30 caught, the same five survivors. For
about 70 minutes after the activity run, the command's own process held one
core while every other job of the run waited. Its BIST power run (``--only
power,ir -D power_run=test=bist``) reads 41.789 mW, and ``scripts/ir_margin.py``
gives 0.027% at 1.25 times against 0.6%.

Top DRC
~~~~~~~

``--only drc -j 3 --out build/signoff_top_drc`` (21:53 to 23:41, started
while the partition's whole run was going, so that
``build/signoff/xcm_part`` held no report) ended in error again. This time
every log was read. Every rule file of the kit's deck but the wells one (front
end, back end and the six extra files) stopped with ``std::bad_alloc`` in a
Region operation, and their report databases hold nothing. The record of
12-23 above, that the rule files that ended found no violation, was wrong:
it read those empty databases. Only the wells file ran to its end (1,703 s,
17 GB, no marker).

The GDS that the check built held the partition's whole contents, the kit's
SRAM layouts among them: 20.3 million bit cells, 684 million Activ shapes
when flat (1,203 as drawn). The partition's own check takes those memories
out; its checked GDS has 438,000 Activ shapes. One extra file, run again alone
with the same command line, stopped the same way after 18 minutes, at 0.62 GB
resident with over 30 GB free. For a while this was taken for a fault of the
command and listed as a 'tool:' row. A stand-in script ran the kit's deck in
its deep mode, with the SRAMs taken out. Every table of its main deck ended,
with the 64 markers below. Its extra rules were stopped after 80 minutes to
leave memory to the whole run.

The whole run of the top showed the real cause (next section). With the
partition's passed report in place, the command takes ``xcm_part`` as a
black box ("black boxes, not checked inside: xcm_part"), and its rule
files ran through from 02:20 to 02:33. The partition is only checked inside when no
report of its own says that its drc passed. Both earlier failures came from
running the top's drc before that report existed. The 'tool:' row and the
stand-in script were removed again, since the command serves the top.

Both the whole run and the stand-in find one broken rule,
``topmetal2_pin_Offgrid``, 64 markers, on the pin shapes of the supply taps.
The taps sit at fifths of the die width (344.112, 1,032.336, 2,408.784 and
3,097.008 um; 1,720.56 is on the grid), so their edges are off the 5 nm
grid. The drawn bars under them are on the grid. The fix rounds each tap edge
to the manufacturing grid where the grid step places the pins. In a trial
build (``build/t3``) it moved 16 pin shapes by 1 to 2 nm, and the files
equal ``build/t2`` up to the routed stage, apart from those pins. The top's
scan-output ECO then came out different (the final DEF differs in 311,950
lines, the netlist in 1,104), so the fix waits for the next layout run, with
a whole run of the top after it. It is not in this commit. The miss stands in
``signoff/pending`` with its count.

Top whole run
~~~~~~~~~~~~~

``signoff run signoff/xcm_top.toml -j 10 -D build=build/t2 --record``,
started at 00:30, ten minutes after the partition's run had ended, with
nothing of sign-off beside it but the short power runs below. It ended after
7,433 s with ``SIGNOFF FAIL``: 28 checks pass, drc fails on the off-grid
pins, and levels is open because the partition's run is OPEN::

   PASS  slack        96 of 96 items passed, 953 s
   PASS  gatesim      24 of 24 items passed, 3521 s
   PASS  power        5 of 5 items passed, 3804 s
   PASS  ir           2 of 2 items passed, 6654 s
   PASS  lvs          10 of 10 items passed, 6874 s
           note: black boxes, not checked inside: xcm_part (passed in .../build/signoff/xcm_part/report.json)
   FAIL  drc          3 of 4 items passed, 7359 s
           fail rule/topmetal2_pin_Offgrid: 64 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is
           Offgrid (All features are on a drawing grid of 5 nm)' at (334.11, 6.00) in xcm_top, ...
           note: nothing fails under the pending row xcm_top:drc:run in signoff 1.6d: remove the row if its fault is mended
   PASS  mutants      2 of 2 items passed, 7433 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail xcm_part: build/signoff/xcm_part/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL xcm_top (not signed off): 28 passed; failed: drc; open: levels; not applicable: frozen, rebuilt, faults, record

Other figures: setup slack 0 ns (lockup latches, time borrowed), hold
+0.093 ns, 30,276 timed endpoints, power 170.61 mW at the workload with each
partition at 35.71 mW, crossings 17 of 17, electrical 37 of 37, clocks 44 of
44, coverage 3 of 3, mutants pass (survivors 2, 6, 16 and 29 of the main
draw, 90, 91 and 96 of the control). The lvs and levels items that the run
of 12-23 missed, because the partition's report did not yet exist, pass
(lvs) and are open on the partition's row (levels). Their rows in
``signoff/pending`` are gone. After the run, the drc row was changed from
the 'tool:' row to one on ``rule/topmetal2_pin_Offgrid``. No whole run has
judged that row yet. A drc run of the same layout (``--only drc -j 10
--out build/signoff_top_drc2``, 02:37) was started to judge it. It had not
reached its rule files by 03:05, and was stopped before landing, so the row is
unjudged.

Top power and drop
~~~~~~~~~~~~~~~~~~

With the partition's report in place, ``--only power,ir -D
power_run=test=bist --out build/signoff_bist/xcm_top`` and ``--only
power,ir --out build/signoff_top_power`` (both ``-D build=build/t2``) passed.
Each partition counts at its own run's 35.71 mW::

   build/signoff_top_power: power 170.61 mW, drop 0.357%
   build/signoff_bist/xcm_top: power 165.86 mW, drop 0.342%
   largest drop, build/signoff_top_power: at 1.25 times 170.61 mW it is 0.447%, limit 1.0%
   drop margin passes

(``scripts/ir_margin.py --limits signoff/xcm_top.limits.toml`` on the two
folders.) The sustained workload, not BIST, is the heavier at the top. Both
halves of the 1.25-times margin are now measured at both levels.
