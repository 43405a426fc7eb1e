=========================================
Bank enable check and three mutant draws
=========================================

Run mutants-2 adds a check of every bank's enables at the SRAM pins to the
testbench, and then takes the default mutant draw and the draws of seeds 2 and
3. It answers survivor 94 of the default draw (the addend enable of every bank
held high), which run function-1 left open.

Bank enable check
=================

The testbench predicts each bank's chip enable and write enable for every
cycle from the commands and L2 requests it drives, by the rule of the
Ulladulla-MAC specification, section Pipeline (Bank enables). It keeps its own
frame phase, takes the read-after-write hold from the limbs of its reference
model, and drops accesses at the two resets as the rule says. Every cycle from
cycle R+7 of the first reset on is compared, idle frames and later resets
included. The same model also fixes three things the ports show, which the
bench now checks exactly:

* the edge at which each result is sampled (edge 4h+12),
* the edge at which each L2 response is sampled (two edges after the access),
* the frame phase of every accepted command (always phase 0).

A bank's SRAM clock must rise only at the edge after a cycle with its chip
enable set, which catches a clock gate that is open while the bank is idle.

The bench cannot look at the pins itself. Sign-off's design check rejects a
bench that reaches inside ``dut``, and a bound probe counts as such:

::

    FAIL  design       13 of 14 items passed, 41 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/ulladulla_tb.sv:1867 bind fakeram_256x64

The pins therefore come from the bank model ``tb/fakeram_256x64_model.sv``.
It behaves as the kit's fakeram_256x64 with a plain write, and reports its
chip enable, write enable and clock edges to the bench's package. The bank
number is taken from the instance path, which holds ``bank[N]`` in the RTL,
in the mutant netlist and in both gate netlists. Sign-off uses the model only
where the configuration names it:

::

    [[macro]]
    name = "fakeram_256x64"
    model = ["tb/fakeram_256x64_model.sv"]

Before the configuration named the model, no bank reported its pins under
the kit's model, and every bench run failed with ``bank enables cannot be
checked: 0 SRAM models report the pins of bank 0`` rather than pass
unchecked. The runs below up to the draws used a copy of the configuration
with the model line (``build/tb-work/config/ulladulla.toml``); the
configuration itself now has the line, and run function-check repeated the
bench, coverage and the default draw with it.

The check fails where it should:

* With the survivor applied by hand to a copy of the RTL (line 161 of
  ``bank_controller.sv``, the bank range test replaced by 1), all ten runs
  fail, the first at cycle 69 of ``+test=smoke``:
  ``bank chip enables ffff and write enables 0000, expected 000f and 0000``.
* With the chip enable of bank 0 tied high in a copy of the final netlist,
  all ten runs fail at their first checked cycle. With bank 5's instance
  renamed, all ten fail with ``no bank number in the SRAM instance``.
* With the kit's model, all ten fail as above.

The bench runs on the RTL take about 3 s together.

Commands and results
====================

With the copy of the configuration:

::

    signoff run build/tb-work/config/ulladulla.toml --only lock,design,bench,coverage -j 4 --out build/signoff/tb-bench-model
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  bench        13 of 13 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 127 s
    figures: bench_issue_interval=4 bench_latency_cycles=12 bench_modmul_cycles=8200

    signoff run build/tb-work/config/ulladulla.toml --only gatesim -j 4 --out build/signoff/tb-gatesim-model
    PASS  gatesim      20 of 20 items passed, 216 s

The gate-level runs used the synthesized netlist and the final database in
``build/flow`` at the time of the run. All 80 runs print the check's summary
line, so the pins were seen on both netlists.

With ``signoff/ulladulla.toml`` before the model line was added, the bench
failed as it should:

::

    signoff run signoff/ulladulla.toml --only lock,design,bench,coverage -j 4 --out build/signoff/tb-bench
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 31 s
    ERROR coverage     1 of 2 items passed, 106 s
    FAIL  bench        0 of 10 items passed, 106 s

With the model line in ``signoff/ulladulla.toml`` (run function-check):

::

    signoff run signoff/ulladulla.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function-check
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  bench        13 of 13 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 225 s
    figures: bench_issue_interval=4 bench_latency_cycles=12 bench_modmul_cycles=8200

Mutant draws
============

Each draw was run with the copy of the configuration, for example:

