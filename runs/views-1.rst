views-1: timing views true to their corners and carrying the scan arcs
======================================================================

What was run
------------

The flow of commit e6ab797 on a copy of the release 1.0 build (run record
signoff-3), with the thread counts that ``flow/flow.mk`` fixes and
``THREADS=6`` for everything else, one step at a time:

* ``make views-xcm_part``, which reran the partition's layout because the
  stamps hash the build folder's path. Its netlist, DEF, SPEF and chain
  list came out byte for byte as in signoff-3, and so did its LEF.
* ``make gds-xcm_top``: synthesis through routing, the routed ECO and the
  GDS of the top on the new partition views.
* ``signoff run signoff/xcm_top.toml -D build=BUILD --only slack,electrical
  --out BUILD/ci/top_slack``, the same for the partition into
  ``BUILD/ci/part_slack``, and ``--only corners`` at both levels.
* ``make flat-timing``, ``make boundary-timing``, ``make handoff`` and
  ``make handoff-check``.

Cause
-----

The partition's views were written from the nominal extraction with its
capacitance scaled by 1.12 and 0.88, and with ``test_mode`` and
``scan_en`` held low. ``scan_in`` and ``scan_out`` did carry arcs in those
views (setup and hold, and clock to output), but ``scan_en`` and
``test_mode`` had none. The top's own views came from the nominal
extraction at every corner.

Fix
---

The flow derives the maximum- and minimum-RC rules from its own rules and
the kit's corner spread (coupling 1.072 and 0.927, ground 1.146 and 0.860,
resistance 1.193 and 0.807 on average), extracts the partition's routed
database with each, and writes the slow view from the maximum-RC SPEF, the
fast view from the minimum-RC one and the typical view from the nominal
one. The hand-off copies these two SPEF files, so its partition SPEF and
views come from one extraction. The views read
``constraints/xcm_part/views.sdc``, which leaves the test controls free.
The top's hand-off views are written likewise from its own corner
extractions, with the case analysis on ``test_mode`` and ``scan_en``
taken out of the written functional constraints. Flat timing now reads the
corner extractions of both levels too.

Views
-----

Against views written the same way but with the test controls held low,
compared table entry by table entry at each corner:

* The partition's ``scan_en`` gets setup and hold arcs to ``clk``.
  ``test_mode`` gets none, because the partition leaves it unconnected.
* The partition's ``pop_valid`` hold arc (rising data) moves by 36, 23 and
  15 ps at the slow, typical and fast corners, and its ``root_due`` output
  arc by 21, 13 and 9 ps. Every other arc, ``rst_n`` included, is equal.
  Views written from ``views.sdc`` with ``scan_en`` held low after the port
  budgets were read equal the functional ones, so both moves come from
  ``scan_en`` being free and not from the budgets' reference register.
  The scan flop (``sg13g2_sdfrbp_1``) has clock-to-output arcs that hold
  only when ``SCE`` is high, which then count. The arc inside the
  partition that moves the ``pop_valid`` hold was not traced.
* The top's ``scan_out`` ports get arcs from ``clk`` and from
  ``test_mode``, and ``scan_en`` and ``test_mode`` get setup and hold arcs.
  Its ``rst_n`` recovery arc moves from -2.09 to 4.63 ns at the slow
  corner, and ``ring_rst_n``'s from 0.29 to 1.07 ns, since test mode takes
  both past their synchronizers. ``ring_in_data`` hold moves by up to 7.5
  ps, and the other arcs are equal.

The hand-off's partition views equal the flow's, which the top was built
with.

Top layout and timing
---------------------

The partition's mean clock latency in the views went from 1.634 to 1.662
ns, and the top balanced its partitions' pins against it. The top
synthesized to 17,612 cells (17,556 in signoff-3) and ended with 33,333
after the routed ECO (35,502), with 0 router markers. Its shift-mode hold
repair inserted 310 buffers at the clock stage (298), with the repair
settings unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - views-1
   * - Flow, top, routed ECO: setup, hold (ns)
     - -0.000, 0.139
     - 0.161, 0.113
   * - Sign-off slack, top: setup, hold (ns)
     - 0, 0.0600
     - 0.1963, 0.0016
   * - Sign-off slack, partition: setup, hold (ns)
     - 0.3081, 0.1115
     - 0.3081, 0.1115
   * - Sign-off electrical, corners
     - pass
     - pass at both levels
   * - Flat timing: worst setup, hold (ns)
     - -0.000, 0.079
     - 0.212, 0.000

