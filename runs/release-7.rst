========================================================================
Release-7: ``scan_enable`` timed in mode ``shift`` on all three releases
========================================================================

Until this run no mode of sign-off timed ``scan_enable``. Mode ``func`` held
it at 0 and mode ``shift`` at 1 by case analysis, and the flow false-paths
its setup, so nothing showed that its fall one shift cycle before the
capture edge reaches its roughly 4,500 loads in time, or that its fastest
branch keeps hold there. Sign-off's timing facts on release 1.0's final
database, with the constraints of commit dfca9d3
(``signoff run signoff/ulladulla.toml --only slack``), list no endpoint whose
path starts at the port::

    mode  corner  timed ends (setup and hold)  ends from scan_enable
    func  SS, TT, FF    20,832                  0
    shift SS, TT, FF    20,768                  0

Fix: mode ``shift`` no longer holds ``scan_enable`` (commit efec591), so its
paths are timed at 10 ns and the functional paths are timed at that period
too. Mode ``func`` still holds it at 0. The flow reads only the functional
SDC, which does not hold it, so no layout changes.

Run
===

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a fresh clone
at efec591 with ``build/`` linked to an empty folder under ``/var/cache``, on
the 15-core machine, from 02:14 to 07:54 (5 h 40 min), exit status
0. It rebuilt the three released layouts and signed each off with
its own configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - step
     - ended
     - result
   * - release 1.0 from synthesis to its clock tree (step 1)
     - 02:38
     - beside the grade's synthesis and stages to global placement
   * - the grade's spare cells, chains and tree (step 2)
     - 02:47
     - beside release 1.0's route
   * - release 1.0's route (step 2)
     - 03:54
     - alone after 02:47
   * - release 1.0's ECO, extraction and GDS
     - 04:37
     - final DEF md5 f3fcbe22 and final database md5 4d4ccfcd, release
       1.0's (runs rebuild-1 and release-6)
   * - release 1.0's views, sign-off with ``--record`` and ``make checks``
     - 05:17
     - views equal to the committed ones (4 of 4); SIGNOFF PASS, 29 passed;
       scan chains, scan shift, four-state reset, SLVT share passed
   * - release 1.1's edit and proof, then its ECO route, which waited on the
       lock from 05:22 to 05:58 while the grade's route ran
     - 06:21
     - final DEF md5 47a9c4c2, release 1.1's (runs reset-check-3 and
       release-6)
   * - release 1.1's views, sign-off with ``--record``, checks and bad cases
     - 07:10
     - views equal (4 of 4); SIGNOFF PASS, 31 passed (frozen 10 of 10,
       goals 11 of 11); checks passed; the three bad cases rejected
   * - the grade's route (04:38 to 05:58), ECO from 06:21, extraction and
       GDS
     - 07:24
     - routed database md5 67fff79d, final DEF md5 dcb47783 and final database
       md5 589618c6, the grade's (runs grade-1 and release-6); the ECO
       router's report the same 182 markers (md5 6b01b75f)
   * - the grade's views, sign-off with ``--record`` and ``make
       grade-checks``
     - 07:54
     - views equal (4 of 4); SIGNOFF PASS, 30 passed (frozen 7 of 7 among
       them; setup +17.4 ps at SS, hold +5.1 ps at FF); scan chains, scan
       shift, four-state reset, SLVT 17.1% of 48,743 cells, floorplan and
       spare places (484 of 484) passed

Slack on ``scan_enable``
========================

Mode ``shift`` now has paths from the port to all 4,492 pins that it reaches:
the SE pins of the 4,421 scan flops and of the 39 clock gates, and the 16
banks' chip and write enables. The figures are read from sign-off's timing
facts (``build/signoff/NAME/timing/shift/CORNER/sta.tsv``, the rows whose
startpoint is ``scan_enable``)::

    awk -F'\t' '$1=="slack" && $7=="scan_enable"' build/signoff/ulladulla/timing/shift/FF/sta.tsv

.. list-table::
   :header-rows: 1

   * - release
     - ends from scan_enable (setup, hold)
     - setup at SS
     - hold at SS
     - hold at TT
     - hold at FF
   * - 1.0
     - 4,492, 4,460
     - +4,296.2 ps
     - +68.0 ps
     - +36.6 ps
     - +21.5 ps
   * - 1.1
     - 4,492, 4,460
     - +4,296.2 ps
     - +67.9 ps
     - +36.3 ps
     - +21.6 ps
   * - 2.0
     - 4,492, 4,460
     - +4,164.6 ps
     - +51.8 ps
     - +32.8 ps
     - +22.8 ps

The worst setup end is a clock gate's SE pin (the Booth operand gate in
releases 1.0 and 1.1, carry register 1's gate in the grade), and the worst
hold end a scan flop's SE pin (``u_issue.multiplier_q[11]`` in 1.0 and 1.1,
``u_booth_array.stage_1[480]`` in the grade). At the
32 bank enable pins the worst hold path starts at the bank channel's enable
register (+8.5 ps at FF in release 1.0, +8.6 ps in 1.1, +6.7 ps in 2.0), so
the facts name that path and not the one from ``scan_enable``; both pass.
The worst setup and hold of mode ``shift`` are no worse than those of mode
``func`` at any corner, so the releases' worst figures do not move.

Sign-off's record changes in two figures of each configuration, since the
mode ``shift`` times 4,492 more ends and has one case analysis fewer::

    timed_endpoints  20,800 -> 25,292
    exceptions            2 -> 1

The bus plans differed from the committed ones only in the commit that their
header names, so the clone's copies were not kept.

Nothing stays open. No ECO was needed, since every release meets setup and
hold on ``scan_enable`` at SS and FF. The figures of each ``scan_enable`` end
are the worst path into that end; at the 32 bank enable pins the path from
``scan_enable`` itself is not listed, only known to be no worse than the
enable register's path that is.
