====================================
CI-5: CI on a quiet machine, grade in
====================================

``.ci/run`` ran on a clean clone at commit fc26c7c (release 2.0 with its
records) with the locked limits beside it and a HOME under ``/var/cache``,
with the machine to itself, from 06:16 to 06:35. It passed all nine parts in
17 min 26 s (1,046 s), within the 20 minutes that CI is held to::

    PASS model
    PASS function
    PASS reset-check-function
    PASS grade-function
    PASS formal
    PASS global
    PASS ci-flow
    PASS early
    PASS checks-placed
    9 passed, 0 failed

    real    17m25.889s

Run ci-2 had passed the eight earlier parts in 12 min 51 s on a quiet machine
at an earlier commit; global placement, which the flow parts wait for, is the
floor. The commits after fc26c7c change only ``README.md`` and ``runs/``.
