========================================
Placement: scan enable driven as a chain
========================================

The first placement of the full design (run place-1) missed setup by 1.27 ns:

::

    worst slack max -1270.66
    tns max -2467094.00
    worst slack min -9.47

Every failing path started at ``scan_enable``. Its 4,400 SE pins were driven
through a chain of 25 ``BUFx16f`` buffers that ``repair_design`` had strung
along the net, each with a fanout of about 20:

::

    533.30  533.30 v input external delay
     49.24  600.10 v load_slew2383/Y (BUFx16f_ASAP7_75t_R)
     48.88  648.98 v load_slew2382/Y (BUFx16f_ASAP7_75t_R)
    ...

Diagnosis: the SDC sets no fanout limit, so repair treated the net as one long
wire and fixed only its slew, buffer after buffer. In the flow the scan enable
is left free, so that shift paths get hold repair, and its path is timed at the
functional period. Sign-off holds it at 0 in ``func``, and mode ``shift``
times it at 10 ns. Until run release-7 that mode held it at 1, so no mode of
sign-off timed it.

Fix: ``place.tcl`` sets a maximum fanout of 32 for repair only (not in the
SDC). Repair then built a tree. Run place-2 on the same netlist:

.. list-table::
   :header-rows: 1

   * - path class (slow corner, ideal clocks)
     - place-1
     - place-2
   * - ``scan_enable`` to SE pins
     - -1,270.7
     - +53.8
   * - input to register
     - +61.9
     - +79.8
   * - register to output
     - +102.0
     - +105.6
   * - register to register
     - +103.1
     - +127.5
   * - register to SRAM
     - +103.1
     - +135.2
   * - SRAM to register
     - +191.4
     - +221.0

WNS is +53.8 ps and TNS 0. The worst functional path is the issue handshake
(``issue_valid`` into the multiplier register). Hold misses by 9.2 ps at the
fast corner on L2 inputs that go straight into flops; no hold repair runs
before the clock tree. Core 224.37 x 149.58 um, die 228.69 x 153.90 um,
utilization 50.0% at floorplan and 52.0% after placement. The picture of this
placement is ``placed.png`` (grey: banks and cells; flops coloured by unit),
drawn by ``make picture``.
Not checked in this run: the clock tree, routing, hold after repair and
power-grid DRC.
