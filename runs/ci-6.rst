==========================================
CI-6: CI beside the grade's detailed route
==========================================

``.ci/run`` ran on a clean clone at commit 3be19ab (the side-by-side
``make signoff`` and the memory lock) with the locked limits beside it and a
HOME under ``/var/cache``, niced, from 10:59 to 11:31, while the grade's
detailed route of run release-5 held 12 threads. It passed all nine parts in
31 min 56 s (1,916 s)::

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

    real    31m56.080s

The time is over the 20 minutes that CI is held to because of the route
beside it. The commits since run ci-5 (17 min 26 s with the machine to
itself) change none of the rules that CI runs: they change the ``signoff``
target, the order of the grade's stages, the lock around whole-layout routes
and ``scripts/drc_windows.py``, none of which CI runs. CI was not timed again on a quiet machine at this commit.
