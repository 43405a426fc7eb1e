===============================
Ulladulla-MAC integration notes
===============================

Ulladulla-MAC is one flat hard block, ``ulladulla``, in ASAP7 at 937.5 MHz.
It faces the core on its west edge and the L2 cache on its east edge, holds
sixteen fakeram_256x64 banks in two rows along its north and south edges, and
is fed from an M8 and M9 mesh whose M9 straps are its supply pins.

These notes describe release 1.1. Its layout is release 1.0's (run rebuild-1,
signed off by run signoff-5) with one pin moved by a metal-only ECO, run
reset-check-3, which makes the check register take the third reset stage
(section `Reset`_). Cells, places, pins, outline, clock tree, supply mesh and
the wiring of every net but the two on the moved pin are release 1.0's.
Run signoff-reset-check-3 signed off the release 1.1 layout. The tables
included below are generated from that layout and its hand-off views by
``make reset-check-pin-table`` and ``make reset-check-read-views``. The pins
are release 1.0's. The timing models differ from release 1.0's by at most
0.1 ps, through the coupling of the two rerouted nets to their neighbours
(runs/reset-check-3.rst). A first build of release 1.1 (commit 5633ec0, run
reset-check-2) had its clock trunks rerouted and models up to 2.6 ps away
from release 1.0's; its views are replaced. The sign-off figures that no
script regenerates are collected in `Figures of this layout`_. The last
section, `The 1000 MHz grade (release 2.0)`_, gives what differs for the
1000 MHz grade, which drops into the same slot.

Hand-off views
==============

``make reset-check-views`` writes every view of release 1.1 from its final
database into ``build/reset_check/views/``, and ``make views`` those of release
1.0 into ``build/flow/views/``. The abstract LEF and the three Liberty models of
release 1.1 are committed under ``views/reset_check/``, those of release 1.0
under ``views/``, and each release's sign-off checks that its committed copies
equal a fresh build. The chain order of release 1.0 holds for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``ulladulla.gds``
     - the layout, with each bank an empty fakeram_256x64 cell
   * - ``ulladulla.lef``
     - abstract, class BLOCK, with signal and supply pins and obstructions
   * - ``ulladulla_slow.lib``, ``ulladulla_typical.lib``, ``ulladulla_fast.lib``
     - timing models at SS, TT and FF in mode ``func``
   * - ``ulladulla.v``
     - the scan-inserted netlist, without taps, fill and decap
   * - ``ulladulla_slow.spef``, ``ulladulla_typical.spef``, ``ulladulla_fast.spef``
     - parasitics of each corner's session
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode, with the port delays fixed to this
       layout's reference register
   * - ``scan_chains.txt``
     - every chain's flops in order from ``scan_in`` to ``scan_out``

Outline and pins
================

The origin of the block is the lower-left corner of its die. It is delivered
in R0, with the core side on the west. MX keeps the core on the west and
reverses the pin order from north to south. MY and R180 put the core side on
the east. R90 and its relatives turn the M4 and M6 pins and the M9 straps
across their preferred directions, so they cannot be used.

Signal pins are 0.5 um deep on the die edge and alternate between M4 and M6
within a band between the two bank rows. Issue, result, check, reset, clock and
scan pins are on the west edge and the L2 pins on the east edge, with the
request and response bits of one index side by side. Buses run from their most
significant bit at the north end.

.. include:: integration_pins.rst

Blockages and space at the edges
--------------------------------

The abstract obstructs the whole outline on M1 to M9 and on the threshold
implant layers, so no chip wire may cross the block. Chip wires and cells keep
the kit's spacing to the outline on every layer. Above M9, only the Pad layer
is free.

The space to keep in front of each edge follows from what reaches it. The
channel widths are our estimate of one track for each pin on the next vertical
layer (M5 for the M4 pins at 48 nm, M7 for the M6 pins at 64 nm). They are
needed only where the chip turns the nets beside the block rather than running
them straight on to the core or to L2.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - what reaches it
     - space to keep
   * - west
     - 211 signal pins on M4 and M6, M8 supply tabs
     - a channel of about 7 um in front of the pin band, free of other blocks
   * - east
     - 526 signal pins on M4 and M6, M8 supply tabs
     - a channel of about 17 um in front of the pin band, free of other blocks
   * - north, south
     - M9 supply straps only
     - the kit's spacing

Power
=====

