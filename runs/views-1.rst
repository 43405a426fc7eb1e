===================================================
Views-1: hand-off views of eco-1, read as a chip
===================================================

Run views-1 is ``make views``, ``make views-commit``, ``make pin-table`` and
``make read-views`` on the final database of run eco-1, with 4 threads. It is
a reading of the views for the integration notes, not a sign-off check. The
views took about 10 min, most of it in the three corner sessions and the two
SDC sessions.

What changed in the views
=========================

The models now cover SS, TT and FF, each written in a session of its own. Three
causes had made the earlier models of eco-1 wrong in ways a chip would not
see:

* The corner sessions read the functional SDC without the mode set, so
  ``scan_enable`` was free. The slow model carried a setup of 317.8 ps on it,
  from paths into the clock gates that no mode times. The model SDC is now the
  functional one as written for mode ``func``, with ``scan_enable`` held low.
* write_timing_model counts a port's load into the output tables a second time
  once timing has seen it. With the SDC's 4 fF on every output, the clock to
  ``issue_ready`` came out 12.3 ps long at every load. The model SDC now has
  neither ``set_load`` nor ``set_driving_cell``. A model written after a
  timing report then equals one written before any.
* The hand-off SDCs were written without parasitics, so the reference register
  for the port delays was picked without wires. They are now written with the
  final SPEF read at all three corners.

The abstract and the netlist are written in a session without extraction, the
GDS and the chain list are copied beside them, and the LEF and the models carry
a first line that names ``make views``.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier views of eco-1
     - views-1
   * - models
     - SS, FF
     - SS, TT, FF
   * - clock to ``issue_ready`` at 1.44 fF, SS
     - 515.5 ps
     - 503.2 ps
   * - setup on ``scan_enable``, SS
     - 317.8 ps
     - no arc
   * - reference register of the port delays
     - ``u_booth_array.stage_1[552]``
     - ``u_accumulator.frame_carry[99]``

The built views were the same in a second build from the same scripts, and
sign-off's comparison of the committed copies passed:

::

    PASS  rebuilt      4 of 4 items passed, 2 s

Reading
=======

``scripts/read_views.tcl`` reads the tech LEF, the committed abstract and the
three models in a fresh session, links a stand-in top with a port on every
signal pin, and times it with a sharp clock edge at ``clk`` and no driver or
load at the ports:

::

    READ LEF views/ulladulla.lef: ulladulla, class BLOCK, 228.690 x 153.900 um, 739 pins, 15 obstruction shapes
    READ PINS east  M4  signal   263
    READ PINS east  M6  signal   263
    READ PINS north M9  power     11
    READ PINS west  M4  signal   106
    READ PINS west  M6  signal   105
    READ PINS west  M8  power      7
    READ LIBERTY views/ulladulla_slow.lib: cell ulladulla, 739 pins, 351 Reg Clk to Q, 1 min clock tree path, 1 max clock tree path, 382 hold, 382 setup
    READ STAND-IN linked: 1 instance of ulladulla_slow/ulladulla, 737 ports
    READ MODEL slow clock tree path at clk (rise / fall): min 246.2 / 258.4 ps, max 326.9 / 335.1 ps
    READ MODEL slow    issue_*         setup -15.2 ps (97 pins)  hold 179.5 ps (97 pins)  clock to output max 517.4 ps (1 pin)  clock to output min 479.5 ps (1 pin)
    READ MODEL slow    l2_request_*    setup 165.8 ps (268 pins)  hold 191.6 ps (268 pins)  clock to output max 606.4 ps (1 pin)  clock to output min 579.5 ps (1 pin)
    READ UNTIMED 3 ports without an arc: scan_enable result_status[3] result_status[2]

Every pin loads, the supply pins count once for each strap (11 M9 straps of
each net at the north and south edges, 7 M8 tabs at the west and east), and
the three models have the same arcs. The untimed ports are the enable that mode
``func`` holds low and the two status bits that stay 0.

The models are nominal. The corner sessions also time the block itself under
the same constraints, and at exactly the port budgets the block has less slack
than a chip finds through the models:

::

    READ AGAINST BLOCK slow    issue_*         input setup slack 43.6 through the model, 18.0 in the block  input hold slack 78.8 through the model, 58.4 in the block  output setup slack 136.8 through the model, 110.9 in the block  output hold slack 205.2 through the model, 114.2 in the block
    READ AGAINST BLOCK slow    l2_request_*    input setup slack 75.9 through the model, 55.4 in the block  input hold slack 66.7 through the model, 47.7 in the block  output setup slack 261.1 through the model, 230.8 in the block  output hold slack 305.2 through the model, 124.1 in the block
    READ AGAINST BLOCK fast    result_*        output setup slack 296.7 through the model, 284.6 in the block  output hold slack 43.0 through the model, 23.4 in the block

The block's clock to output is the model's times 1.05 in every group (517.4
against 543.2 ps for ``issue_ready`` at SS), so write_timing_model leaves out
the SDC's derates. Setup and hold on the inputs come out up to 25.6 and 22.9 ps
short at SS, and 14.9 and 13.8 ps at FF. Each output has one table, from its
slowest path, so the minimum clock to output is overstated most on the two
ready outputs (181.1 ps on ``l2_request_ready`` at SS, 108.4 ps at FF), whose
slowest path comes through the reset chain. Every slack in the block is still
positive at every corner. The integration notes ask the chip to derate the
block's clock-to-output arcs and to keep these differences as margin.

Left open
=========

* No chip netlist or chip tool read the views beyond this stand-in, and the
  comparison holds the ports at exactly their budgets.
* The models' setup and hold are single values, not tables over the input
  slew, and the stand-in drove the inputs with a sharp edge.
* ``VDD`` and ``VSS`` appear in the models as input pins without arcs.
* The three SPEF files hold the same extraction, since the kit has one set of
  rules.
* The models keep the typical-only view of the banks at every corner.
