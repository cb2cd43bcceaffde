handoff-1: hand-off of final-2 to the chip
==========================================

What was run
------------

``make handoff``, ``make handoff-check`` and ``make handoff-test`` with
``THREADS=2``, on the final files of run final-2 (RTL 84300da, flow of
4ee8b18) placed in the build folder as the Makefile lays them out. The
hand-off copies of the GDS and final netlists have the SHA-256 prefixes
that the run record final-2 gives (``7840f08c35fe`` and ``b9c28972ee4c``
for the GDS, ``618b63667fd9`` and ``1ff24bd7caea`` for the netlists). The
partition's timing views and abstract, written again by the flow's view
step, equal byte for byte those that the top was built with.

Extraction corners
------------------

The kit's OpenRCX rule files for minimum, nominal and maximum RC disagree
with the rules that the flow extracts with. On the partition, the kit's
nominal file gave 2,101.6 pF of total net capacitance and the flow's
714.1 pF, with the same layout and command. The corner files are therefore
used only for their spread: each entry of the flow's rules is scaled by the
ratio of the same entry in the kit's corner file and its nominal file.

.. list-table::
   :header-rows: 1

   * - Partition, total over 49,264 nets
     - Capacitance (pF)
     - Resistance (kohm)
   * - Flow's rules (the final extraction)
     - 714.1
     - 12,122
   * - Maximum RC, derived
     - 810.2
     - 12,402
   * - Minimum RC, derived
     - 621.4
     - 11,842
   * - Kit's maximum file as it stands
     - 2,340.7
     - 12,421

Constraint check
----------------

Abridged from ``build/handoff/check/summary.txt``, written by ``make
handoff-check`` (worst slack in ns, endpoints counted by path group and
pin; the written and the project's constraints read the same in every
row)::

   level     mode     corner  setup    hold    setup endpoints  hold endpoints  differing
   xcm_part  func     slow    0.2183   0.2757  20620            20620           0
   xcm_part  func     fast    0.8987   0.1043  20620            20620           0
   xcm_part  shift    slow    14.9250  0.2757  20620            20620           0
   xcm_part  shift    fast    17.8335  0.1043  20620            20620           0
   xcm_top   func     slow    0.0000   0.2600  7617             7535            0
   xcm_top   func     fast    1.0177   0.0940  7617             7535            0
   xcm_top   shift    slow    11.4119  0.2600  7575             7569            0
   xcm_top   shift    fast    16.0940  0.0940  7575             7569            0
   xcm_top   capture  slow    0.0000   0.2600  7634             7317            0
   16 of 16 mode and corner pairs the same

Capture and BIST read as func in the partition, and BIST as func at the top.
The broken SDC of the check (``set_clock_uncertainty -hold`` of ``clk``
raised from 0.05 to 0.15 ns in the top's func SDC) failed it, as it
should::

   xcm_top  func  slow  hold written 0.1600  source 0.2600  7251 endpoints differing  DIFFERS
   xcm_top  func  fast  hold written -0.0060 source 0.0940  7251 endpoints differing  DIFFERS
   the written constraints differ from the project's in 2 mode and corner pairs

Read one corner a session, the project's constraints pick their reference
registers at that corner alone. The worst slacks then moved by 1.3 ps at
most, and single endpoints by up to 24.4 ps in the partition and 74.3 ps at
the top (``port2_req_ready`` hold, slow corner).

The first version of the written SDC named the slow library in every
``set_driving_cell``, as the timer writes it with two corners loaded, and a
session of the fast corner alone refused it. The driving
cells now name no library, as in the project's constraints.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Scan order
     - 6 partition chains of 1,341 and 1,342 flops, 24 top chains of 1,480
       and 1,481 with 52 lockup latches; every hop traced in the final
       netlists, through buffers, inverter pairs and the 24 scan output
       gates; both DEF lists read back with 6 and 24 chains
   * - Netlists with supplies
     - partition 48,871 instances (98 antenna diodes besides the final
       netlist's), top 27,130 (1,428 diodes), each on ``VDD`` and ``VSS``
   * - Gate-level BIST (``make gates-bist`` on the hand-off netlists)
     - 28 of 28 macros tested and good, 10,763 cycles; with
       ``HANDOFF_BIST_FAULT_TARGET=gates-bist-fails`` and the macros 4, 11,
       18 and 25 expected, the broken run read exactly those as failed
   * - Step times
     - every session of ``make handoff`` took 0 to 11 s; the whole target
       took 1.5 to 2.2 minutes from an empty hand-off folder, the check
       (49 sessions) 1.0 to 2.4 minutes and the tests 3 s, the longer times
       beside other jobs on the machine

Not checked
-----------

- No faulty memory array was simulated: the bench's faulty-memory run is
  not yet part of ``make gates-bist``, and the hook stays empty by default.
- The abstracts and GDS were not run through a chip-level DRC or LVS.
- The derived RC corners were not compared with a calibrated extraction.