The grid has M1 and M2 rails on every row, M5 straps 0.12 um wide every
5.4 um that also cross the banks to their M4 supply pins, and a mesh of M8
(horizontal) and M9 (vertical) straps 1.6 um wide at a 21.6 um pitch. In both
layers a VSS strap and a VDD strap stand 3.2 um apart (centre to centre). The
M9 straps are the block's supply pins over their whole length. The M8 straps
reach the west and east edges, where they carry small pin tabs. The supply
mesh table above gives the strap positions.

The chip grid must land on the block's M9 straps. Either chip M9 straps on the
same centres run through the north and south edges, or Pad-layer straps cross
them with V9 vias. The block's drop was computed with every one of its M9 pin
shapes held at the ideal supply, so the chip should connect all 11 straps of
each net. A chip M9 strap anywhere else over the block would break the
obstruction.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - static IR drop of the block, VDD and VSS
     - 1.14% and 1.14% (8.01 mV of 0.70 V)
     - signoff-reset-check-3
   * - drop budget for each rail, chip and block together
     - 3% (21 mV)
     - specification
   * - left to the chip grid up to the block's M9 pins
     - 1.86% (13.0 mV)
     - signoff-reset-check-3
   * - power on the workload at TT
     - 61.7 mW (88 mA at 0.70 V)
     - signoff-reset-check-3
   * - from the cells and the banks' Liberty (internal, switching, leakage)
     - 29.7 mW (18.7, 8.8, 2.2)
     - signoff-reset-check-3
   * - from the banks' estimate, 2.0 mW each while accessed
     - 32.0 mW
     - signoff-reset-check-3
   * - the banks in all, Liberty and estimate
     - 41.6 mW
     - signoff-reset-check-3

The workload is one 4,096-bit Montgomery multiply run by the testbench in mode
``func`` at TT, with the activity of a simulation without cell delays, so
glitch power is left out. It accesses every bank in most 4-cycle frames, so
every bank counts as accessed. The banks' estimate is the specification's
(Ulladulla-MAC specification, section Power), and it is added to whatever the
bank's Liberty gives.

Clock
=====

``clk`` enters on the west edge on M4 (table *Signal ports*). It is the
block's only clock, 1066.6 ps (937.5 MHz) in mode ``func`` and 10 ns in mode
``shift``, timed with a 50% duty cycle. The tree inside the block is built and
balanced. Its latency from a sharp edge at the pin is in the table *Clock
latency in the block* under `Timing model`_. At sign-off the pin was driven by a
BUFx4_ASAP7_75t_R, which adds its own delay and sets the edge's slew
(`Figures of this layout`_). A slower edge lengthens the tree.

The port budgets (Ulladulla-MAC interface, section Ports) count from the mean
clock arrival over the block's registers, with the banks and clock gates left
out. The SDC sets every port delay against one reference register, the one
nearest that mean at every corner. The registers behind the ports lie close
to the mean (`Figures of this layout`_), inside sign-off's window of 53.3 ps
(5% of the period). The budgets leave 32 ps of setup uncertainty and 8 ps of hold uncertainty
inside the block's share of the cycle.

The chip clock tree must therefore:

* deliver ``clk`` to the block's pin earlier than to the chip's own registers
  at the block's ports by the block's mean latency, so that both ends see the
  same edge,
* keep the skew and jitter between those registers and the block's mean
  arrival within 32 ps for setup and 8 ps for hold,
* give the pin an edge no slower than the sign-off driver's.

The models carry the tree as a minimum and maximum clock tree path on ``clk``,
which a tree builder can take as the pin's insertion delay.

Reset
=====

``rst_n`` is synchronous and active low, because the ASAP7 scan flops have no
reset. It enters on the west edge next to ``clk``, has the 65% budget of the
issue port, and is registered in a chain of seven stages before it fans out
(Ulladulla-MAC specification, section Reset). The clock must therefore run
while ``rst_n`` is low.

* ``rst_n`` must stay low for at least 8 consecutive edges (Ulladulla-MAC
  specification, section Reset).
* With R the first edge at which ``rst_n`` is sampled low and Q the first at
  which it is sampled high again, both ready outputs are low from just after
  R and rise in the cycle after Q+6. The first transfer on either port can be
  accepted at Q+7 (Ulladulla-MAC interface, section Reset).
* What each output shows after a reset of legal length, until the first
  transfer on its port, is given in the Ulladulla-MAC interface, section
  Reset. From power-up the outputs mean nothing until the first reset has
  acted.
