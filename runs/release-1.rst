==========================
Release-1: the release run
==========================

Run release-1 is ``signoff run signoff/ulladulla.toml --release -j 8 --out
build/signoff/release`` in the clone of run rebuild-1 at commit 2a032c5, on
the layout and views that run signoff-5 signed off, with the record that
signoff-5 wrote and an empty pending list. The release bars let nothing stay
open, and the record check compares the main figures with signoff-5's::

    PASS  drc          3 of 3 items passed, 1341 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ulladulla: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``"verdict": "PASS"``, ``"release": true`` and no check left
out. The figures equal signoff-5's: setup +8.0 ps at SS, hold +5.6 ps at FF,
61.7 mW at TT, 547,073 um of wire, 6,530.6 um2 of cells on the locked die of
35,195.4 um2, latency 12, interval 4 and 8,200 cycles for the Montgomery
multiply.

Not applicable, with sign-off's reasons: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), levels (no hardened block),
faults (no fault is listed). DRC judged the default draw of 74 windows, the
same as signoff-5's; run drc-seeds-1 judged four more.