The top's setup of 0 ns in signoff-3 was a path that borrowed time at the
lockup latch ``scan_lockup_0_3``, which in the new layout has another
driver. Its worst setup is now the partition's ``scan_out[2]`` into
``scan_lockup_20_2`` on the falling edge of ``clk`` (func, capture and
bist, slow). Its worst hold is the removal of ``u_core_reset.u_sync`` from
``rst_n`` in shift mode at the fast corner::

   1.0857 ^ input external delay      (reference register u_port2...head_word[34])
   1.1596 ^ u_core_reset.u_sync.stage2$_DFF_PN0_/RESET_B
   1.1823 ^ u_core_reset.u_sync.stage2$_DFF_PN0_/CLK
  -0.0743   library removal time
   0.0016   slack (MET)

In signoff-3 the same check passed by 60 ps with 0.178 ns from the pin to
the synchronizer, against 0.074 ns now. Flat timing reads it at +0.5 ps
and the hand-off's two-corner check at -2.0 ps. It is a path of the top
alone.

Boundary
--------

``make boundary-timing`` takes the worst slack through each of the 1,036
partition pins, through the views and flat, both on the flow's corner
extractions of both levels with the project's constraints (worst slack in
ns, and the pins where the views are worst; flat timing's worst is on the
same pins)::

   mode     corner setup views    flat hold views    flat  worst pins (setup, hold)
   func     slow         0.210   0.212      0.908   0.906  u_part3/scan_out[2], u_part3/root_deadline[2]
   func     fast         2.387   2.388      0.327   0.326  u_part3/scan_out[2], u_part3/root_deadline[2]
   shift    slow        12.165  11.879      0.908   0.906  u_part3/rst_n, u_part3/root_deadline[2]
   shift    fast        16.846  16.698      0.327   0.326  u_part3/rst_n, u_part3/root_deadline[2]
   capture  slow         0.210   0.212      0.908   0.906  u_part3/scan_out[2], u_part3/root_deadline[2]
   capture  fast         2.387   2.388      0.327   0.326  u_part3/scan_out[2], u_part3/root_deadline[2]
   bist     slow         0.210   0.212      0.908   0.906  u_part3/scan_out[2], u_part3/root_deadline[2]
   bist     fast         2.387   2.388      0.327   0.326  u_part3/scan_out[2], u_part3/root_deadline[2]

Output pins agree within 20 ps everywhere. 7,074 input pin checks differ
by more than 20 ps, flat timing always worse, for three causes found from
the paths and confirmed by timing both ways again with the derates taken
off:

* Derates. The views' setup, hold and recovery arcs hold the partition's
  clock tree and input logic underated, and the top's 5% derates apply to
  delay arcs only. On ``u_part0/req_data[0]`` (func, slow, hold) flat
  timing adds 1.717 ns of partition clock tree late and 0.626 ns of input
  logic early, so 5% of the underated 1.635 and 0.659 ns gives 115 ps,
  against 113 ps measured. This accounts for 36 to 289 ps at the slow
  corner and 36 to 116 ps at the fast one (the most on ``rst_n``, whose
  reset tree is longest). Timed again without derates in func and shift
  mode, only the two causes below are left over 20 ps.
* Clock latency under ``-ignore_clock_latency``. The bound from the ``tck``
  lockup latch into ``u_part0/scan_in[0]`` to ``[2]`` (func) ignores clock
  latency, but the view's arc holds the partition's clock latency, so the
  views read 1.6 to 1.7 ns (slow) and 0.66 to 0.69 ns (fast) more slack.
  Flat slack is still 6.30 ns or more.
* Port budget reference. In shift mode ``rst_n`` reaches the partitions
  from the port. ``at_mean_arrival`` picks its reference register among the
  registers in the session, the partitions' among them in flat timing, so
  the input delay moves by 30 ps at the fast corner (setup -30, hold +30).

Hand-off
--------

``make handoff`` built every file of both levels and passed the gate-level
BIST. ``make handoff-check`` passed: 16 of 16 mode and corner pairs the
same, the broken SDC failing as it should. The manifest gives the view
prefixes ``f72d61b848c98535`` (partition, slow) and ``41b8a0aebb07c007``
(top, slow).

Open
----

* The top's shift-mode hold at the fast corner passes by 1.6 ps in
  sign-off. Any rebuild of the top may take it below zero, so the final
  build must be read for it, and flat timing with it.
* The input check arcs carry no derate inside the block. They read up to
  289 ps (setup) and 150 ps (hold, slow) optimistic against flat timing.
  The worst boundary paths of func, capture and bist are outputs, which
  agree.
* Sign-off extracts the top itself and takes its maximum and minimum RC as
  the flow's nominal capacitance times 1.12 and 0.88 (its corners check
  says so), while the partition's views and flat timing take the derived
  rules, which also scale resistance. The boundary table is on the flow's
  extractions, so the top's side of it differs from sign-off's by that.
* The whole sign-off runs, the record and the layout, gate-level and
  equivalence checks were not run on this build.
