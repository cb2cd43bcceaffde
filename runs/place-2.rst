place-2: supply taps on the manufacturing grid, port buffers and scan tails beside their pins
=============================================================================================

What was run
------------

The flow of commit 857ab95 on the RTL of 84300da, with the thread counts
that ``flow/flow.mk`` fixes: ``make gds-xcm_part views-xcm_part`` and then
``make gds-xcm_top``. The partition's GDS, netlist, DEF, LEF, timing views
and chain list came out byte for byte as in final-2, and so did the top's
synthesized netlist; only the top's layout changed. Sign-off's routed
checks of the top (lock, constrained, sdc, exceptions, macros, grid,
routing, antenna, slack) then ran on it, and the layout check on both
placed levels. Commit 707e443 changes only a comment of the placement
library since; the stages rerun on it, since their stamps hash the files.

Cause
-----

The top's whole sign-off run of 12-24 failed DRC on 64 markers of
``topmetal2_pin_Offgrid``. The grid step centred the supply taps at fifths
of the die width (344.112, 1,032.336, 2,408.784 and 3,097.008 um), so the
edges of 16 tap pins lay off the 5 nm grid.

The legalizer keeps every cell out of the regions that it does not belong
to, whatever the region's type. The port queues' regions fill the band's
upper part from edge to edge, so at placement the port buffers of the
north pins were pushed down to the row under those regions, 222 um from
their pins at the median and up to 309 um. The scan outputs had no port
buffer at all, since port buffering leaves out the ports that the
functional constraints hold constant. The routed ECO then ended each chain
on a register beside the west-edge pins, but legalized its new cells with
every other cell locked: the only free sites lay east of the control
region, so tails, exit latches and scan-output buffers ended 400 to 550 um
from their pins.

Fix
---

The taps are now centred on the grid point nearest each fifth, the straps
on the grid point at or below the middle of their partition pin, the
partition's TopMetal1 pitch is rounded up to 10 nm, and the floorplan stops
on any supply shape or pin off the grid. The power sources of the top's
sign-off configuration moved with the taps.

At placement every port buffer is moved to its pin before the first legal
placement and joins the region that holds the pin, and the held ports get
a buffer at the pin as well. After the first spread, placement picks the 24
tail registers (rising-edge ``clk``, outside synchronizers, 3 ns of setup
slack at both ends, nearest the scan outputs), stitches each chain through
a lockup latch after its segment to its tail, and fixes each scan output's
gate, tail, latch and tie in a row beside its pin before the timing-driven
placement. The routed ECO keeps only its rounds of repair on extracted
wires.

Moving the tails and port buffers changed the timing-driven placement, and
in the first trials the clock stage left the response grant path (a
partition's ``rsp_valid`` through the crossbar into another partition's
``rsp_ready``) 1.1 to 3.6 ns short. Its report showed the cause: the
partition's output drove 0.14 pF of wire and took 4.3 ns from the clock
pin, against 3.0 ns at 0.05 pF behind a buffer in final-2. Each partition
output whose net reaches farther than 200 um now gets a buffer at its pin
(418 of them).

Figures
-------