::

    signoff run build/tb-work/config/ulladulla.toml --only mutants --seed 2 -j 4 --out build/signoff/mutants-model-seed2

The first run of seeds 2 and 3 had the enable check alone. The tests named
below were then added and each draw was run again. Sign-off's closing lines
of the last runs:

::

    seed 0   all      pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
             control  pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    seed 2   all      pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
             control  pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
    seed 3   all      pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
             control  pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18

   * - draw
     - all, before
     - control, before
     - all, after
     - control, after
   * - default
     - 30 of 30
     - 19 of 20 (function-1)
     - 30 of 30
     - 20 of 20
   * - seed 2
     - 29 of 30
     - 18 of 20
     - 30 of 30
     - 19 of 20
   * - seed 3
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 9 30 33 28

   * - draw, number
     - place and change
     - test
     - now
   * - default, 94
     - ``bank_controller.sv:161``, ``4'(bank - addend_start) < 4'd4`` stuck
       at 1 (all sixteen banks read at the addend edge)
     - bank enable check, every run
     - caught by ``+test=smoke``
   * - seed 2, 26
     - ``prefix_adder.sv:31``, ``top_adder.propagate_group[217]`` stuck at 1
       in the propagate merge
     - ``+test=hazards``, fold tops with carry-in 1 and one carry killed at
       each bit, and six with the kill below a group that ends at bit 63
     - caught by ``+test=hazards``
   * - seed 2, 99
     - ``issue_decoder.sv:132``, the load of ``slot_mask`` bit 34 (context 2,
       slot 2) stuck off
     - ``+test=errors``, every slot of every context just outside and just
       inside its partition
     - caught by ``+test=errors``
   * - seed 3, 9
     - ``reset_pipeline.sv:22``, ``stage[5]`` stuck at 1 in ``&stage``
     - ``+test=reset``, a reset pulse of one edge on the idle unit
     - caught by ``+test=reset``
   * - seed 3, 11
     - ``clock_gate.sv:9``, ``bank_enable[10]`` stuck at 1 at the gate of
       bank 10
     - SRAM clock check, every run
     - caught by ``+test=smoke``
   * - seed 2, 94
     - ``bank_controller.sv:196``, bit 1 of ``write_select`` after the L2
       branch stuck at 1
     - none
     - stays
   * - seed 3, 102
     - ``bank_controller.sv:196``, ``write_select[16]`` inverted after the L2
       branch
     - none
     - stays
   * - seed 3, 5
     - ``residue_tree.sv:66``, ``&folded`` stuck at 1 in the modulo-15 tree
       of the own carry register check
     - none
     - stays
   * - seed 3, 92
     - ``residue_check.sv:264``, ``own_failed`` (modulo 15) loaded in every
       cycle
     - none
     - stays
   * - seed 3, 23
     - ``residue_check.sv:285``, ``low_carry`` (modulo 7) loaded in every
       cycle
     - none
     - stays; proved equivalent in the first run of seed 3

The five that stay change nothing that a test can see:

* Seed 2, 94 and seed 3, 102 change only the write data select of a bank
  that is not writing. Every write, L2 write and fold write loads the select
  at the edge that loads its enables, so only ``wd_in`` of an idle bank moves.
  No rule covers the data pins of an idle bank, and sign-off's rule for idle
  RAM pins did not reach a verdict.
* Seed 3, 5 drops the modulo-15 half of the own carry register check. A
  planted fault inverts bit 0 of both stored residues, and nothing else makes
  them disagree with the value, so the modulo-7 half always fires with it.
* Seed 3, 92 reloads the flag one edge later from the same operands.
  ``own_value`` and its residues are held from edge 9 to edge 12, and the
  next MAC reloads them four edges later at the earliest.
* Seed 3, 23 restarts at every limb 0 and is read at edge 11 only.

The short reset pulse lies below the 8-edge minimum of the Ulladulla-MAC
interface, section Reset. It is applied to the idle unit, and the bench
checks only what the specification, section Reset, states for every reset
stage (both ready outputs low until the pulse has left the last stage) and
that every register is back at its reset value afterwards.

Open
====

* The draws of seeds 2 and 3 ran with the copy of the configuration, which
  differs from ``signoff/ulladulla.toml`` in nothing else now.
* Five survivors stay, listed above with the reason no test at the ports
  can see them.
* The enable check finds each bank by ``bank[N]`` in its instance path. A
  netlist that renames the banks fails every run.
