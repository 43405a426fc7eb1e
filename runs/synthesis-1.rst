=================
First synthesis
=================

The full design was synthesised flat with the flow's settings (slow-corner
Liberty, LVT first, no stock adder map, Yosys without its ABC pass) from the
RTL of the first commit with every unit in place. ``make synth`` printed:

::

    SYNTH standard cells            42196
    SYNTH flip-flops                4421
    SYNTH buffers                   3277
    SYNTH cells without buffers     38919
    SYNTH SLVT cells                10755 (25.5%)
    SYNTH clock gates               39
    SYNTH SRAM macros               16
    SYNTH standard cell area (um2)  5554

A second synthesis that keeps every module (``make synth-modules``) gives the
split below. Keeping the modules blocks optimisation across them, so it counts
52,980 cells in all.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - plan
   * - ``booth_array``
     - 22,231
     - 22,000
   * - ``bank_controller``
     - 12,468
     - 12,000
   * - ``accumulator``
     - 5,999
     - 5,500
   * - ``residue_check``
     - 5,860
     - 3,000
   * - ``carry_registers``
     - 3,169
     - 2,000
   * - ``issue_decoder``
     - 3,139
     - 3,000

Decision
========

The array slice width stays at the planned 64 bits. At 64 the flat netlist
holds 42,196 cells before the clock tree, scan and hold repair, which the plan
expects to add 2,400 to 5,900 hold buffers, so the block lands near the
planned 50,000. A 32-bit slice would halve the array and move the count away
from the estimate while doubling the issue interval.

The residue check is twice its estimate, because the three 256-bit residue
trees and the fold check were counted at plan time as one tree. The SLVT share
of 25.5% after synthesis is close to the 28% limit and is watched at every
later stage.
