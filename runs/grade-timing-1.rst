=======================================================================
Grade-timing-1: release 1.1's routed layout timed at the grade's period
=======================================================================

Run grade-timing-1 is the first run of the 1000 MHz grade, made before any
layout work: sign-off's timing checks on release 1.1's routed database (the
final database of run release-4, whose DEF equals run reset-check-3's, md5
47a9c4c2) under the grade's constraints, the functional SDC at a period of
1000 ps with the port budgets at 65%, 50% and 45% of it.

::

    signoff run signoff/ulladulla_1000.toml --only timing \
      -D layout=<release 1.1 final.odb> -j 6 --out build/signoff/grade_timing_1
    python3 scripts/path_classes.py build/signoff/grade_timing_1 --top 3
    CLASS_OUT=build/signoff/grade_timing_1 CLOCK_PERIOD_PS=1000 SIGNOFF_MODE=func \
      openroad -no_init -no_splash -exit scripts/class_paths.tcl

Sign-off's verdict for the timing group: slack failed, the rest passed::

    FAIL  slack        35 of 36 items passed, 198 s
            fail setup/func/SS: -0.051369 ns (at least 0), u_issue.tracker_writes[3]$_SDFF_PN0_/QN
            to u_booth_array.stage_1[458]$_DFF_P_/D; 206 of 10065 endpoints miss, by 2.429 ns in all
    PASS  clocks       10 of 10 items passed, 533 s
    figures: period_ns=1 setup_slack_ns=-0.051369 hold_slack_ns=0.005601

Hold is release 1.1's (+5.6 ps at FF), since the period does not enter it.

Slack by path class
===================

``scripts/path_classes.py`` reads the endpoint table that the timing check
writes (``timing/func/SS/sta.tsv``) and puts each endpoint in a class by the
start and end of its worst path. Register paths are split by the units they
leave and enter; the rows shown under them are those with less than 30 ps.

Setup at SS, mode func:

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 12

   * - class
     - endpoints
     - failing
     - worst ps
     - TNS ps
   * - register to register
     - 8496
     - 171
     - -51.4
     - -2216.7
   * - |nbsp| u_issue to u_booth_array
     - 728
     - 160
     - -51.4
     - -2135.6
   * - |nbsp| u_bank_control to u_booth_array
     - 290
     - 5
     - -18.0
     - -28.8
   * - |nbsp| u_bank_control to u_bank_control
     - 971
     - 4
     - -16.3
     - -35.9
   * - |nbsp| u_issue to u_residue_check
     - 43
     - 1
     - -10.1
     - -10.1
   * - |nbsp| u_bank_control to u_accumulator
     - 269
     - 1
     - -6.2
     - -6.2
   * - |nbsp| u_issue to u_accumulator
     - 428
     - 0
     - +22.5
     - 0
   * - |nbsp| u_accumulator to u_accumulator
     - 902
     - 0
     - +23.3
     - 0
   * - input to register
     - 384
     - 35
     - -15.2
     - -211.9
   * - register to bank (SRAM inputs)
     - 1184
     - 0
     - +20.6
     - 0
   * - register to output
     - 351
     - 0
     - +57.9
     - 0
   * - bank to register (SRAM outputs)
     - see below
     - 0
     - +76.4
     - 0

.. |nbsp| unicode:: 0xA0

Every other unit pair has +31 ps or more; the paths that leave booth stage 1
have +253.7 ps at worst, those that leave the multiplier register +273.0 ps.
The endpoint table names one path per endpoint, so the SRAM outputs show as
the start of only one endpoint's worst path (+88.8 ps); the worst path from an
SRAM output, +76.4 ps, comes from ``scripts/class_paths.tcl``.

Hold at FF: no class fails; register to register +5.6 ps, register to bank
+5.9 ps, input to register +12.5 ps, register to output +30.1 ps.

Worst path of each class
========================

From ``scripts/class_paths.tcl``, an OpenROAD session on the same database and
slow-corner SPEF that sign-off read, with sign-off's Liberty files; its slacks
equal sign-off's to 0.01 ps. Times in ps; the clock arrivals include the 5%
derates (late on launch, early on capture).

