=================================
CI-4: CI with the grade's part
=================================

``.ci/run`` ran on a clean clone at commit 2476dc9 (the grade's
configuration, its CI part and the period variable) with the locked limits
beside it and a HOME under ``/var/cache``, under ``nice``, beside the grade's
ECO stage (12 threads of detailed routing) and, for part of the time, a
sign-off run of the grade at 4 jobs. It passed all nine parts in
25 min 33 s (1,533 s), over the 20 minutes that CI is held to; the machine
was oversubscribed (load above 15 on 15 cores) for most of the run.

::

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

The new part, ``grade-function``, runs the grade's lock and design checks
(about half a minute); the grade's RTL is release 1.1's, so its bench and
mutants are release 1.1's, which ``reset-check-function`` and ``function``
run. Run ci-2 passed the eight earlier parts in 12 min 51 s with the machine to
itself; with the grade's part and the machine to itself it took 17 min 26 s
(run ci-5). The
commits after 2476dc9 change the ECO script (and then restore it), the
grade's settings, views, records and documents, none of them an input of a
CI part but the grade's configuration, whose lock and design checks passed
again on the landing commit (``make grade-function``).