* L2 requests accepted at or before R complete and are answered by R+7, while
  ``rst_n`` is still low. Results sampled by R+2 are still delivered, each
  with its check pulse one edge later, and no check pulse comes after R+3
  (Ulladulla-MAC interface, section Reset in mid-transfer). Release 1.0 lost
  the check pulse of a result sampled at R+2, because its early reset cleared
  the check register at that edge. Release 1.1 clears it one edge later.

Scan
====

The block has sixteen chains, each from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location and balanced to within one flop. The table *Scan chains*
under `Outline and pins`_ gives each chain's length and ends, and
``scan_chains.txt`` gives every flop in order.

* Shift runs at 100 MHz (10 ns) with ``scan_enable`` high, and capture is
  one 10 ns cycle with it low. In mode ``shift`` every port has 50% of the
  period counted from the block's mean clock arrival. Capture is not timed at
  speed.
* In mode ``func`` the chip must hold ``scan_enable`` low. The models are
  written with it held so, and they have no arc on it.
* The scan flops are SDFH cells, which have only an inverting output. Each flop
  passes its scan input on inverted, so a chain of 276 flops delivers the
  shifted bits unchanged at ``scan_out`` and a chain of 277 delivers them
  inverted.
* ``scan_in`` and ``scan_out`` also carry the 50% budget of mode ``func``,
  where they are timed like the other west ports.
* Every clock gate has its test enable on ``scan_enable``, so shift clocks
  every flop and every bank. The banks' chip and write enables are held low
  while ``scan_enable`` is high, so shift neither reads nor changes their
  contents.

Mode ``shift`` leaves ``scan_enable`` free, so sign-off times its fall
before the capture edge and its rise after it to all 4,492 pins that it
reaches: the SE pins of the 4,421 scan flops and of the 39 clock gates, and
the chip and write enables of the 16 banks. The table gives the worst slack
of each released layout. At the bank enables the worst hold path starts at
the bank channel's enable register instead, so the hold figures are over
the other 4,460 pins; those 32 pins pass with that register's path, which
is worse than the one from ``scan_enable``.

.. list-table:: Slack on ``scan_enable`` in mode ``shift``
   :header-rows: 1

   * - release
     - setup at SS
     - hold at SS
     - hold at FF
     - bank enables, hold at FF from their registers
     - run
   * - 1.0
     - +4,296.2 ps
     - +68.0 ps
     - +21.5 ps
     - +8.5 ps
     - release-7
   * - 1.1
     - +4,296.2 ps
     - +67.9 ps
     - +21.6 ps
     - +8.6 ps
     - release-7
   * - 2.0
     - +4,164.6 ps
     - +51.8 ps
     - +22.8 ps
     - +6.7 ps
     - release-7

Memories
========

The sixteen banks are fakeram_256x64 macros from the kit's flow platform,
placed as in the table *Banks* under `Outline and pins`_. They are black boxes:

* In the block's GDS each bank is an empty cell named ``fakeram_256x64``. The
  chip must merge the memory layout into these cells before DRC, LVS and tape
  out.
* The block was built against the platform's fakeram_256x64 LEF, with all pins
  on one edge on M4 and the supply reached by the M5 straps above.
* The bank has a typical view only (0.70 V, 25 C), which every corner used,
  with a 10% derate on its own delays. Its read access is 218 ps in that view.
* The bank power is the specification's estimate of 2.0 mW while accessed and
  0.2 mW idle, on top of what the bank's Liberty gives.

Slack through the banks, the block's power and its IR drop rest on these
estimates and move with the real memory views.

Timing model
============

There is one Liberty model for each corner, all in mode ``func`` with
``scan_enable`` held low. Each was written in an OpenROAD session of its own
from the functional SDC without driving cells and without loads, so that the
writer neither adds the clock driver's delay to every arc nor counts an
output's load twice.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - model
     - corner
     - cells
   * - ``ulladulla_slow``
     - SS, 0.63 V, 100 C
     - ASAP7 SS views, bank typical view
   * - ``ulladulla_typical``
     - TT, 0.70 V, 25 C
     - ASAP7 TT views, bank typical view
   * - ``ulladulla_fast``
     - FF, 0.77 V, 0 C
     - ASAP7 FF views, bank typical view

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction. Each model carries:

* setup and hold of every timed input against the rising edge of ``clk``,
  as single values,