* **Register to register, -51.4:** ``u_issue.tracker_writes[3]`` (the write
  tracker's age-3 bit of the read-after-write hold) to
  ``u_booth_array.stage_1[458]``. Launch clock 344.3 (the register tree, behind
  five delay buffers at its root), capture 278.8 (the booth stage 1 gate's
  branch): 65.5 ps of skew against the path. Data path 930.6 ps: clock to QN
  110.4, a BUFx2 with fanout 25 (88.0), OA22 (94.0, input slew 141), OA211,
  then the hazard's fanout through a BUFx5 (fanout 12, 61.9) and a BUFx3
  (fanout 16, 123.6), into the partial-product select and compression. The
  hazard decides the launch, which selects the booth operands.
* **Input to register, -15.2:** ``issue_valid`` to the load enable of
  ``u_issue.multiplier_q[36]``. Port buffer 21.1, AND2x2 with fanout 22 (62.0,
  slew 143), BUFx2 with fanout 9 (78.7), NOR2 and AO21 (66.2), then a hold
  buffer at the flop's D pin (30.7), which the issue_multiplier data bit
  needs and the enable shares. Capture clock 284.5 (early derate) against the
  reference register at 339.2 (late derate).
* **Rotation select to L2 response, -16.3:** ``u_bank_control.rotation_start[0]``
  to ``u_bank_control.l2_response_data[17]``. Clock to QN 112.0, then a chain
  of four placement buffers, each driving 26 to 32 loads (BUFx5 77.8, BUFx3
  105.7, BUFx2 104.0, BUFx2 102.3: 389.8 ps), then the rotation mux (AND2,
  AO21, AO21 101.0, AOI211, AOI21, AND2).
* **Rotation select to booth operands, -18.0:** the same start and the same
  buffer chain (five buffers, 430.6 ps) to ``u_booth_array.multiplicand[33]``,
  captured on the operand gate's branch.
* **Write tracker to residue check, -10.1:** ``u_issue.tracker_writes[3]`` to
  ``u_residue_check.residue[1].multiplicand_sum[0]``: the same hazard fanout,
  then the residue's adder tree.
* **Rotation select to accumulator addend, -6.2:** the same buffer chain to
  ``u_accumulator.addend[33]``.
* **Register to bank, +20.6:** ``u_accumulator.high_part[19]`` to
  ``bank[0]``'s ``wd_in[31]`` through the limb adder's carry chain.
* **Register to output, +57.9:** ``u_reset.stage[0]`` to ``issue_ready``
  (OR4, OR4, NOR2, BUFx2).
* **Bank to register, +76.4:** ``bank[8]`` ``rd_out[32]`` (239.8 ps clock to
  output) to ``u_bank_control.l2_response_data[160]``.

Reading
=======

* Register paths set the limit, as the review's finding G1 expected, but not
  at the paths it named first: 160 of the 206 failing endpoints are booth
  stage 1 registers, reached from the write tracker through the hazard and
  launch select. Their capture branch sits 65 ps early against the launch,
  while every path out of booth stage 1 has +253.7 ps. A later clock at the
  booth stage 1 gate (useful skew) takes most of the gap without touching
  logic; the hazard's fanout, sized for 1066.6 ps, is repair's to shorten.
* The rotation select reaches 512 and more loads through a chain of
  placement buffers of up to 32 loads each, sized for 1066.6 ps: about 400 ps
  of buffers. A tree of larger buffers is a physical fix; the same start feeds
  the L2 response, booth operand and accumulator addend registers, whose
  paths out have +23 ps (addend) and +150 ps or more (L2 response, to the
  l2_response outputs).
* The west input path (finding G2) fails by 15.2 ps. Its hold buffer sits at
  the D pin that the enable shares, so a later capture clock on the
  multiplier register would be paid back at the D pin; the enable's AND2 with
  fanout 22 and slew 143 ps is the first fix.
* No class fails hold; hold at FF is release 1.1's.
