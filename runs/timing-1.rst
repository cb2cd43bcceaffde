timing-1: the flow's timing of final-2's top against sign-off's
=================================================================

The flow's report of final-2's routed top reads WNS -0.406 ns and TNS
-7.027 ns at the slow corner, on the response grant from one partition's
``rsp_port`` into another's ``rsp_ready`` and on the expiry merge's
``chosen`` register. Sign-off passes every mode and corner of the same
layout (setup 0.000 ns at the lockup latches, which borrow time, hold
+0.093 ns). Nothing of the layout was run again: the routed databases,
extractions and views of ``build/t2`` were copied and timed again.

Cause
-----

The two timers agree on the clock paths, the derates, CRPR, the partition's
Liberty arcs and the constraints, which both read from the functional SDC.
They differ in the router's timing aim, which the constraints hook sets
(Tools, section Layout hooks) and which the routed database keeps. Its
default coupling factor of 2 puts late edges off by the coupling to
neighbours that switch in the same window. Sign-off times by the tables
alone with every coupling to ground. The response nets between the
partitions run about 650 um from a partition pin, and 69% of their wire
capacitance couples to neighbours (``_1677_``: 0.100 pF of 0.145 pF), so
the partition's clock-to-output grows from 3.028 ns to 3.697 ns under the
aim. The coupling factor alone moves the path by 1.169 ns. It depends on
which wires run beside these nets, which may be why earlier placements
swung the path to -2.4 ns in the flow. That layout was not timed here.

The same aim was active when the partition's views were written, since
they are written from the partition's routed database. Sign-off reads
those views at the top, so its own figure for the round trip is 0.23 ns
below flat timing of both netlists with sign-off's extractions (+0.767
against +0.997 ns).

Sign-off is right for this project. A fresh OpenSTA session on the top's
DEF, sign-off's slow extraction, the partition's slow view and the
functional SDC gives its figures to the picosecond (WNS 0.000 ns, hold
+0.269 ns, ``u_part0/rsp_ready`` +0.727 ns, ``chosen[7]`` +0.530 ns).

Report lines
------------

The flow's report (final-2, routed ECO)::

     6    0.163    0.522    3.697    4.837 ^ u_part1/rsp_port[1] (xcm_part)
                   0.068    0.095    8.397 v u_part0/rsp_ready (xcm_part)
                           -0.878    7.990   library setup time
                                    -0.406   slack (VIOLATED)

OpenSTA on the same DEF, the flow's own extraction and the same views,
without the aim::

   0.163    0.522    3.028    4.169 ^ u_part1/rsp_port[1] (xcm_part)
            0.068    0.023    7.111 v u_part0/rsp_ready (xcm_part)
                    -0.878    7.990   library setup time
                              0.879   slack (MET)

Sign-off's slow functional record::

   slack  max  setup  0  0.726958  u_part0/rsp_ready  u_part3/rsp_port[0]
   slack  max  setup  0  0.530455  u_expiry_merge.chosen[7]$_DFFE_PP0P_/D  u_part0/root_deadline[1]

Slack of the path under each change of input
--------------------------------------------

The path is ``u_part1/rsp_port[1]`` to ``u_part0/rsp_ready``, functional
mode, slow corner. Each row changes one input of the row before it, unless
it names another row. Rows 3 to 6 each change one setting of the aim of
row 2.

.. list-table::
   :header-rows: 1

   * - Row
     - Inputs
     - Slack (ns)
     - Top WNS, TNS (ns)
   * - 0
     - the flow's report
     - -0.406
     - -0.406, -7.027
   * - 1
     - a fresh session of the router on the DEF, the flow's SPEF at slow
       and fast, the partition's slow and fast views, the functional SDC and
       the constraints hook's aim
     - -0.406
     - -0.406, -7.027 (hold +0.050, as the flow)
   * - 2
     - slow corner alone
     - -0.406
     - -0.406, -7.151
   * - 3
     - row 2, factor on late data 1.0 in place of 1.01
     - -0.335
     - -0.335, -4.700
   * - 4
     - row 2, no extra delay for gates that wait on other inputs
     - -0.356
     - -0.356, -5.623
   * - 5
     - row 2, fixed port delays
     - -0.406
     - -0.406, -7.151
   * - 6
     - row 2, coupling factor 1
     - +0.763
     - 0.000, 0
   * - 7
     - row 2, no aim (tables alone)
     - +0.878
     - 0.000, 0
   * - 8
     - OpenSTA in place of the router
     - +0.879
     - 0.000, 0
   * - 9
     - the flow's SPEF at the slow corner's capacitance (1.12 times)
     - +0.729
     - 0.000, 0
   * - 10
     - sign-off's slow extraction in place of the flow's, which is sign-off
     - +0.767
     - 0.000, 0 (hold +0.269)
   * - 11
     - row 10, views written without the aim
     - +1.204
     - 0.000, 0
   * - 12
     - row 11, views written from the slow corner's capacitance
     - +1.127
     - 0.000, 0
   * - 13
     - flat timing, both netlists with sign-off's extraction of each level
     - +0.997
     - 0.000, 0

