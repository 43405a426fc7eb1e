================================================================
Release-5: ``make signoff`` of all three releases, fresh clone
================================================================

Run release-5 is the release check of release 2.0: ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with ``build/`` linked to an empty
folder under ``/var/cache``, on the 15-core machine, building and signing off
release 1.0, release 1.1 and the 1000 MHz grade.

::

    git clone <repository> main && cd main
    ln -s /var/cache/r14-build build
    make signoff SIGNOFF_FLAGS=--record

It did not run as one uninterrupted command. Two faults of the new
side-by-side order in ``make signoff`` showed in this run, each was fixed in
the Makefiles, and the clone was brought to the fixed commit (``git pull``)
and the build went on from the databases already built. No fix touched a
stage's inputs, so no stage was rebuilt for it; the checksums below compare
every layout with the earlier runs.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - invocation
     - commit, times
     - what happened
   * - 1: ``make signoff SIGNOFF_FLAGS=--record``
     - 9403da2, 06:54 to 09:20
     - Step 1 built release 1.0 to its clock tree (07:19) beside the grade
       to global placement, step 2 release 1.0's route (08:30) and ECO
       (09:05) beside the grade's spare cells, chains and tree (07:28). In
       step 3 ``grade-signoff`` built ``grade`` and ``grade-views`` side by
       side, two recursive makes of the same grade stages, so that two
       routes of the grade ran at once; the process tree showed it and the
       run was stopped. Fix (6ec89a3): ``grade-views`` waits for ``grade``.
   * - 2: the same command
     - 6ec89a3, 09:20 to 10:55
     - Steps 1 and 2 had nothing to do. Release 1.0's views, sign-off and
       checks, then release 1.1's ECO, sign-off, checks and bad cases, ran
       beside the grade's route. At 10:05 the kernel's out-of-memory killer
       stopped the grade's route (26 GB), since release 1.1's ECO route also
       takes 24 GB; the release branch ran to its end and the command ended
       with exit status 2. Fix (3be19ab): every whole-layout detailed route
       and ECO takes one lock (``HEAVY``, flock), so that two never run at
       once.
   * - 3: ``make grade-signoff SIGNOFF_FLAGS=--record``
     - 3be19ab, from 10:21
     - The grade's route, ECO, GDS, views, sign-off and checks, with
       nothing else on the machine but a CI run (niced) and the DRC draws of
       run drc-seeds-4 in their last minutes.

Release 1.0 and 1.1
===================

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - step
     - ended
     - result
   * - release 1.0 from synthesis to the GDS (invocation 1)
     - 09:07
     - synthesis netlist and every stage database to the routed one
       byte-equal to run rebuild-1's; final DEF equal to rebuild-1's (md5 f3fcbe22), final
       database md5 4d4ccfcd as rebuild-1's
   * - release 1.0's views (invocation 2)
     - 09:23
     - LEF and Liberty at SS, TT and FF equal to the committed ones (the
       ``[[rebuilt]]`` check)
   * - release 1.0's sign-off with ``--record``
     - 09:48
     - SIGNOFF PASS (28 passed); ``runs/signoff.csv`` unchanged. The lock
       check was not applicable here, as the clone had no locked copy
       beside it to compare with (the earlier release runs had one); ``signoff
       run signoff/ulladulla.toml --only lock`` run afterwards in the same
       clone passed (3 of 3)
   * - ``make checks`` on release 1.0
     - by 09:53
     - scan chains (16, 276 and 277 flops, ratio 1.004), scan shift,
       four-state reset, SLVT 17.4% passed; the bus plan differed from the
       committed one only in the commit it names
   * - release 1.1, the ECO: patched sources, synthesis, edit, proof, route,
       extraction, GDS and views
     - 10:26
     - equivalence of the edited netlist passed; final DEF equal to run
       reset-check-3's (md5 47a9c4c2), views equal to the committed ones
   * - release 1.1's sign-off with ``--record``
     - 10:51
     - SIGNOFF PASS (31 passed); ``runs/signoff.csv`` unchanged
   * - ``make reset-check-checks`` and the bad cases
     - 10:55
     - scan chains, scan shift, four-state reset, SLVT 17.4% and the bus
       plan passed; the three bad cases were rejected

Both layouts of releases 1.0 and 1.1 came out equal to those of runs
rebuild-1 and reset-check-3 after every change of release 2.0 (the period
variable, the useful-skew and spare-place settings, which they leave unset,
and the memory lock). The SPEF files differ from the earlier runs' only in
their date line, and the GDS files in their time stamps.

The grade
=========

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - step
     - ended
     - result
   * - the grade's patched sources, synthesis and stages to the clock tree
       (invocation 1)
     - 07:28
     - netlist equal to run grade-1's but for the source-path attributes
       that Yosys writes (the clone's folder); floorplan, placement, spare,
       stitch and tree databases, and the macro, pin, grid and scan ones
       before them, byte-equal to grade-1's; spare cells at
       release 1.0's places read from its tree-stage database
   * - the grade's detailed route (invocation 3)
     - 11:41
     - routed database byte-equal to grade-1's
   * - ECO, extraction and GDS
     - 12:33
     - final DEF equal to grade-1's (md5 dcb47783), final database equal;
       the ECO router's report the same 182 markers (md5 6b01b75f)
   * - views
     - 12:42
     - LEF and Liberty at SS, TT and FF equal to the committed ones in
       ``views/grade_1000`` (``[[rebuilt]]``, 4 of 4)
   * - the grade's sign-off with ``--record``
     - 13:06
     - SIGNOFF PASS (30 passed, lock among them): setup +17.4 ps at SS,
       hold +5.1 ps at FF, power 65.5 mW, the frozen drop-in 7 of 7, DRC 0
       judged markers on the default draw; ``runs/signoff.csv`` unchanged
   * - ``make grade-checks``
     - 13:09
     - scan chains (ratio 1.004), scan shift, four-state reset, SLVT 17.1%
       of 48,743 cells, the bus plan (only its header's commit changed),
       the floorplan on the legalized placement, spare places (all 484 as
       in release 1.0's final database) passed; the globally placed
       database was rejected by the spare-place check as expected

Invocation 3 took 2 h 48 min (10:21 to 13:09). The grade came out equal to
run grade-1's layout, so its figures in the README stand as runs grade-1 and
signoff-grade-1 recorded them.

The grade's release run was then made in the same clone, on this build, at
commit 6fbc45b (which changes only ``README.md`` and ``runs/`` after
3be19ab), with the machine to itself, from 13:11 to 13:38::

    signoff run signoff/ulladulla_1000.toml --release -j 8 --out build/signoff/grade_release

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulladulla_1000: 31 passed; not applicable: antenna, levels, faults

Nothing was open (``signoff/pending`` is empty).

What stays open
===============

``make signoff`` at commit 3be19ab, with both fixes, has not run end to end as
one invocation. Its three steps would take about five and a half hours on
this machine from the times above (release 1.0 to its final database 2 h 11
min, the grade's route to its checks 2 h 48 min, with release 1.0's and 1.1's
views, sign-off and checks, 1 h 35 min, beside the grade's route).
