===================================
CI-2: CI with the release 1.1 part
===================================

``.ci/run`` ran on a clean clone at commit 5633ec0 with an empty HOME and
the locked limits beside it, with the machine to itself, and passed all eight
parts in 12 min 51 s (771 s). The new part, ``reset-check-function``, applies
the two patches to a copy of the RTL and testbench and runs the lock, design
and testbench checks of release 1.1's configuration on it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - passed at
     - note
   * - model
     - 17:31:21
     - started 17:31:17
   * - reset-check-function
     - 17:32:01
     - testbench 39 s
   * - function
     - 17:33:22
     - testbench 44 s, mutants 120 s
   * - formal
     - 17:34:43
     -
   * - global
     - 17:43:11
     - synthesis and the flow through global placement
   * - checks-placed
     - 17:43:34
     - after global
   * - ci-flow
     - 17:43:59
     - after global
   * - early
     - 17:44:09
     - after global

An earlier run at commit f685610, with a routing run and a sign-off beside it,
passed the same eight parts in 24 min 32 s. Global placement stays the floor.
