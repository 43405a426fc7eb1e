=======================================================
Release-4: ``make signoff`` as one command, fresh clone
=======================================================

Run release-4 is ``make signoff SIGNOFF_FLAGS=--record`` run once, as a new
user would, in a fresh clone of commit 545c4b9 with ``build/`` linked to an
empty folder under ``/var/cache``, on the 15-core machine. The commits after
545c4b9 change only ``README.md``, ``doc/``, ``runs/`` and
``scripts/drc_windows.py``, none of them an input of ``make signoff``.

::

    git clone <repository> main && cd main
    ln -s /var/cache/r13-build build
    make signoff SIGNOFF_FLAGS=--record

The command ran from 20:05:49 to 23:38:23 (3 h 32 min 33 s, at most 27.0 GB)
and ended with exit status 0. For its first half hour it shared the machine
with run release-3, two DRC draws and, from 20:33 to 20:57, the CI run ci-3
(niced). The times below are those of the files that each step wrote.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - step
     - ended
     - result
   * - release 1.0 from synthesis to the GDS and views (``final views``)
     - 22:21
     - final DEF equal to rebuild-1's (md5 f3fcbe22)
   * - release 1.0's sign-off with ``--record``
     - 22:39
     - SIGNOFF PASS (29 passed); ``runs/signoff.csv`` unchanged
   * - ``make checks`` on release 1.0
     - by 22:43
     - scan chains, scan shift, four-state reset, SLVT 17.4% passed; the
       bus plan differed from the committed one only in the commit it names
   * - the ECO: patched sources, synthesis, edit, proof, route, extraction,
       GDS and views
     - 23:15
     - equivalence of the edited netlist passed; 57 trunks kept their
       geometry, 2 nets differ from the release; final DEF equal to run
       reset-check-3's (md5 47a9c4c2), views equal to the committed ones
   * - release 1.1's sign-off with ``--record``
     - 23:33
     - SIGNOFF PASS (31 passed); ``runs/signoff.csv`` unchanged
   * - ``make reset-check-checks`` and the bad cases
     - 23:38
     - scan chains, scan shift, four-state reset, SLVT 17.4% and the bus
       plan passed; the three bad cases were rejected

Both layouts came out equal to those of the earlier release runs, and both
records rewrote the committed figures unchanged, so the figures in the README
stand as recorded by runs signoff-6 and signoff-reset-check-3. The ``--release``
run of the ECO's configuration was not repeated here; run release-3 made it
on the same layout (equal DEF) at 545c4b9.
