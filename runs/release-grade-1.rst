=================================================
Release-grade-1: the 1000 MHz grade's release run
=================================================

Run release-grade-1 is sign-off's release run of the 1000 MHz grade, on the
layout, views, RTL and bench that run signoff-grade-1 signed off, at commit
fc26c7c (which holds the grade's recorded figures in ``runs/signoff.csv``),
with the machine to itself:

::

    signoff run signoff/ulladulla_1000.toml -j 8 --release --out build/signoff/grade_release

It ran from 05:50 to 06:16 and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulladulla_1000: 31 passed; not applicable: antenna, levels, faults

Nothing was open: ``signoff/pending`` is empty. The figures equal run
signoff-grade-1's (setup +17.4 ps at SS, hold +5.1 ps at FF, power 65.5 mW),
and the four committed views equal the rebuilt ones.

What the release run does not cover: ``make signoff`` as one command from a
fresh clone, building and signing off releases 1.0, 1.1 and the grade in
turn, was not run for release 2.0.
