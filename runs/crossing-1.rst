crossing-1: a core reset against the read data and BIST results crossings
=========================================================================

What was run
------------

Sign-off's bench alone, ``signoff run signoff/xcm_top.toml -j 3 --only
lock,design,bench``, on two commits:

- dd6b2c6: the bench with its two new reset cases, on the RTL of release
  1.1 (a separate checkout, so its lock check had nothing to compare and
  read N/A);
- a64c3f1: the mended RTL of commit 0c590d3, with the bench's counts
  printed as plain lines, in the project's own folder.

The new cases:

- ``crossing_read_reset`` (run ``test=ring``): a read of ``ID`` is sent
  once without a reset to measure its span from the data word's entry to
  the answer, then once for each 2 ns of that span and one step beyond it,
  with a core reset of 80 ns that starts 0, 2, 4 ... ns after the data
  word's entry: 72 points, so the span measured 140 to 142 ns. Only ``ERROR`` with data
  zero or ``OK`` with 0x5843 is accepted, and the sweep must give both.
- ``bist_capture_reset`` (run ``test=resets``): seven BIST runs, each with
  a read data bit of macro 2 held stuck so that the run fails it; after
  each, a capture of ``BIST_STATUS`` or, alternately, of ``BIST_RESULT``
  for macro 2, with a core reset of 80 ns that fell 5, 25, 45 ... 125 ns
  before the capturing edge of ``tck``. Only the run's own result (done,
  not running, its length; macro 2 tested and failed) or none (all zero) is
  accepted, both must be seen, and a later read must give not done.

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - ``test=ring``
     - ``test=resets``
     - Bench
   * - dd6b2c6 (release 1.1 RTL)
     - FAIL: ``register 00 reads 0000, expected 5843`` (eight errors, the
       first at cycle 62127)
     - FAIL: ``BIST_STATUS captured done 1 running 0 length 0`` at leads
       5, 45 and 85 ns, ``BIST_RESULT of failed macro 2 captured 10`` at
       25 and 65 ns; 0 of the run's own result, 2 of none
     - 15 of 17 items
   * - a64c3f1
     - PASS: 72 points, 54 ``OK`` with 0x5843, 18 ``ERROR`` with zero
     - PASS: 5 of the run's own result, 2 of none
     - 17 of 17 items

The other ten runs passed on both commits with the same figures (latency 11
cycles, 500 operations per 1000 cycles, BIST 10,763 cycles). The bench's
runs took 45 s in all, against about 40 s before; sign-off notes that over
40 s slows its gate-level and mutant checks.

Cause
-----

The register file registered its read data and ``NO_REG`` flag with the
acknowledge, and its core reset cleared both. The ring node takes the data
in ``ACCESS`` as soon as it sees the acknowledge through its two-stage
synchronizer while it still sees the core alive. A reset that fell after
the acknowledge had entered the synchronizer cleared the data, and the node
saw the fall of ``alive`` only two ``ring_clk`` edges later, so it answered
``OK`` with zero. The BIST sequencer cleared its length and failure bits
with the core reset in the same way, while the TAP still saw ``done`` high
for two ``tck`` edges, so a capture there read done with length zero and
every macro passed.

Change
------

Commit 0c590d3: ``rdata`` and ``no_reg`` in the register file and
``length_result`` and ``fail_result`` in the BIST sequencer leave the core
reset. The first change only at an access, which starts only after the node
has seen the previous acknowledge fall; the second only as ``done`` rises at
the end of a run. The TAP reads the length and the macro results only while
it sees ``done`` and no run, and zero otherwise, so after the reset it reads
a completed run as not done, with length zero. The partition's RTL did not
change.
