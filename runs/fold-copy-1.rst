===============================================
Copy fault of the fold bit on a carry of 1
===============================================

Run fold-copy-1 adds the checks bench, ``tests/ulladulla_checks_tb.sv``, with
one test, ``+test=fold_copy``, and shows that it catches a one-line fault that
every run of the main testbench passes. No RTL was changed.

The fault
=========

Line 81 of ``rtl/carry_registers.sv`` writes the second copy of the fold bit:

::

    old: fold_second[write_context] <= fold_carry ^ record_9.inject[INJECT_FOLD_COPY];
    new: fold_second[write_context] <= fold_carry | record_9.inject[INJECT_FOLD_COPY];

The two differ only when injection bit 4 is set and the carry out of the top
is 1: the second copy should then be 0 and differ from the first, and the next
MAC with fold of the context should fail the fold check (Ulladulla-MAC
specification, Checks and error injection). With the OR both copies are 1 and
the check stays quiet.

The test
========

The main testbench is the specification's and stays as it is. The checks
bench runs every accepted command through the same reference model
(``tb/ulladulla_model.sv``) and compares each result's status and carry, and
the check pulse one cycle after it, in every cycle. ``+test=fold_copy`` fills
slot 6 of each context with ones, so that a MAC from it with chain start and
multiplier 2^64 - 1 has high part 2^64 - 1. In each of the four contexts:

* register 2c gets 2^64 - 1; the MAC with fold on register 2c + 1, with
  injection bit 4, adds another 2^64 - 1 and carries out; the next MAC with
  fold must report code 80h plus the register;
* the same without injection: no pulse;
* the same with injection and the fold check off: no pulse, and the MAC with
  fold after it, check on, reports nothing, as the write removed the fault;
* after a fold clear, injection on a MAC with fold whose carry is 0 (all
  operands 0): the next MAC with fold reports the fold check.

The bench fails with "bench error" if the model's fold bit or planted flag
after a MAC is not the one the case needs, so a change of data cannot make the
test weaker unseen. The run takes 124 commands, 8 check pulses and 1,292
cycles.

Runs
====

At commit ccab8ed, ``.ci/run`` in a fresh clone with an empty HOME (``env
-i``), on the otherwise idle 15-core machine: 10 parts passed, 0 failed, in
11 min 6 s. Its ``make function`` (release 1.0's configuration):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        13 of 13 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 106 s

The default mutant draw stays at 30 of 30 and 20 of 20. The configurations of
release 1.1 and the grade name the checks bench too. CI runs neither's
coverage or mutants, so they were run by hand on the patched copies at the same
files: ``signoff run signoff/ulladulla_reset_check.toml --only
lock,design,bench,coverage,mutants`` and ``signoff run
signoff/ulladulla_1000.toml --only lock,design,coverage,mutants`` passed, 30 of
30 and 20 of 20 each, and the checks bench printed ``BENCH PASS`` in both.

With the fault planted in a copy of the project
(``tests/faults/fold_copy_or.patch``), ``signoff run signoff/ulladulla.toml
--only lock,bench,coverage,mutants``:

::

    PASS  lock         3 of 3 items passed, 0 s
    ERROR coverage     1 of 2 items passed, 47 s
            error run: run test=fold_copy of ulladulla_checks_tb does not pass: BENCH FAIL check_error 0 check_code 00, expected 1 81 (cycle 818); ...
    PASS  bench        13 of 13 items passed, 48 s
    ERROR mutants      0 of 1 items passed, 76 s
            error run: with no mutant on, run test=fold_copy of ulladulla_checks_tb does not pass on the RTL as Yosys reads it: BENCH FAIL check_error 0 check_code 00, expected 1 81 (cycle 818); ...

So all ten runs of the main testbench pass with the fault, and the checks
bench fails at the first case, context 0, register 1.

Planted fault in sign-off
=========================

A ``[[fault]]`` entry in ``signoff/ulladulla.toml`` keeps the catch in every
sign-off run. Named as ``fails = "coverage:run"`` (and as ``"coverage"``) it
did not count: a failing run of an extra bench is an error in coverage and
mutants, and the faults check takes only an item turned from pass to fail.
The entry therefore runs ``make checks-bench``, which builds the checks bench
on the RTL with Verilator and passes only on a last line ``BENCH PASS``:

::

    make function-faults
    PASS  faults       1 of 1 items passed, 22 s
      fold_copy_or: the command exited with 2 and printed 'BENCH FAIL check_error 0 check_code 00, expected 1 81'

CI runs ``make function-faults`` after its other parts; the lines above are
from CI's run at ccab8ed, the item's text from that run's ``report.json``.

Open
====

* The checks bench runs on the RTL only. Sign-off's gate-level check runs
  the main testbench alone, so the test has not run on a synthesized or final
  netlist, and the released sign-off records were made before it existed.
* CI runs the checks bench through release 1.0's configuration; release 1.1's
  and the grade's were run by hand as above. ``carry_registers.sv`` is not
  touched by release 1.1's patch.