* the clock-to-output of every output, as tables of seven loads on the pin
  from 0.72 or 1.44 fF up to 46.08 or 92.16 fF,
* the minimum and maximum clock tree path on ``clk``.

``scan_enable`` has no arc, and ``result_status[3:2]`` are constant 0 (status
codes run 0 to 2). ``VDD`` and ``VSS`` appear as input pins without arcs.

Times in the model count from a sharp edge at ``clk`` and include the block's
tree. The tables below come from the models read back in a stand-in chip with
no driver on the inputs and no load on the outputs, and from the block's own
timing in the sessions that wrote them.

.. include:: integration_model.rst

Interface budgets
-----------------

The chip owns the outside share of every port's cycle. It is counted from the
block's mean clock arrival, which is the reference register's arrival in the
SDC.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - ports
     - budget
     - outside share
     - what the chip must meet
   * - ``issue_*`` inputs, ``rst_n``
     - 65%
     - 693 ps
     - data at the pin by 693 ps after the block's mean arrival, held until
       that arrival
   * - ``issue_ready``, ``result_*``
     - 65%
     - 693 ps
     - the wire, logic and setup to the chip's register within 693 ps, and
       hold with the output changing as early as that arrival
   * - ``check_*``
     - 50%
     - 533 ps
     - as for the result outputs, within 533 ps
   * - ``l2_*`` inputs
     - 45%
     - 480 ps
     - data at the pin by 480 ps after the block's mean arrival, held until
       that arrival
   * - ``l2_*`` outputs
     - 45%
     - 480 ps
     - the wire, logic and setup to the chip's register within 480 ps, and
       hold with the output changing as early as that arrival
   * - ``scan_*``
     - 50%
     - 533 ps in ``func``, 5 ns in ``shift``
     - as for the other ports of their direction

With the models, the chip times these paths directly against its own clock
arrivals. The models are nominal at their corner, however. The writer leaves
out the SDC's 5% derates on cells and nets and the banks' 10%, and it gives
each output one clock-to-output table, taken from the slowest path. Through
the models a chip therefore sees more slack than the block has. The table
*Slack at the budgets* compares the slack a chip finds through the model at
exactly the budgets with the block's own slack there. The chip should:

* derate the block instance's clock-to-output arcs by 5% for setup, which
  gives back the block's own late clock-to-output,
* keep the difference between the two columns as margin on every input path
  into the block, for setup and for hold,
* check hold at the chip registers behind the block's outputs against the
  block's own slack, not the model's. The model overstates the minimum
  clock-to-output most on the two ready outputs, whose slowest path comes
  from the reset chain while the fastest comes straight from a flop.

The largest differences are listed in `Figures of this layout`_.

Spare cells
===========

For metal-only changes the block carries 484 spare cells in 44 groups on an
11 by 4 grid over the logic band between the bank rows (Ulladulla-MAC
specification, section Spare cells). Each group has an inverter, a buffer,
NAND2, NOR2, AOI22, OAI22 and AO22 gates, two SDFHx1 scan flops and two tie
cells, named ``spare_ROW_COLUMN_*``. The gates' inputs are tied low and their
outputs are open. The flops are clocked by ``clk`` through the tree and are on
no scan chain. They show up in the netlist and in the power figures, and they
draw no current beyond leakage and the flops' clock pins.

Known limits and estimates
==========================

* The banks are fakeram black boxes with a typical-only view. Their timing at
  SS and FF, their power and the IR drop are estimates.
* DRC was judged on 167 of the die's 368 windows of 10 um, over sign-off's
  default draw and four more (run drc-seeds-1), with no judged marker. About
  22,000 markers a draw in 16 rules that stock blocks break too were not
  judged. LVS is clean.
* The IR drop is static, with the M9 pins held at the ideal supply. No
  dynamic drop was analysed.
* Power comes from a simulation without cell delays, so glitch power is left
  out.
* The kit states no antenna rules.
* The timing models are nominal and carry one clock-to-output table per
  output, as `Interface budgets`_ describes.
* Capture under scan is not timed at speed.

Figures of this layout
======================

