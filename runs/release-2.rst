================================================
Release-2: release 1.1 from a fresh clone
================================================

The release check of 1.1 ran in a fresh clone of the repository with
``build/`` linked to an empty folder under ``/var/cache``, on the 15-core
machine, with the development runs of the ECO beside it for most of the time.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - run
     - what ran
     - commit
     - result
   * - rebuild-2
     - ``make final views``: release 1.0 from synthesis to the GDS and views,
       13:06 to 15:31 (2 h 25 min)
     - b25dfac
     - final DEF equal to rebuild-1's (md5 f3fcbe22)
   * - signoff-6
     - ``signoff run signoff/ulladulla.toml -j 8 --record`` on rebuild-2,
       15:41 to 16:09, then ``make checks``
     - b25dfac, the checks at f6e0bf4
     - SIGNOFF PASS (29 passed), the record unchanged; scan shift, four-state
       reset, chains, SLVT and bus plan passed
   * - reset-check-2
     - ``make reset-check reset-check-views``: patched sources, synthesis,
       edit, proof, route, extraction, GDS and views, 15:50 to 16:58
     - f6e0bf4
     - equivalence of the edited netlist passed; router violations 0
   * - signoff-reset-check-2
     - ``make reset-check-signoff SIGNOFF_FLAGS=--record``: the ECO's whole
       sign-off, the project's checks on its layout and the bad cases
     - 5633ec0
     - SIGNOFF PASS (31 passed, frozen and goals among them), the record
       written; the project's checks and the three bad cases passed
   * - release-2
     - ``signoff run signoff/ulladulla_reset_check.toml --release``, beside
       signoff-reset-check-2
     - 5633ec0
     - SIGNOFF PASS (32 passed, record 17 of 17), nothing open

Both sign-offs of release 1.1 ran from 16:59 to 17:27, and the checks on its
layout ended at 17:31. The clone was made at b25dfac, and its later commits
were pulled before the ECO and again before its sign-off. None of them changes an input of release
1.0 (``rtl/``, ``flow/``, ``constraints/``, ``design.json`` and release 1.0's
configuration), and make found release 1.0's stages up to date after each
pull. The commit between the ECO and its sign-off (5633ec0) adds only the
committed views that sign-off compares with the built ones. ``make signoff``
runs the same three steps in one command (release 1.0's sign-off, its checks,
then ``make reset-check-signoff``). Here they ran as separate commands, so
that the ECO could be built while release 1.0 was signed off. One
uninterrupted ``make signoff`` at the landing commit was not run.
