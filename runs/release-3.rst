====================================================
Release-3: release 1.1 rebuilt with the trunks held
====================================================

The release check of the rebuilt release 1.1 ran in the clone of run
release-2: a fresh clone made at b25dfac with ``build/`` linked to an empty
folder under ``/var/cache``, in which run rebuild-2 built release 1.0 (final
DEF equal to rebuild-1's, md5 f3fcbe22) and run signoff-6 signed it off. The
ECO folder of run reset-check-2 and its sign-off folders were moved aside
first, so the ECO was built from an empty ``build/reset_check``. Later
commits were pulled before each step. None of them changes an input of
release 1.0 (``rtl/``, ``flow/``, ``constraints/``, ``design.json`` and
release 1.0's configuration), and make found release 1.0's stages up to date
after each pull. The machine is the 15-core one.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - run
     - what ran
     - commit
     - result
   * - reset-check-3
     - ``make reset-check reset-check-views``: patched sources, synthesis,
       edit, proof, route, extraction, GDS and views, 18:59 to 19:29
       (30 minutes), no other run on the machine
     - a3d373e
     - equivalence of the edited netlist passed; router violations 0; 2 nets
       differ from the release
   * - signoff-reset-check-3
     - ``make reset-check-signoff SIGNOFF_FLAGS=--record``: the ECO's whole
       sign-off, the project's checks on its layout and the bad cases, 19:30
       to 19:58, with two DRC draws beside it
     - b6901ea (adds the views that sign-off compares with the built ones)
     - SIGNOFF PASS (31 passed, frozen and goals among them), the record
       written; the project's checks and the three bad cases passed
   * - release-3
     - ``signoff run signoff/ulladulla_reset_check.toml --release``,
       19:53 to 20:15, with two DRC draws and, from 20:05, the fresh clone
       of run release-4 beside it
     - 545c4b9 (adds the record)
     - SIGNOFF PASS (32 passed, record 17 of 17 within 2%), nothing open;
       ``signoff/pending`` is empty
   * - drc-seeds-2
     - ``signoff run signoff/ulladulla_reset_check.toml --only drc --seed N
       -j 3`` for N = 2 to 5, two at a time beside the sign-offs
     - b6901ea to 545c4b9
     - PASS in each, 0 judged markers; 167 of 368 windows over five draws,
       10 of the 12 that the two new nets cross (runs/reset-check-3.rst)

The project's checks on the 1.1 layout: chains of 276 and 277 flops (ratio
1.004) traced in the final database, 927 cycles shifted through every chain,
the four-state reset with every output known from edge 7, SLVT 17.4% of
47,915 cells and the bus plan written from the ECO's database. The bad cases:
a tenth load on the gate and a reset from stage 4 each stop the edit step, and
the output-net edit fails equivalence.