These figures come from the runs named beside them and are renewed by hand
after a rebuild, as are those of the table under `Power`_. The generated
tables renew themselves.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - figure
     - value
     - run
   * - setup slack at SS
     - +8.1 ps (release 1.0: +8.0 ps)
     - signoff-reset-check-3
   * - hold slack at SS, TT and FF
     - +12.3, +6.9 and +5.6 ps (release 1.0: the same)
     - signoff-reset-check-3
   * - mean clock arrival at the registers with the sign-off driver, SS, TT
       and FF
     - 314.9, 233.2 and 188.9 ps
     - signoff-reset-check-3
   * - port registers from the mean, SS
     - 33.2 ps
     - signoff-reset-check-3
   * - worst clock-pin slew at the registers, TT
     - 28.8 ps
     - signoff-reset-check-3
   * - clk pin slew with the sign-off driver, SS, TT and FF
     - 77, 50 and 36 ps
     - signoff-5
   * - input slack the models overstate, setup and hold, SS
     - up to 25.3 and 23.4 ps
     - reset-check-3
   * - output hold slack the models overstate, SS and FF
     - up to 205.7 and 122.0 ps (``l2_request_*``)
     - reset-check-3

The 1000 MHz grade (release 2.0)
================================

The 1000 MHz grade is the same unit for a memory nest clocked at 1000 MHz
(DDR5-8000's I/O clock over four): release 1.1's function and ports,
re-implemented at a 1000 ps period (run grade-1) and signed off by run
signoff-grade-1. It drops into release 1.0's slot: its outline, signal pins,
pin order, supply pins and M8 and M9 mesh are release 1.0's, which sign-off's
frozen check holds against release 1.0's final database, and its 484 spare
cells stand at release 1.0's places. Everything above holds for the grade
except what this section gives. Its views are built by ``make grade-views``
into ``build/grade_1000/views/``; the abstract LEF and the three Liberty
models are committed in ``views/grade_1000/``. The drop-in covers geometry;
the grade's timing, current and drop are its own.

Budgets at 1000 ps
------------------

The budgets are the same shares of the period, counted from the block's mean
clock arrival as in `Interface budgets`_.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - ports
     - budget
     - outside share
     - inside the block
   * - ``issue_*`` inputs, ``rst_n``, ``issue_ready``, ``result_*``
     - 65%
     - 650 ps
     - 350 ps
   * - ``check_*``
     - 50%
     - 500 ps
     - 500 ps
   * - ``l2_*`` inputs and outputs
     - 45%
     - 450 ps
     - 550 ps
   * - ``scan_*``
     - 50%
     - 500 ps in ``func``, 5 ns in ``shift``
     - 500 ps, 5 ns

The same uncertainties apply (32 ps setup, 8 ps hold), and the port
registers lie within sign-off's window of 50 ps (5% of the period) of the
mean arrival.

Current and drop
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - power on the workload at TT, at 1000 MHz
     - 65.5 mW (93.6 mA at 0.70 V)
     - signoff-grade-1
   * - from the banks' estimate, 2.13 mW each while accessed (2.0 mW at
       937.5 MHz scaled with the clock)
     - 34.1 mW
     - signoff-grade-1
   * - static IR drop of the block, VDD and VSS
     - 1.14% and 1.19% (8.00 and 8.35 mV of 0.70 V)
     - signoff-grade-1
   * - drop budget for each rail, chip and block together
     - 3% (21 mV)
     - specification
   * - left to the chip grid up to the block's M9 pins
     - 1.81% (12.65 mV)
     - signoff-grade-1

A chip grid built to release 1.1's share (13.0 mV at 88 mA) drops about
13.8 mV at the grade's current, 22.2 mV (3.17%) with the grade's own drop,
which exceeds the 3%; the chip grid for the grade must hold its own drop to
the share above.

Timing model of the grade
-------------------------

``make grade-read-views`` reads the committed views of the grade in a stand-in
top at 1000 ps and writes the tables below, in the same form as those of
`Timing model`_; the notes there on the models' nominal figures and the
margins to keep apply to the grade as well.

.. include:: integration_model_1000.rst

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - figure
     - value
     - run
   * - setup slack at SS
     - +17.4 ps (release 1.1 at 1066.6 ps: +8.1 ps)
     - signoff-grade-1
   * - hold slack at SS, TT and FF
     - +16.5, +9.6 and +5.1 ps
     - signoff-grade-1
   * - mean clock arrival at the registers with the sign-off driver, SS, TT
       and FF
     - 311.8, 231.0 and 187.5 ps
     - signoff-grade-1
   * - port registers from the mean, SS
     - 29.7 ps (window 50 ps)
     - signoff-grade-1
   * - worst clock-pin slew at the registers, TT
     - 28.5 ps
     - signoff-grade-1