Derates and CRPR are the same in both timers. Without the derates the path
reads +1.100 ns (row 10), and without CRPR +0.698 ns, but both timers apply
the SDC's 5% and the same 0.066 ns of reconvergence credit.

Fix
---

The final reports of a routed stage now read the extraction back from the
written SPEF, each corner from its own copy (1.12 times the capacitance at
slow, 0.88 at fast, as sign-off takes it), read the constraints again on
those wires, and are timed by the tables alone through a report hook. The
partition's views are written the same way. The repair steps keep the
constraints hook's aim. ``make retime-LEVEL`` reports a routed level again
without any layout step.

The copies of ``build/t2`` timed again with the fix:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - The flow before
     - The flow with the fix, final-2's views
     - The flow with the fix and new views
     - Sign-off
   * - Top WNS, TNS
     - -0.406, -7.027
     - 0.000, 0
     - 0.000, 0
     - 0.000
   * - Top hold (fast)
     - +0.050
     - +0.092
     - +0.092
     - +0.093
   * - ``u_part0/rsp_ready``
     - -0.406
     - +0.688
     - +1.023
     - +0.727
   * - ``chosen[7]``
     - -0.333
     - +0.505
     - +0.696
     - +0.530
   * - Partition WNS
     - +0.007
     - +0.258
     - +0.258
     - +0.384

With the new views, OpenSTA on sign-off's extractions reads the top's hold
at +0.093 ns and its setup at 0.000 ns, as before. The partition's mean
clock arrival at slow moves from 1.7085 ns to 1.7788 ns, which the top's
tree balances against in the next layout run.

The round trip when timed right
-------------------------------

The round trip from a partition's ``rsp_valid`` or ``rsp_port`` through the
response crossbar into another partition's ``rsp_ready`` is not the top's
worst path in any reading but the aim's:

.. list-table::
   :header-rows: 1

   * - Reading
     - Worst register path (ns)
     - Round trip from ``rsp_port``, ``rsp_valid`` (ns)
   * - Sign-off, final-2's views
     - +0.530, ``u_part0/root_deadline[1]`` to ``chosen[7]``
     - +0.727, +0.837
   * - OpenSTA, sign-off's extraction, new views
     - +0.590, ``port2_req_valid`` to ``u_port2.in_data[50]``, with ``chosen[7]`` at +0.721
     - +1.099, +1.160
   * - Flat, sign-off's extractions
     - +0.526, each partition's ``u_state.u_sram.read_data[0]``, with ``chosen[3]`` at +0.750
     - +0.959, +1.029

Not checked
-----------

- The repair steps still time with the coupling factor of 2. Whether a
  layout repaired by the tables alone meets sign-off with the same margin
  needs a layout run.
- The partition's own report reads +0.258 ns against sign-off's +0.384 ns
  at its output ports. The arrival at ``rsp_port[0]`` is the same
  (2.929 ns), but the router's session picks another reference register
  for the port budgets through the same procedure of sign-off's SDC
  library (clock at 1.757 ns against 1.941 ns), also with one corner
  loaded and with the aim off. OpenSTA on the same SPEF reads +0.354 ns.
- Views are written without derates, and the top derates only their delay
  arcs, so the partition's internal capture path of each setup check goes
  without its early derate at the top. Row 12 reads 0.13 ns better than
  flat timing for that reason, most likely. Flat timing stays the check of the partition
  boundaries.
- Flat timing still reads the nominal SPEF at both corners.
- The -2.4 ns of the earlier placement was not timed again.
- Only the functional mode was timed again. The fast corner was timed for
  hold alone.
