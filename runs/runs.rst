====
Runs
====

One row for each run that reached a stage and decided something. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 32 ps setup
uncertainty; hold is at the fast corner with 8 ps. Before the clock tree,
clocks are ideal and parasitics are placement estimates. Area is standard-cell
area from the stage's report; the banks add 11,236 um2.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - function-1
     - `bench, coverage, mutants, proof <function-1.rst>`_
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - gatesim-1
     - `gate-level simulation of the synthesized netlist <gatesim-1.rst>`_
     - synthesized netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - synth-1
     - `first synthesis <synthesis-1.rst>`_
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,554
   * - place-1
     - `placement, scan enable chain <place-1.rst>`_
     - detailed placement
     - -1,270.7
     - -2,467,094
     - -9.5
     - not routed
     - not routed
     - 6,187
   * - place-2
     - `placement, scan enable tree <place-1.rst>`__
     - detailed placement
     - +53.8
     - 0
     - -9.2
     - not routed
     - not routed
     - 6,187
   * - route-1
     - `clock tree and routing, stopped at the fill <route-1.rst>`_
     - detailed routing, 0 router violations; stopped at the fill check
     - +6.1 after the tree, +1.5 after global route
     - 0
     - +9.8 after the tree, -14.5 after global route
     - 0
     - 0 (router)
     - not reported
   * - place-3
     - `the whole back end <route-2.rst>`_
     - detailed placement (grid stack vias at a 78 nm pitch)
     - +53.8
     - 0
     - -9.2
     - not routed
     - not routed
     - 6,187
   * - route-2
     - `the whole back end <route-2.rst>`_
     - GDS, views and own checks
     - +10.3
     - 0
     - +1.3 (fast), +2.8 (slow)
     - 0
     - 0 (router)
     - 6,446
   * - signoff-1
     - `first whole sign-off run <signoff-1.rst>`_
     - sign-off of route-2: SIGNOFF FAIL
     - +10.3 (SS)
     - 0
     - +0.9 (TT), +1.3 (FF), +2.8 (SS)
     - 0
     - 21,685 judged markers, 23,155 routing faults
     - 6,446
   * - route-3
     - `the fixes of signoff-1 <route-3.rst>`_
     - GDS, views and own checks (place-4 with input buffers)
     - +20.2
     - 0
     - +2.7 (fast), +3.4 (slow)
     - 0
     - 0 (router)
     - 6,458
   * - signoff-2
     - `sign-off of route-3 <route-3.rst>`__
     - sign-off of route-3: SIGNOFF FAIL (5 slew misses at SS)
     - +10.4 (SS)
     - 0
     - +1.4 (TT), +2.7 (FF), +3.4 (SS)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,458
   * - eco-1
     - `slew repair on route-3 <eco-1.rst>`_
     - ECO stage, GDS, views and own checks
     - +20.1
     - 0
     - +5.6 (fast), +17.7 (slow)
     - 0
     - 0 (router)
     - 6,459
   * - signoff-3
     - `sign-off of eco-1 <signoff-3.rst>`_
     - sign-off of eco-1: every check passed, SIGNOFF FAIL on a stale pending row
     - +11.0 (SS)
     - 0
     - +8.9 (TT), +5.6 (FF), +17.7 (SS)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,459
   * - signoff-4
     - `sign-off of eco-1 <signoff-3.rst>`__
     - sign-off of eco-1 with an empty pending list: SIGNOFF PASS
     - +11.0 (SS)
     - 0
     - +8.9 (TT), +5.6 (FF), +17.7 (SS)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,459
   * - views-1
     - `hand-off views and stand-in read <views-1.rst>`_
     - views of eco-1 at SS, TT and FF, read in a stand-in top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutants-2
     - `bank enable check, three mutant draws <mutants-2.rst>`_
     - RTL: default draw 30/30 and 20/20, seed 2 30/30 and 19/20, seed 3
       28/30 and 18/20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rebuild-1
     - `clean rebuild with the fixed outline and spare cells <rebuild-1.rst>`_
     - GDS, views and own checks, from a fresh clone
     - +5.7 (flow), +8.0 (sign-off)
     - 0
     - +12.3 (SS), +6.9 (TT), +5.6 (FF)
     - 0
     - 0 (router)
     - 6,531
   * - signoff-5
     - `sign-off of rebuild-1, recorded <rebuild-1.rst>`__
     - sign-off of rebuild-1 with ``--record``: SIGNOFF PASS
     - +8.0 (SS)
     - 0
     - +6.9 (TT), +5.6 (FF), +12.3 (SS)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - drc-seeds-1
     - `four more DRC draws on rebuild-1 <drc-seeds-1.rst>`_
     - DRC of seeds 2 to 5: PASS in each, 167 of 368 windows over five draws
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - release-1
     - `release run on rebuild-1 <release-1.rst>`_
     - ``signoff run --release`` on the layout of rebuild-1: SIGNOFF PASS
     - +8.0 (SS)
     - 0
     - +6.9 (TT), +5.6 (FF), +12.3 (SS)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - ci-1
     - `where the CI time goes <ci-1.rst>`_
     - ``.ci/run`` on clean clones, through global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - reset-check-1
     - `routing of the reset check ECO, attempts <reset-check-2.rst>`_
     - ECO layouts on rebuild-1 with the other nets held as special wiring;
       run signoff-reset-check-1 failed one M3 corner-to-corner marker
     - +8.1 (SS)
     - 0
     - +5.6 (FF)
     - 0
     - 1 judged marker (M3.S.6)
     - 6,531
   * - rebuild-2
     - `release 1.0 rebuilt from a fresh clone <release-2.rst>`_
     - GDS and views, final DEF equal to rebuild-1's
     - +8.0 (sign-off)
     - 0
     - +12.3 (SS), +6.9 (TT), +5.6 (FF)
     - 0
     - 0 (router)
     - 6,531
   * - signoff-6
     - `sign-off of rebuild-2, recorded <release-2.rst>`__
     - sign-off with ``--record`` and ``make checks``: SIGNOFF PASS
     - +8.0 (SS)
     - 0
     - +6.9 (TT), +5.6 (FF), +12.3 (SS)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - reset-check-2
     - `reset check ECO, release 1.1 <reset-check-2.rst>`__
     - one pin moved on rebuild-2's final database; the incremental
       router took up two nets and changed the wiring of 101 in all
     - +6.2 (SS)
     - 0
     - +12.2 (SS), +6.9 (TT), +4.3 (FF)
     - 0
     - 0 (router)
     - 6,531
   * - signoff-reset-check-2
     - `sign-off of reset-check-2, recorded <reset-check-2.rst>`__
     - sign-off of release 1.1 with ``--record`` and the checks on its layout:
       SIGNOFF PASS
     - +6.2 (SS)
     - 0
     - +12.2 (SS), +6.9 (TT), +4.3 (FF)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - release-2
     - `release run of release 1.1 <release-2.rst>`__
     - ``signoff run --release`` of the ECO's configuration: SIGNOFF PASS
     - +6.2 (SS)
     - 0
     - +12.2 (SS), +6.9 (TT), +4.3 (FF)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - ci-2
     - `CI with the release 1.1 part <ci-2.rst>`_
     - ``.ci/run`` on a clean clone at 5633ec0: 8 of 8 parts in 12.9 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - reset-check-3
     - `reset check ECO with the clock trunks held, release 1.1 <reset-check-3.rst>`_
     - the same pin moved on rebuild-2's final database, non-default rules
       off for the detailed route; only the two touched nets differ from
       the release
     - +8.1 (SS)
     - 0
     - +12.3 (SS), +6.9 (TT), +5.6 (FF)
     - 0
     - 0 (router)
     - 6,531
   * - signoff-reset-check-3
     - `sign-off of reset-check-3, recorded <reset-check-3.rst>`__
     - sign-off of release 1.1 with ``--record`` and the checks on its layout:
       SIGNOFF PASS, 2 nets rerouted
     - +8.1 (SS)
     - 0
     - +12.3 (SS), +6.9 (TT), +5.6 (FF)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - release-3
     - `release run of the rebuilt release 1.1 <release-3.rst>`_
     - ``signoff run --release`` of the ECO's configuration: SIGNOFF PASS
     - +8.1 (SS)
     - 0
     - +12.3 (SS), +6.9 (TT), +5.6 (FF)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - drc-seeds-2
     - `four more DRC draws on reset-check-3 <reset-check-3.rst>`__
     - DRC of seeds 2 to 5 on the ECO's GDS: PASS in each, 167 of 368 windows
       over five draws, 10 of the 12 that the new wires cross
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - ci-3
     - `CI at the rebuilt release 1.1 <ci-3.rst>`_
     - ``.ci/run`` on a clean clone at 154c508: 8 of 8 parts in 23.5 minutes
       beside a layout build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-4
     - `make signoff as one command, fresh clone <release-4.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` at 545c4b9: both releases
       rebuilt to equal DEFs, SIGNOFF PASS for both, checks passed
     - +8.0 (1.0), +8.1 (1.1)
     - 0
     - +5.6 (FF), both
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,531
   * - grade-timing-1
     - `release 1.1's layout timed at 1000 ps <grade-timing-1.rst>`_
     - sign-off timing of release 1.1's routed database under the 1000 MHz
       grade's constraints: slack by path class, before any layout work
     - -51.4
     - -2428.6
     - +5.6 (FF)
     - n/a
     - n/a
     - n/a
   * - drc-seeds-3
     - `the two undrawn windows of release 1.1 <drc-seeds-3.rst>`_
     - DRC of seeds 7 and 8 on release 1.1's GDS: PASS in each, with windows
       (4,5) and (8,5); 183 of 368 windows over seven draws, all 12 that the
       new wires cross
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - grade-1
     - `the 1000 MHz grade from synthesis to the GDS <grade-1.rst>`_
     - final database and GDS of the grade with useful skew at four clock
       gates and release 1.0's spare places; the ECO's router left 182
       markers by its own count, two reruns did not clear them, sign-off's
       routing check passed the layout
     - +17.4
     - 0
     - +5.1 (FF)
     - 0
     - 182 router markers, 0 in sign-off's routing check
     - 6,598
   * - grade-preview-1
     - `sign-off of the first ECO's layout before the views <grade-1.rst>`__
     - 19 of 19 checks passed (no routing, DRC, LVS, function or view checks)
     - +17.4
     - 0
     - +5.1 (FF)
     - n/a
     - n/a
     - 6,598
   * - ci-4
     - `CI with the grade's part <ci-4.rst>`_
     - ``.ci/run`` on a clean clone at 2476dc9: 9 of 9 parts in 25.5 minutes
       beside the grade's ECO and a sign-off run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-grade-1
     - `the grade's whole sign-off <signoff-grade-1.rst>`_
     - ``signoff run signoff/ulladulla_1000.toml --record``: SIGNOFF PASS,
       30 passed, at 1000 ps
     - +17.4
     - 0
     - +5.1 (FF)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,598
   * - release-grade-1
     - `the grade's release run <release-grade-1.rst>`_
     - ``signoff run signoff/ulladulla_1000.toml --release`` at fc26c7c:
       SIGNOFF PASS, 31 passed, record 17 of 17, nothing open
     - +17.4
     - 0
     - +5.1 (FF)
     - 0
     - 0 judged markers (74 of 368 windows), 0 routing faults
     - 6,598
   * - ci-5
     - `CI on a quiet machine with the grade's part <ci-5.rst>`_
     - ``.ci/run`` on a clean clone at fc26c7c: 9 of 9 parts in 17.4 minutes
       with the machine to itself
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - drc-seeds-4
     - `the grade's layout where the ECO's router left markers <drc-seeds-4.rst>`_
     - DRC of seeds 12, 14, 15, 16, 22 and 23 on the grade's GDS: PASS in each;
       191 of 368 windows over seven draws, 41 of the 44 windows that hold the
       router's 182 markers (176 of them)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - ci-6
     - `CI beside the grade's detailed route <ci-6.rst>`_
     - ``.ci/run`` on a clean clone at 3be19ab, niced beside a detailed route:
       9 of 9 parts in 31.9 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-5
     - `make signoff of all three releases in a fresh clone <release-5.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, in three
       invocations (two fixes of the side-by-side order): releases 1.0 and
       1.1 with run rebuild-1's and reset-check-3's DEFs, SIGNOFF PASS (28 and
       31 passed); the grade with grade-1's DEF, SIGNOFF PASS (30 passed);
       the project's checks passed on all three; the grade's ``--release``
       run then passed (31 passed, nothing open)
     - +17.4 (grade)
     - 0
     - +5.1 (FF, grade)
     - 0
     - 0 judged markers (default draws)
     - 6,598 (grade)
   * - drc-seeds-5
     - `four more draws on the grade's layout <drc-seeds-5.rst>`_
     - DRC of seeds 37, 38, 59 and 36 on the grade's GDS: PASS in each;
       214 of 368 windows over eleven draws; seeds 11 to 59 reach none of the
       three marker windows over the banks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers
     - n/a
   * - release-6
     - `make signoff of all three releases in one command <release-6.rst>`_
     - ``make signoff SIGNOFF_FLAGS=--record`` as one command in a fresh
       clone at 83b5f20, 6 h 5 min, exit status 0: releases 1.0, 1.1 and the
       grade with run release-5's final DEFs, SIGNOFF PASS (29, 31 and 30
       passed), the project's checks passed on all three, the lock exercised;
       the grade's ``--release`` run passed (31 passed, record 17 of 17)
     - +17.4 (grade)
     - 0
     - +5.1 (FF, grade)
     - 0
     - 0 judged markers (default draws)
     - 6,598 (grade)
   * - release-7
     - `scan_enable timed in mode shift on all three releases <release-7.rst>`_
     - mode ``shift`` without its case analysis; ``make signoff
       SIGNOFF_FLAGS=--record`` in a fresh clone at efec591: the three
       releases' final DEFs, SIGNOFF PASS (29, 31 and 30 passed);
       ``scan_enable`` to 4,492 pins, setup +4,296.2 ps at SS and hold
       +21.5 ps at FF on release 1.0, setup +4,164.6 ps and hold +22.8 ps on the grade
     - +4,296.2 (``scan_enable``, release 1.0)
     - 0
     - +21.5 (FF, ``scan_enable``, release 1.0)
     - 0
     - 0 judged markers (default draws)
     - 6,530.6 (release 1.0)
   * - fold-copy-1
     - `copy fault of the fold bit on a carry of 1 <fold-copy-1.rst>`_
     - RTL: the checks bench's ``+test=fold_copy`` passes, and fails with the
       second copy written as an OR, which all ten main bench runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
