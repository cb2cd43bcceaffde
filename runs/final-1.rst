final-1: the frozen RTL to GDS at both levels, with whole sign-off runs
======================================================================

What was run
------------

The RTL frozen at 84300da, through the flow of f82ceab into ``build/final``:
synthesis, floorplan, scan, placement, clock tree, routing, fill and GDS of
the partition, its LEF, GDS and three timing views from the routed layout,
and the same for the top with the partitions as blocks, followed by the
top's ECO on its routed database. The thread counts are those that
``flow/flow.mk`` now fixes (eight for synthesis, the partition and the
top's floorplan and placement, six for the top's clock tree, routing and
ECO). Then, on that build: flat timing of the whole chip in every mode and
corner, the gate-level scan, reset and BIST checks, the layout check, and
a whole ``signoff run`` at each level (``-D build=build/final``), the
partition first and the top beside it.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS, TNS, slow corner (the flow's own timing)
     - +0.007 ns, 0
     - -0.107 ns, -0.618 ns after the ECO (-0.247 and -1.753 before)
   * - Hold WNS
     - +0.101 ns
     - +0.052 ns
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Global-route overflow
     - none
     - none; the ECO's incremental route 22 gcell edges over by 22
       tracks, all with free tracks
   * - Boundary diodes
     - 98, one at each input port
     - 1,425, at each partition input and each gate a partition drives
   * - Cells, cell area, utilization
     - 48,864, 964,152 um2, 69.0%
     - 27,010, 452,303 um2, 34.0% (partitions apart)
   * - Synthesized cells
     - 35,543 (8,050 registers, 143 clock gates)
     - 15,880 (3,321 registers)

The top's remaining misses after the ECO are the response crossbar's
grant from one partition's ``rsp_valid`` and ``rsp_port`` into another's
``rsp_ready`` (-0.034 to -0.107 ns at the four partitions) and the expiry
merge's register of the chosen root (-0.002 to -0.047 ns). Both are timed
here through the partition's timing view. Flat timing, with every
partition's own netlist and parasitics, meets both.

Flat timing
-----------

``scripts/flat_timing.tcl`` on both final netlists and their extracted
parasitics, one session a mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow
     - Setup WNS fast
     - Hold WNS slow
     - Hold WNS fast
   * - func
     - +0.540
     - +2.490
     - +0.264
     - +0.051
   * - shift
     - +12.091
     - +16.473
     - +0.264
     - +0.051
   * - capture
     - +0.116
     - +2.030
     - +0.264
     - +0.051
   * - bist
     - +0.540
     - +2.490
     - +0.264
     - +0.051

Clock arrival at the rising-edge registers of ``clk``, slow corner: the
top's 3,220 registers 2.967 to 3.221 ns (mean 3.120), each partition's
8,057 within 0.331 ns, with means from 2.877 to 2.998 ns. At the fast
corner the top's mean is 1.425 ns and the partitions' 1.40 ns or so. The
flat timing uses one extraction of each level for both corners.

Gate-level checks
-----------------

``make gates`` on the routed netlists: every one of the 24 chains shifts
1,737 bits with the lengths that the chain lists give (1,480 or 1,481,
with 28 lockup latches); from an all-unknown start no control output is
unknown after the resets, ``port<p>_req_ready`` rises 516 edges after the
first edge out of reset on all four ports (stated: at most 530),
``ring_in_ready`` at the third ``ring_clk`` edge and the TAP answers from
its first edge; concurrent BIST reports all 28 macros good in 10,763
cycles. Each check first fails on its broken input.

Sign-off
--------

Both whole runs were started on ``build/final`` (the partition at 03:42,
the top at 03:55) and had not ended when this record was written. Every
check that had ended is listed below. The top's run read the configuration
as it stood at its start.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - lock, design, size, placement, structure
     - pass
     - pass
   * - grid, antenna, routing, macros, crossings
     - pass (routing not yet ended)
     - pass
   * - bench, coverage
     - pass
     - pass
   * - equiv, rtl
     - equiv pass; rtl not yet ended
     - error: the run's configuration named the partitions' scan inputs
       as inserted ports, which only top ports may be. With them held low
       instead (the committed configuration), a run of these two checks
       passes both
   * - parasitics, corners
     - pass
     - pass
   * - electrical
     - pass, 37 of 37
     - fail: 9 scan outputs without a port buffer (pending)
   * - slack
     - pass, 84 of 84 (every mode, slow, typical and fast corner)
     - fail: 95 of 96, capture-mode output setup at ``scan_out[23]``,
       -0.104 ns (pending); a later run of electrical and slack with the
       pending list reads OPEN
   * - clocks, constrained, exceptions, sdc
     - not yet ended
     - pass
   * - gatesim
     - not yet ended
     - pass, 24 of 24
   * - power, ir
     - not yet ended
     - pass: 27.4 mW, drop 0.30% (VDD) and 0.22% (VSS) from the ten taps;
       the partitions' current is left out until their own run reports it
   * - lvs
     - not yet ended
     - 10 of 11; the partition's layout needs its own clean DRC and LVS
   * - drc, mutants, levels, goals, record
     - not yet ended
     - not yet ended

Short excerpts of the top's run::

   FAIL  slack        95 of 96 items passed, 3099 s
           fail output_setup/capture/slow_1p08V_125C: -0.10416 ns (at least 0), u_part3/scan_out[5] to scan_out[23]; 1 of 212 endpoints miss, by 0.1042 ns in all
   PASS  crossings    17 of 17 items passed, 1621 s
   PASS  gatesim      24 of 24 items passed, 6023 s
   PASS  ir           2 of 2 items passed, 6158 s
   ERROR lvs          10 of 11 items passed, 6362 s
           error inside/xcm_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

and of the partition's::

   PASS  electrical   37 of 37 items passed, 874 s
   PASS  slack        84 of 84 items passed, 875 s
   PASS  equiv        6 of 6 items passed, 473 s

Not run: the BIST power runs and the drop at 1.25 times the heavier
workload at either level.
