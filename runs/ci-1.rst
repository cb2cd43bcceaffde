ci-1: the whole CI run on a fresh clone
=======================================

What was run
------------

``bash .ci/run`` on a fresh clone of commit b30df9f, with an empty home
folder and ``CI=true``, on 15 cores with four threads a step. It took 3 min
30 s. All 14 steps passed: the lock check, the testbench of each level under
``signoff run --only lock,design,bench``, synthesis, floorplan and
placement of both levels, the partition's views, ``signoff run --early`` on
each placed DEF, the layout check and its own test, and the equivalence of
each placed, scan-stitched netlist with the RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Scan flops
     - Utilization
     - WNS slow (ns)
     - TNS (ns)
   * - ``xcm_part``
     - 35,373
     - 41,339
     - 8,046
     - 61.8%
     - +0.534
     - 0
   * - ``xcm_top``
     - 15,994
     - 18,177
     - 3,294
     - band only
     - +0.555
     - 0

Slack is at placement with ideal clocks, the constraints' 5% derate and
uncertainty. The worst top paths run from the core reset synchronizer to
the BIST sequencer's result registers. The worst partition path is the
handle-state memory's read into its read register.

Lines from the sign-off reports::

  PASS  bench        17 of 17 items passed, 62 s
  figures: bench_lookup_latency_cycles=10 bench_partition_ops_per_kcycle=499 bench_random_ops_per_kcycle=1753 bench_bist_cycles=10763
  PASS  constrained  33 of 33 items passed, 79 s          (xcm_part, early)
  PASS  sdc          38 of 38 items passed, 80 s          (xcm_part, early)
  PASS  sdc          44 of 44 items passed, 37 s          (xcm_top, early)
  figures: timed_endpoints=29856 exceptions=24 excepted_endpoints=896 max_delays_ns=8 multicycles=3

What failed or went unchecked
-----------------------------

Nothing failed. The early runs note that the ``trst_n`` multicycle needs the
project's own proof; the TAP asserts in every bench run that its output
flop loads its reset value in Test-Logic-Reset, which is what the multicycle
rests on. Clock trees, routing, hold, power, IR drop, coverage and mutants
were not run.
