===================================
CI-3: CI at the rebuilt release 1.1
===================================

``.ci/run`` ran on a clean clone at commit 154c508 (the records of the
rebuilt release 1.1) with the locked limits beside it and a HOME that held
only Yosys's command history, started at 20:33 under ``nice -n 10`` beside
the fresh-clone build of run release-4 (12 threads of layout stages). It
passed all eight parts in 23 min 32 s (1,412 s). The commits of this release
change no input of a CI part: ``eco/reset_check.tcl`` feeds only the ECO's
layout, the change to ``eco/reset_check.mk`` only adds an output to the
route rule, and ``scripts/drc_windows.py`` feeds only the DRC records.

::

    PASS model
    PASS function
    PASS reset-check-function
    PASS formal
    PASS global
    PASS ci-flow
    PASS early
    PASS checks-placed
    8 passed, 0 failed

Run ci-2 passed the same parts in 12 min 51 s with the machine to itself.
