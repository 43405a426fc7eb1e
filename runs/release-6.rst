=================================================================
Release-6: ``make signoff`` of all three releases in one command
=================================================================

Run release-6 repeats the release check of release 2.0 with both fixes of run
release-5 in place (6ec89a3, the grade's views after its layout, and 3be19ab,
one lock around every whole-layout detailed route and ECO), as one
uninterrupted command in a fresh clone at commit 83b5f20, with ``build/``
linked to an empty folder under ``/var/cache``, on the 15-core machine::

    git clone <repository> main && cd main
    ln -s /var/cache/r15-build build
    make signoff SIGNOFF_FLAGS=--record

The commits after 3be19ab up to 83b5f20 change only ``README.md`` and
``runs/``. The command ran from 14:04 to 20:09 (6 h 5 min) and ended with exit
status 0. Beside it ran, niced, the window survey and the four DRC draws
of run drc-seeds-5 (14:05 to 16:44, at most four threads).

Release 1.0 and 1.1
===================

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - step
     - ended
     - result
   * - release 1.0 from synthesis to its clock tree (step 1)
     - 14:30
     - tree-stage database byte-equal to run release-5's
   * - release 1.0's route (step 2)
     - 15:52
     - routed database byte-equal to release-5's
   * - release 1.0's ECO, extraction and GDS
     - 16:42
     - final DEF md5 f3fcbe22 and final database md5 4d4ccfcd, both as in
       runs rebuild-1 and release-5
   * - release 1.0's views (step 3)
     - 16:48
     - LEF and Liberty at SS, TT and FF equal to the committed ones
       (``[[rebuilt]]``, 4 of 4)
   * - release 1.0's sign-off with ``--record``
     - 17:14
     - SIGNOFF PASS (29 passed, lock among them); ``runs/signoff.csv``
       unchanged
   * - ``make checks`` on release 1.0
     - 17:19
     - scan chains (16 of 276 and 277 flops, ratio 1.004), scan shift,
       four-state reset, SLVT 17.4% of 47,915 cells passed; the bus plan
       differed from the committed one only in the commit it names
   * - release 1.1's patched sources, synthesis, edit and proof
     - 17:24
     - equivalence of the edited netlist passed
   * - release 1.1's ECO route, waiting on the lock from 17:24 to 18:02
       while the grade's route ran
     - 18:27
     - route from 18:02 to 18:25; final DEF md5 47a9c4c2, as in runs
       reset-check-3 and release-5
   * - release 1.1's sign-off with ``--record``
     - 19:11
     - SIGNOFF PASS (31 passed, views rebuilt 4 of 4 and frozen 10 of 10
       among them); ``runs/signoff.csv`` unchanged
   * - ``make reset-check-checks`` and the bad cases
     - 19:18
     - scan chains, scan shift, four-state reset, SLVT 17.4% and the bus
       plan passed; the three bad cases were rejected

The grade
=========

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - step
     - ended
     - result
   * - the grade's patched sources, synthesis and stages to global placement
       (step 1)
     - 14:22
     - global placement byte-equal to run release-5's
   * - spare cells at release 1.0's places, chains and tree (step 2)
     - 14:41
     - placed and tree-stage databases byte-equal to release-5's
   * - the grade's detailed route (step 3), from 16:42 when it got the lock
     - 18:02
     - routed database md5 67fff79d, as in runs grade-1 and release-5
   * - ECO, extraction and GDS, waiting on the lock while release 1.1's ECO
       route ran
     - 19:34
     - ECO from 18:25; final DEF md5 dcb47783 and final database md5
       589618c6, as in runs grade-1 and release-5; the ECO router's report
       the same 182 markers (md5 6b01b75f)
   * - views
     - 19:39
     - LEF and Liberty at SS, TT and FF equal to the committed ones in
       ``views/grade_1000`` (``[[rebuilt]]``, 4 of 4)
   * - the grade's sign-off with ``--record``
     - 20:06
     - SIGNOFF PASS (30 passed, lock and frozen 7 of 7 among them): setup
       +17.4 ps at SS, hold +5.1 ps at FF, power 65.5 mW;
       ``runs/signoff.csv`` unchanged
   * - ``make grade-checks``
     - 20:09
     - scan chains (ratio 1.004), scan shift, four-state reset, SLVT 17.1%
       of 48,743 cells, the bus plan (only its header's commit changed), the
       floorplan, spare places (all 484 as in release 1.0's final database)
       passed; the globally placed database was rejected by the spare-place
       check as expected

The lock was exercised in step 3. Release 1.1's ECO route waited 38 minutes
for the grade's route, and the grade's ECO waited 23 minutes (18:02 to 18:25)
for release 1.1's route, so that no two detailed routes ran at once. The process tree, read at
several times in the step, showed one route running and the other waiting
in flock.

All three layouts came out with the final DEFs of run release-5 (and so of
runs rebuild-1, reset-check-3 and grade-1), and the three sign-offs and the
project's checks passed in the one command. The bus plans differed from the
committed ones only in the commit that their header names, so the clone's
copies were not kept. The SPEF files differ only in their date line and the
GDS files in their time stamps.

The grade's release run was started from a second clone at the same commit,
with ``build/`` linked to the same folder, once the grade's views were
written (19:40), so that its record check did not read ``runs/signoff.csv``
while the ``--record`` run rewrote it::

    signoff run signoff/ulladulla_1000.toml --release -j 6 --out build/signoff/grade_release

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulladulla_1000: 31 passed; not applicable: antenna, levels, faults

It ended at 20:14 (34 minutes beside the grade's sign-off and checks), with
nothing open (``signoff/pending`` is empty).

What stays open
===============

Nothing of the release check stays open. The run does not change the
stated weaknesses of release 2.0: the ECO router's count of 182 markers on the
grade, 154 DRC windows of the grade undrawn (three of them with 6 of those
markers, run drc-seeds-5), and release 1.0's open items (black-box banks with
typical-only timing and estimated power and IR drop, nominal timing models,
surviving mutants that no port test can see).

The times above include the niced DRC draws of run drc-seeds-5 beside steps 1
and 2; release 1.0 reached its GDS 2 h 38 min after the start, against 2 h 12
min in run release-5.