The flow's own timing is at the slow corner with its aim of 1.01 times
sign-off. Distances are from pin centre to cell centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2
     - place-2
   * - Supply shapes and pins off the 5 nm grid, top
     - 16 tap pins of 57,283 shapes (64 DRC markers)
     - none
   * - Port buffers at placement: median, farthest, beyond 80 um
     - 222 um, 309 um, 397 of 501 (scan outputs and ``scan_en`` unbuffered)
     - 45 um, 145 um, 2 of 527
   * - Port buffers in the final layout
     - 249 um, 980 um, 485 of 530
     - 46 um, 943 um, 56 of 530
   * - Scan tails, exit latches: farthest from the scan output
     - 509 um, 553 um (routed ECO)
     - 39 um, 52 um (placement, the same in the final layout)
   * - Setup WNS, TNS placed
     - +0.631 ns, 0
     - -0.000 ns, 0
   * - Clocked
     - +0.062 ns, 0
     - -0.000 ns, 0
   * - Global routed
     - -0.824 ns, -13.963 ns
     - -1.188 ns, -8.188 ns
   * - Routed
     - -0.247 ns, -1.753 ns
     - -0.000 ns, 0
   * - After the routed ECO (final)
     - -0.406 ns, -7.027 ns
     - -0.000 ns, 0
   * - Hold WNS, final
     - +0.050 ns
     - +0.064 ns
   * - Gcell edges over capacity in the route stage's congestion report
     - 12
     - 2 (by 3 tracks, beside a partition's pins)
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Top cells, cell area
     - 27,126, 454,103 um2
     - 26,573, 454,888 um2
   * - Lockup latches, chain lengths
     - 52, 1,480 and 1,481
     - 52, 1,480 and 1,481
   * - Route and ECO stage times
     - 264 s, 617 s
     - 121 s, 21 s

Report lines of the final layout::

   stage eco_routed
   wns_slow -0.000
   tns_slow 0.000
   hold_wns 0.064
   router markers 0, wiring faults 0

Sign-off's routed checks of the top (``--only
lock,constrained,sdc,exceptions,macros,grid,routing,antenna,slack``) pass,
with lock not applicable in this checkout::

   PASS  grid         7 of 7 items passed, 83 s
   PASS  routing      6 of 6 items passed, 139 s
   PASS  slack        96 of 96 items passed, 224 s
   PASS  constrained  33 of 33 items passed, 336 s
   figures: ... setup_slack_ns=0 hold_slack_ns=0.013663 timed_endpoints=30272 ...

Sign-off's electrical check, run on its own (``--only electrical``),
passes 37 of 37 items, among them a buffer at each port that switches.

The floorplan's own grid check was seen to fail once: on a copy of the
flow with the taps at the old fifths of the width and the taps' own guard
taken out, the top's floorplan stopped with "16 of 57283 supply shapes off
the manufacturing grid", the 16 tap pins of final-2.

Setup slack is 0 at the lockup latches, which borrow time, as in final-2.
The worst hold slack fell from +0.093 ns to +0.014 ns, in shift mode at the
fast corner; every other mode keeps +0.087 ns or more there.

What failed or went unchecked
-----------------------------

The layout check fails the placed top on two port buffers: that of
``port2_req_ready`` at 145 um and that of ``port3_req_data[42]`` at 81 um.
The placement's timing repair moved the first along a late path, and the
second was legalized along the crowded top row. Later stages move more: in
the final layout 56 port nets have their first cell over 80 um from the
pin, among them the roots of the ``ring_clk`` and ``tck`` trees, hold
cells, and input buffers that the clock stage's repair moved along late
paths (``scan_in[11]`` at 943 um). Keeping the port buffers at their pins
through repair was tried five times (fixed before the first legal
placement, moved back after the placement's repair, fixed from the end of
placement): each time the clock stage left the response grant path 1.0 to
1.3 ns short, and with the buffers fixed from the end of placement the
final layout was 0.97 ns short. They stay movable, and the check holds the
placed layout only.

The partition's scan enable keeps repair's buffer 297 um from its pin, and
the check does not hold the partition's port buffers: a port buffer at that
pin moved the partition's routed setup slack from +0.007 ns to -0.076 ns
in one run, so the partition was left as in final-2.

DRC of the new GDS was not run. Sign-off's drc check of the top reads the
partition's whole-run report, which this build folder does not hold, and
without it the check takes in the kit's SRAMs flat and runs out of memory
(final-2). The ``topmetal2_pin_Offgrid`` row therefore stays in
``signoff/pending``.

Gate-level simulation, equivalence, flat timing and the whole sign-off runs
were not repeated on this layout.
