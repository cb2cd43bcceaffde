ports-1: the top rebuilt for the core reset change
==================================================

What was run
------------

The top's layout from synthesis to GDS, five times, each in a build folder
of its own with the layout steps' fixed thread counts (``make
gds-xcm_part views-xcm_part gds-xcm_top``, ``BUILD`` set to the folder),
then on each: ``make flat-timing``, the layout check, and ``signoff run
signoff/xcm_top.toml --only slack,corners,parasitics`` (with
``electrical`` from build B on). The partition's RTL did not change, and
each of its rebuilds (the library changes below reach its stages' inputs)
gave a layout, views and GDS equal by SHA-256 to release 1.1's: GDS
``98bd2c8e2fa9cf25``.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow as at
     - Flat timing, shift hold (slow, fast)
     - Sign-off slack and electrical
   * - A
     - commit 0c590d3 (the RTL change alone)
     - -0.055 ns, +0.032 ns: the core reset synchronizer's removal
     - slack passed, hold +0.045 ns; electrical not run
   * - B
     - A, with the hold modes' constraints read alone in the clock stage
     - +0.055 ns, +0.096 ns
     - slack passed, hold +0.102 ns; electrical failed: u_part1/root_deadline[30]
       drove 312.1 fF, its limit 300 fF
   * - C
     - B, with partition output buffers in the region at their pin
     - -0.087 ns, -0.030 ns: the core reset synchronizer's removal
     - slack passed, hold +0.009 ns
   * - D
     - C, with port ends padded again in the route stage
     - not run: the stage's constraints were wrong (below)
     - not run
   * - E
     - C, with port ends padded before the hold repair and kept (commit fe90ea8)
     - +0.321 ns, +0.112 ns; every mode and corner passes
     - slack 96 of 96, hold +0.130 ns; electrical 37 of 37

Causes
------

A: the clock stage repaired shift-mode hold with the shift constraints read
over the functional ones in one session. The functional constraints' hold
false paths from ``rst_n``, ``ring_rst_n`` and between the clocks stayed
in force, so neither the hold repair nor the padding of port ends saw the
reset synchronizers' removal checks. Read in a session of its own, the
shift constraints showed the core synchronizer's removal at +0.056 ns slow
and -0.017 ns fast in the clocked database. Release 1.1's flat timing had
passed there by placement alone.

B: the flow buffers each partition output whose net reaches over 200 um at
the pin, but the buffer joined no region, and where a port queue's region
lay over the pin the legalizer pushed it out: in A, 120 of 272 such buffers
stood over 80 um from their pins, up to 716 um. In B one of them left 0.31
pF on a partition output whose view allows 0.30.

C: with its exceptions taken back, the shift-mode hold repair mended the
synchronizer's removal with two cells on the ``rst_n`` trunk, which the
route stage's capture-mode setup repair then took off, since that trunk
feeds the capture-mode recovery paths to every register.

D: reading the shift constraints in the route stage and then the
functional ones again left shift's 20 ns input delays in force (the
constraints add up in a session), and the route stage then reported -17.6
ns on ``rst_n`` recovery. The build was dropped, and no route-stage step
reads a hold mode's constraints.

Flat timing and the flow differ for these ends because flat timing counts
the port budgets from the mean clock arrival over every register, and the
partitions' registers arrive 0.1 to 0.3 ns before the top's own after
routing (slow corner: top 3.457 ns, partitions 3.152 to 3.323 ns in E),
while the flow and sign-off count from the top's own registers.

Changes kept
------------

- Partition output buffers join the region at their pin and stay FIRM once
  legal; in E all 446 lie within 28.3 um of their pins. The layout check
  fails one over 80 um, and was seen failing on A's placed top (120 beyond,
  farthest 715.9 um).
- A hold mode's constraints are read after every exception that starts at a
  port or a clock is taken back.
- In the clock stage each input port's end short of 0.4 ns in a hold mode
  gets a delay cell at its pin before the hold repair, and again after it;
  the cells are dont_touch. In E: 1,121 cells (687 and 434 in two rounds),
  and the hold repair then ended within its buffer limit with 4,927 cells,
  where it had stopped at its limit of 5,125 in C.

The top of E has 33,527 standard cells in its final netlist, 5,467 of them the hold
repair's and 1,121 the port ends' delay cells (A: 32,909 cells, 5,760 and
8).
