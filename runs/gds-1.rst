gds-1: one top cell and repeatable bytes in the merged GDS
==========================================================

What was run
------------

The GDS of both levels was built twice from release 1.0's routed databases
(the partition's ``routed.odb`` and the top's ``eco_routed.odb``, copied
from the build of signoff-3) with commit 0b15b53, whose merge step is that
of commit 1f09c22. Each build ran the two commands of the ``final.gds``
rule in ``flow/flow.mk``, the router's gds stage (``flow/lib/gds.tcl``)
and then::

   python3 flow/lib/gds_merge.py build/LEVEL/own.gds build/LEVEL/gds_sources.txt build/LEVEL/final.gds

first for the partition, whose result was copied to
``build/xcm_part/views/xcm_part.gds``, then for the top. They were run by
hand as the rule runs them, on two cores, because the build folder held only
the routed databases and make would have redone the earlier stages. Each
build's two files were put in a folder of their own and listed with
``python3 scripts/handoff/manifest.py RUN xcm_part xcm_top -o MANIFEST``.

Cause
-----

The merge step walked every cell under a memory bottom up and copied each
cell whose name was new before it reached that cell's parent. Where the
parent was a control cell that an earlier memory had already brought with
the same shapes, the merge took the existing cell, and the children copied
under the later file's own names were left with nothing placing them. Of
the 83 cells left so in the partition's GDS, 47 came from the 64x64
memory's file and 36 from the 256x16's (the merge log's cells added fall
from 54 to 7 and from 57 to 21). The top's GDS takes only what ``xcm_part``
places, so it had one top cell already.

The writer's default puts the time of writing into the library and every
structure header. Two merges of the same ``own.gds`` two seconds apart gave
``b5bc00b91b079c47`` and ``04addad5b2cbb928``.

The router's stream is repeatable. Two gds stages on the same database gave
the same bytes at both levels, equal to release 1.0's ``own.gds`` as well
(``68f102e6af1bdf92`` for the partition, ``70fab969cb80ab64`` for the top),
because it writes zeros for the time.

Fix
---

The merge now finds, top down, the cells that it must map. It maps a cell
whose name the level already has to that cell, after the fingerprint check
that both make the same shapes, and does not descend below it. Only cells
that the memory or a newly copied cell places are copied. After the merge,
the level's own cell must be the only top cell, or the step fails. The
layout is then copied with its layers in number order and its cells created
in name order, so the file's cell order depends on the hierarchy and the
names alone. It is written without time stamps, with the level's name as
library name, micrometre user units and no context or property records.

Results
-------

Manifest lines of the two builds (SHA-256, first 16 digits)::

   build 1
   xcm_part/xcm_part.gds  91044050  2675a12d9c081575  layout, with the cells' and memories' own layouts
   xcm_top/xcm_top.gds  150769060  948938c89c5c46b4  layout, with the cells' and memories' own layouts
   build 2
   xcm_part/xcm_part.gds  91044050  2675a12d9c081575  layout, with the cells' and memories' own layouts
   xcm_top/xcm_top.gds  150769060  948938c89c5c46b4  layout, with the cells' and memories' own layouts

The full SHA-256 of the partition's GDS is
``2675a12d9c0815756b3321740beaae8c0baf401342075211d7e5d8532dbc843e`` and of
the top's ``948938c89c5c46b4a09c14f20de49f098b9920fea627adf29f2acba2da86782b``
in both builds.

.. list-table::
   :header-rows: 1

   * - Level
     - Top cells, release 1.0
     - Top cells, gds-1
     - Cells, release 1.0
     - Cells, gds-1
     - Two builds
   * - xcm_part
     - 84
     - 1
     - 343
     - 260
     - differed in the time stamps, now the same bytes
   * - xcm_top
     - 1
     - 1
     - 272
     - 272
     - differed in the time stamps, now the same bytes

``python3 scripts/gds_layers.py FILE.gds LEVEL`` gave the same shape counts
under the level's cell on every layer (34 layers at the partition, 38 at
the top), both flat and counting each cell once, for release 1.0's
``final.gds`` and this run's. The merge step's fingerprint of the level's
cell, which counts every shape and placement by content, was equal too at
both levels. The lines of the partition's comparison read::

   release 1.0  top cells: 84   cells under xcm_part: 260   1/0  1887657  505
   gds-1        top cells: 1    cells under xcm_part: 260   1/0  1887657  505

``tests/test_gds_merge.py`` has three new cases: a shared cell whose file
places a via under a name of its own, two merges of the same files (the
second with the own GDS's cells listed in another order), and the top-cell
check given a layout with a loose cell, beside the existing one on a
shared cell with other shapes. Against the merge step of release 1.0 it
failed::

   shared via: top cells: ['TOP', 'VIA_B'], WRONG, expected ['TOP']
   shared via: cell VIA_B copied: True, WRONG, expected False
   repeat: same bytes: False, WRONG, expected True
   gds merge test fails

Report excerpts
---------------

``scripts/report_excerpt.py`` now gives paths under the project's root
(``--root``, the current folder by default) relative to it and paths in the
build folder (``--build``, or ``build/`` under the root) as ``build/...``,
and stops on any other absolute path. From the top's report in release
1.0's build folder, the note of drc and lvs now reads ``passed in
build/signoff/xcm_part/report.json``. ``tests/test_report_excerpt.py``, run
by ``make test-scripts``, searches every excerpt that it writes for
absolute paths. With the script of release 1.0 it failed in 10 of 14 cases.

The excerpts in ``runs/signoff-3/`` were not regenerated. The report.json
files of that run are gone: the ones left in release 1.0's build folder
give verdict FAIL, with record failing on four figures and other check
times, so they come from another run, and regenerated excerpts differed
from the committed ones in far more than the paths. The committed
``runs/signoff-3/xcm_top.txt`` keeps the absolute path in its drc and lvs
notes.

What failed or went unchecked
-----------------------------

- No sign-off check ran on the new GDS. Its shapes and placements equal
  release 1.0's under the level's cell, but its cell list and bytes differ,
  so drc and lvs of release 1.1 will run on new files.
- The ``final.gds`` and hand-off rules were not run through make; their
  commands were run by hand, and ``manifest.py`` on two folders stood in
  for the hand-off's manifest.
- The output's order of shapes within a cell follows the inputs. It is
  repeatable because the router's stream and the kit's files are; a router
  that wrote a cell's shapes in another order would change the bytes.
- The README's open items and the known limitations of the integration
  notes still describe release 1.0's 84 top cells and time stamps.
