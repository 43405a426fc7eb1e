=================================================
Route-3 and signoff-2: the fixes of signoff-1
=================================================

Run route-3 is ``make final`` at commit c0dc088, rebuilt from the grid stage
with the fixes of run signoff-1: the grid's M5 to M8 stack held to five rows,
``buffer_ports -inputs`` ahead of the placement repair (365 buffers), the
routed database extracted in a session of its own, and wire-end segments split
into paths of their own before streaming. It took 1 h 30 min with 12 threads,
58 min of it in detailed routing, whose violations fell as follows:

::

    13738  1899  1260  36  8  4  4  0

Placement (place-4) had the same worst paths as place-3 and 17,449 um2 with
the banks. Global routing had no overflow (22.8% usage, 622,691 um). With the
router's patches kept, the flow's own extraction read better setup than in
route-2:

::

    routed   setup slow  WNS    20.18 ps  TNS       0.00 ps
    routed   hold  slow  WNS     3.37 ps  TNS       0.00 ps
    routed   hold  fast  WNS     2.69 ps  TNS       0.00 ps
    ECO setup 20.2 ps, hold 2.7 ps: nothing to repair

The GDS stream split 3,363 end segments. Run signoff-2 is the whole sign-off
on this layout (``signoff run signoff/ulladulla.toml -j 8 --record``, 21 min).
It passed 24 checks, among them routing, DRC on 74 of 368 windows and LVS,
which signoff-1 had failed:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-2)
     - signoff-2 (route-3)
   * - routing faults
     - 23,155
     - 0
   * - judged DRC markers
     - 21,685
     - 0
   * - database shapes missing from the GDS
     - 7
     - 0
   * - unbuffered input ports
     - 6
     - 0
   * - setup slack, SS (ps)
     - +10.3
     - +10.4
   * - hold slack, TT / FF / SS (ps)
     - +0.9 / +1.3 / +2.8
     - +1.4 / +2.7 / +3.4
   * - port registers from the mean, SS (ps)
     - 22.8
     - 26.0
   * - worst clock-pin slew, TT (ps)
     - 29.2
     - 28.0
   * - static IR drop, VDD / VSS
     - 0.89% / 0.89%
     - 1.13% / 1.13%
   * - cells placed / cell area (um2)
     - 47,244 / 6,446
     - 47,405 / 6,458

The drop rose because the stack vias now have 5 rows of cuts where they had
21. The one miss left was the slew at the slow corner:

::

    fail slew/func/SS: 5 pins over; worst _76104_/A2 0.3345 ns (at most 0.32), _40586_/A2 0.3345 ns (at most 0.32)

The flow's own final report listed the same five pins (one net driven by
``_76102_`` at 325.7 ps, and two pins at 320.04 ps), but the ECO stage only
looked at slack. It now also repairs when slew or capacitance limits are
missed, with ``repair_design`` ahead of the timing repair (run eco-1).
