============================
CI-1: where the CI time goes
============================

``.ci/run`` took 22.7 to 26.5 minutes on a clean clone with an empty HOME,
against an aim of 20. The part logs of the run at commit 1b0c5b3 (26.5
minutes, with a sign-off run beside it) gave this timeline:

.. list-table::
   :header-rows: 1

   * - part
     - from (min)
     - to (min)
     - note
   * - function (bench, coverage, mutants)
     - 0
     - 3.9
     - beside the flow
   * - formal
     - 0
     - 5.1
     - beside the flow
   * - synthesis
     - 0
     - 6.4
     - ABC alone 2.7 to 3.3 minutes, then ORFS's 1_synth.odb (25 s), which
       no stage reads
   * - floorplan, banks, pins, grid, scan flops
     - 6.4
     - 10.9
     - the power grid 2.3 minutes
   * - placement
     - 10.9
     - 22.8
     - timing-driven global placement and repair, then legalization
   * - floorplan check and six bad cases, one after the other
     - 22.8
     - 25.2
     - about 25 s each
   * - early sign-off, own bad cases
     - 25.2
     - 26.5
     - waited for the cases

The flow itself is serial, and global placement is half of it. Running that
stage at 12 threads instead of 4 took it from 11.9 to 11.5 minutes on a busy
machine, so more threads do little for it, and it could only shrink with a
different placement. Most of the rest was waiting.

Changes
=======

* CI covers the flow through global placement, as it must, and its checks
  read ``global.odb``. Legalization and the spare cells stay in ``make
  place`` and the full build.
* The early run and the bad cases of the own checks start as soon as global
  placement ends, beside the floorplan check.
* The floorplan cases run side by side.
* Synthesis asks ORFS for the netlist and stops there.
* Every stage runs at 12 threads, in CI and in the full build alike.

Runs
====

Each run is ``.ci/run`` on a fresh clone of the named commit, with an empty
HOME and the lock beside it. Only the last run had the machine to itself.

.. list-table::
   :header-rows: 1

   * - commit
     - parts
     - time
     - beside it
   * - 1b0c5b3 (before)
     - 6 passed
     - 26.5 min
     - a whole sign-off run
   * - da094b8
     - 7 passed
     - 22.1 min
     - the clock tree of rebuild-1 and a mutant run at 4 cores
   * - b37e81b
     - 6 passed, 1 failed
     - 21.5 min
     - detailed routing of rebuild-1 at 12 threads and mutant runs; four
       floorplan cases still read the legalized database and failed
   * - 570657b
     - 7 passed
     - 20.0 min (1,199 s)
     - the ECO routing of rebuild-1 at 12 threads
   * - 2a032c5
     - 7 passed
     - 20.1 min (1,204 s)
     - the release run at 8 cores
   * - bdec431
     - 7 passed
     - 16.6 min (996 s)
     - nothing

At bdec431, alone on the machine, synthesis took 3.5 minutes (beside the
function and formal parts, which ended at 2.8 and 4.1), the stages to the
scan flops 3.2, global placement 8.6, and the checks after it 1.2. The
commits after bdec431 change only documents and records. The margin to 20
minutes is 3.4 minutes on a quiet machine and about none with a sign-off or
routing run beside it, as the earlier rows show.
