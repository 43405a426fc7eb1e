=============
Design review
=============

Before design work started, the plan was reviewed by reviewers who had no
part in it and read only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show, each with its
failing case. The R2 rows come from a second review of the revised plan, and
the L rows from a reading of the first signed-off layout and its records. The E
rows come from a review of the reset check ECO plan against release 1.0 and its
synthesized netlist, and the G rows from a review of the 1000 MHz grade's plan
against the released project's constraints, flow and run records. Every
fix below is part of the specification. "Passes" refers to the testbench run
under sign-off and the proof at the commit that the runs record names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - DR1
     - Two MACs accepted at edges 0 and 4 with different b. The one digit
       register was reloaded at edge 5 while limbs 2 and 3 of the first MAC
       were still in Booth stage 1, so they were multiplied by the second b.
     - high
     - Every per-instruction value travels with its instruction. A second
       digit register beside the array is loaded at edge 3.
     - ``+test=dependent``, ``+test=random`` and ``+test=workload`` with a new
       b on every instruction, passes
   * - DR2
     - b = 3 and a limb of 1 give Booth rows -1 and 4, whose vectors
       ``2^128 - 1`` and 4 sum to ``2^128 + 3``. Held modulo ``2^128``, the
       next limb gained a false carry (also A = 1 with ``b = 2^64 - 1``).
     - high
     - The array emits the exact product in a 130-bit frame, and the
       sign-extension constant is cancelled in the accumulator.
     - ``+test=random`` with the corner and all-ones operands, passes; the
       formal proof of one limb's array and compression sum, seven lemmas on
       smtbmc with z3, passes and fails when the sign-extension constant is
       dropped
   * - DR3
     - MACs accepted at edges 0 and 4. Limb 3's high vectors of the first were
       replaced at edge 10 by the second's limb 0 before the high part was
       resolved at edge 11, so every back-to-back MAC returned a wrong high
       part.
     - high
     - Limb 3's high vectors are copied to a separate high register at edge
       10.
     - ``+test=dependent`` (back-to-back MACs on the same and on different
       carry registers), passes
   * - DR4
     - Folding the two row carries and the top bit took a 33rd MAC per row,
       so the multiply took 64 x 33 x 4 + 12 = 8,460 cycles against about
       8,200.
     - medium
     - MAC with fold writes the top limb after its window in the same write
       and keeps bit 64 as the fold bit. A row is 32 MACs.
     - ``+test=workload`` (``FIGURE modmul_cycles``) and ``+test=hazards``
       with a fold whose top exceeds ``2^64``, passes
   * - DR5
     - A ready gated by the first of two reset registers accepted a
       handshake into logic cleared at the same edge. L2 requests accepted in
       the last two edges before reset were cleared and never answered.
     - high
     - Ready outputs reset low and are gated by every reset stage. Accepted
       L2 requests drain with their responses, and the minimum reset length
       covers the drain.
     - ``+test=reset``, passes
   * - DR6
     - Context 3 owns slots 48 to 63. An addend at slot 15, limb 61 reached
       bank row 256, which wraps to row 0 in context 0, while the check saw
       only slot 15 < 16.
     - high
     - Every slot a MAC touches, the addend continuation and the fold limb
       included, is checked against the partition and physical slot 63.
     - ``+test=errors`` (limbs 61 to 63 of a partition's last slot and of
       physical slot 63), passes
   * - DR7
     - MAC on carry register 1, a faulted MAC on register 0, then a chained
       MAC on register 0. The third took register 1's running carry, and a
       chain-start MAC could continue the previous chain.
     - medium
     - A MAC is dependent only when the previous launched MAC used the same
       register without fault and the new one has chain start clear.
       Otherwise k comes from the carry register file.
     - ``+test=hazards``, passes
   * - DR8
     - ``SLICE_WIDTH`` = 32 is accepted (interval 8, latency 16), but the
       testbench bounds were fixed at 4 and 12, so a legal build failed its
       own testbench.
     - medium
     - The bounds follow ``SLICE_WIDTH``. The locked goals are for 64 and
       change if 32 is chosen.
     - the testbench at the chosen width (64), passes, with its bounds taken
       from the package
   * - DR9
     - The SRAM clock pin is 25 fF. An ICGx1 drives it with about 237 ps of
       slew at TT and an ICGx2 with about 121 ps, against the 60 ps
       clock-pin limit, on all sixteen banks.
     - medium
     - Each bank gate drives the pin through a clock buffer, balanced by the
       tree builder.
     - sign-off clocks and electrical checks at every corner on the routed
       layout: worst clock-pin slew 29.2 ps at TT, no slew or capacitance
       over its limit at SS, TT or FF (run signoff-1), passes
   * - DR10
     - With L2 reads streaming on phase 1, a lone instruction restarted the
       frame and put its A read on an L2 edge. One of them had to yield, 3
       cycles for the instruction or a 7-cycle L2 gap.
     - medium
     - The frame restarts only when the pipeline and L2 are both idle.
       Otherwise instructions wait for phase 0, which counts as contention.
     - ``+test=latency`` (a lone instruction in each phase of an L2 stream,
       and with no L2 traffic), passes
   * - DR11
     - With MY and R0 in both rows, the south row's read pins were at the
       south core edge, 135 to 144 um from the rotation network.
     - low
     - The south row is placed as R180 and MX pairs.
     - CI floorplan check (orientations), passes and fails on a case with a
       wrong orientation. Bus plan on the routed layout: bank read data
       19.3 to 192.5 um, worst slack +143.1 ps at SS (run route-2)
   * - R2-1
     - No residue check covered the fold sum, so a wrong top limb or a
       flipped fold bit was stored silently.
     - high
     - Fold check of ``res(high) + res(other) + fold_old`` against
       ``res(top[63:0]) + top[64] * (2^64 mod m)``, and the fold bit stored
       in two copies compared on use (Ulladulla-MAC specification, Checks
       and error injection).
     - ``+test=config`` with injection bits 3 and 4, passes; the checks
       bench's ``+test=fold_copy`` with bit 4 on fold carries of 1 and 0,
       passes, and fails with the second copy written as an OR (run
       fold-copy-1)
   * - R2-2
     - The read-after-write hold compared only the destination window. A MAC
       reading the fold limb, or its continuation into the next slot, right
       after the MAC with fold read the old value.
     - medium
     - The hold compares global limb intervals, the fold limb included.
     - ``+test=hazards``, passes
   * - R2-3
     - Reset could stop the frame that accepted L2 requests need to finish,
       and drop an acknowledged L2 write in the shared bank control.
     - high
     - The frame, bank channels and rotation network reset on the late L2
       reset, after the drain. Instructions are discarded by clearing their
       valid bits on the early reset. The minimum reset length is 8 edges.
     - ``+test=reset``, passes
   * - L1
     - The floorplan stage derived the core from each netlist's cell area, so
       any later netlist change (spare cells, an ECO, a synthesis setting)
       moved the die, the bank rows and the pins after RTL freeze.
     - medium
     - The die and core of synth-1 are fixed settings of the floorplan stage,
       and their derivation is in the specification, section Floorplan. The
       floorplan check compares both boxes with the frozen ones.
     - CI floorplan check, passes, and fails on ``tests/cases/outline.tcl``
       (die one site wider); locked ``die_area_um2`` goal met in run
       signoff-5
   * - L2
     - The addend read enable of every bank stuck at 1 survived the mutant
       run. It reads twelve idle banks at every addend edge, which no port
       shows, but the power and IR estimates count 2.0 mW for an accessed
       bank against 0.2 mW idle (6 banks on average instead of 3).
     - medium
     - The specification, section Pipeline (Bank enables), gives each bank's
       chip and write enable in every cycle, around resets too. The
       testbench predicts them and compares all sixteen banks at the SRAM
       pins in every cycle, through its own bank model.
     - every bench run, first ``+test=smoke``; default mutant draw 20 of 20
       control mutants (run mutants-2), passes
   * - L3
     - The bench had seen one draw of mutants only.
     - low
     - Draws of seeds 2 and 3 were run. Five survivors got tests, five that
       no port can see stay listed.
     - run mutants-2: seed 2 30 of 30 and 19 of 20, seed 3 28 of 30 and 18
       of 20, passes
   * - L4
     - DRC was judged on 74 of the 368 windows of 10 um.
     - medium
     - Four more draws of windows on the release layout.
     - run drc-seeds-1: seeds 2 to 5 on the GDS of rebuild-1, 0 judged
       markers in each, 167 of 368 windows judged over five draws, passes
   * - L5
     - No spare cells, so a metal-only fix after release had no gates.
     - medium
     - A spare stage after global placement places 44 groups of seven
       gates, two scan flops and two ties over the logic band (specification,
       section Spare cells).
     - run rebuild-1 (484 spare cells), sign-off run signoff-5, passes
   * - L6
     - The run records gave slacks but no paths.
     - low
     - The record of the clean rebuild quotes the five worst setup paths at
       SS and hold paths at FF from sign-off's own reports.
     - runs/rebuild-1.rst
   * - L7
     - The typical corner's hold margin was first seen at sign-off, because
       the ECO stage loaded only the slow and fast corners.
     - low
     - The ECO stage loads the typical corner and repairs hold over all
       three.
     - run rebuild-1 (ECO decision over SS, TT and FF), passes
   * - L8
     - CI took 22.7 to 26.5 minutes against a 20-minute aim.
     - low
     - The early run and the placed checks start when placement ends, the
       floorplan cases run side by side, CI covers the flow through global
       placement, and synthesis stops at the netlist.
     - ``.ci/run`` on a clean clone with an empty HOME: 16.6 minutes at commit
       bdec431 with the machine to itself, 20.0 to 20.1 minutes with a
       routing or sign-off run beside it (runs/ci-1.rst), passes
   * - E1
     - The reset case with R = A+10 (a MAC with an injected modulo-7 failure,
       result sampled at R+2) fails once the fix is in, because the bench's
       reset monitor deleted every expected check at cycle R+2 before it
       compared. A case for each check bit was missing.
     - high
     - The bench patch keeps the check due at R+3. A new section of
       ``+test=reset`` makes each check bit (fold, own and other carry
       register, modulo 7 and 15) fail alone at R = A+10 and expects its code
       at R+3 and zero after. R = A+9 still expects no result and no pulse.
     - The patched bench fails on the release RTL (code 10 expected at R+3)
       and passes on the patched RTL and, under sign-off, on the ECO netlist
       (gate-level simulation), run signoff-reset-check-3, passes
   * - E2
     - The plan's edit rule fits no gate of the mapped netlist. The check
       register's reset and its no-MAC-at-stage-11 term are one OR2, so moving
       its output net would drop the stage-11 term.
     - high
     - The ECO script moves the OR2's reset input to the stage-3 QN, and
       stops unless that gate reaches only the nine D inputs and its reset
       input comes from reset stage 2. The edited netlist is proved against
       the patched RTL before routing.
     - Equivalence of the edited netlist, runs reset-check-2 and reset-check-3. Three bad cases
       (``make reset-check-bad``): a gate with a tenth load, a reset from the
       wrong stage and the output-net edit are each rejected, passes
   * - E3
     - The interface, the specification's reset table and the integration
       notes would contradict the ECO.
     - low
     - All three describe release 1.1 and say what release 1.0 did.
     - Interface, section Reset in mid-transfer; specification, section
       Reset; integration notes, section Reset
   * - E4
     - With R = A+9 the window written at R+2 holds a result that is never
       delivered or checked.
     - low
     - The interface says that such a window may hold an unchecked result.
     - Interface, section Reset in mid-transfer
   * - E5
     - The router moves neighbouring wires in an ECO, and the release has
       little setup and hold margin.
     - low
     - Only the two touched nets lose their wires, and every corner's setup,
       hold, slew and drop is compared with the release's. With the clock
       trunks' non-default rules in place the router changed the wiring of
       101 nets, 52 of the 57 trunks among them, for 1.8 ps of setup at SS and 1.3 ps of hold
       at FF (run reset-check-2); holding the other nets as special wiring
       left corner and end-of-line misses that the router does not see. The
       ECO script therefore takes the rules off for the detailed route, puts
       them back, and restores each trunk's release wire where its geometry
       is unchanged.
     - Run reset-check-3: only the two touched nets differ from the release;
       run signoff-reset-check-3: 2 nets rerouted, setup and hold within
       0.2 ps of release 1.0's at every corner, passes
   * - E6
     - Names would clash with the flow's ECO stage, and the change had no
       targets of its own.
     - low
     - The ECO builds under ``build/reset_check`` with its own make targets,
       configuration and run names. Its goals hold cells added, removed,
       moved and resized at 0.
     - Run signoff-reset-check-3 (frozen check and goals), passes
   * - G1
     - The plan took +61 ps for register paths at 1000 ps from a placement
       figure with ideal clocks. Routed, register paths had far less: at
       1000 ps they come to about -40 to -56 ps, so register paths, not the
       west input, set the limit.
     - high
     - The grade's first run times release 1.1's routed layout at 1000 ps by
       path class before any layout work, and each failing class gets a
       fix. The worst class was the booth stage 1 registers from the write
       tracker (-51.4 ps, 160 endpoints), whose capture branch was 65 ps
       early while the paths out of stage 1 had +253.7 ps: the grade sets
       useful skew at the booth stage 1 gate and three more gates
       (``CTS_GATE_TARGETS``). The rotation select's buffer chain and the
       other classes were left to repair at 1000 ps. No RTL change was
       needed.
     - Run grade-timing-1 (the table by class), then the grade's layout run
       grade-1 and its sign-off signoff-grade-1
   * - G2
     - Moving the multiplier register's capture clock to the mean gains
       about 22 ps, not 55, and costs about 15 ps of hold at FF on the issue
       inputs.
     - low
     - The enable path was left to repair at 1000 ps, and no capture clock
       was moved: the hold buffer at the register's D pin, which the
       issue_multiplier bit needs, sits on the enable's path too, so a later
       capture clock would be paid back there (run grade-timing-1).
     - The grade's setup at SS and hold at FF on the west inputs (run
       signoff-grade-1)
   * - G3
     - At 1000 MHz the block draws about 94 mA and drops about 8.5 mV; the
       3% is shared with the chip grid, which release 1.1 left 13.0 mV.
     - low
     - The integration notes give the grade's current, drop and the chip's
       remaining share; the drop-in covers geometry only.
     - The grade's IR check and the integration notes' table (run
       signoff-grade-1)
   * - G4
     - The period is written in four places; changing only the SDC maps the
       grade for 1066.6 ps and reads power low, and editing the flow
       settings in place changes release 1.0.
     - low
     - One make variable, ``CLOCK_PERIOD_PS`` (default 1066.6), feeds
       synthesis, the functional SDC and the integration tables; sign-off's
       modes set it; the grade has its own design description at 1.0 ns,
       which clocks the bench and the power workload.
     - Release 1.0's netlist and every stage database through the clock tree
       byte-equal to run rebuild-1's after the change; the grade's synthesis
       log (ABC at 1000 ps)
