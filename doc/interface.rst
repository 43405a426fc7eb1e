=======================
Ulladulla-MAC interface
=======================

The block faces the core on its west edge and the L2 cache on its east edge.
The core issues commands and takes one result for each, and the check report
follows each result by one cycle. L2 reads and writes aligned 256-bit windows
of the banks. Every port is synchronous to the rising edge of ``clk``.

Edges are rising edges of ``clk``. Edge 0 of a command is the edge at which
it is accepted. Cycle n is the cycle that ends at edge n+1, so a flop loaded
at edge n shows its value during cycle n. The function, the memory map, the
faults and the checks are given in the Ulladulla-MAC specification. Edge
numbers are for the block as built, with a 64-bit array slice
(Ulladulla-MAC specification, section SLICE_WIDTH).

Ports
=====

Budgets are external delays in percent of the period, counted from the mean
clock arrival at all registers of the block (the banks and clock gates are
not counted). In mode ``shift`` every port has 50% of
its 10 ns period. Inputs are driven by BUFx4_ASAP7_75t_R and outputs load
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 7 10 45

   * - port
     - dir
     - bits
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - west
     - 65%
     - synchronous reset, active low
   * - ``issue_valid``
     - in
     - 1
     - west
     - 65%
     - a command is offered
   * - ``issue_ready``
     - out
     - 1
     - west
     - 65%
     - the block takes a command at this edge (registered)
   * - ``issue_command``
     - in
     - 32
     - west
     - 65%
     - command (`Command formats`_)
   * - ``issue_multiplier``
     - in
     - 64
     - west
     - 65%
     - multiplier b of a MAC, ignored for configuration
   * - ``result_valid``
     - out
     - 1
     - west
     - 65%
     - one result, for one cycle
   * - ``result_carry``
     - out
     - 64
     - west
     - 65%
     - returned limb (Ulladulla-MAC specification, section Function), 0
       for faults and configuration
   * - ``result_status``
     - out
     - 4
     - west
     - 65%
     - `Result status`_
   * - ``check_error``
     - out
     - 1
     - west
     - 50%
     - a check failed, one-cycle pulse
   * - ``check_code``
     - out
     - 8
     - west
     - 50%
     - `Check code`_
   * - ``l2_request_valid``
     - in
     - 1
     - east
     - 45%
     - an L2 request is offered
   * - ``l2_request_ready``
     - out
     - 1
     - east
     - 45%
     - the block takes a request at this edge (registered)
   * - ``l2_request_write``
     - in
     - 1
     - east
     - 45%
     - 1 write, 0 read
   * - ``l2_request_address``
     - in
     - 10
     - east
     - 45%
     - physical window (`L2 port`_)
   * - ``l2_request_data``
     - in
     - 256
     - east
     - 45%
     - write data, limb j in bits ``64j+63:64j``
   * - ``l2_response_valid``
     - out
     - 1
     - east
     - 45%
     - one response, for one cycle
   * - ``l2_response_data``
     - out
     - 256
     - east
     - 45%
     - read data, 0 for a write
   * - ``scan_enable``
     - in
     - 1
     - west
     - 50%
     - scan shift, low in functional use
   * - ``scan_in``
     - in
     - 16
     - west
     - 50%
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - west
     - 50%
     - chain outputs, 0 in the RTL (chains are inserted later)

Command formats
===============

The opcode in bits 31:30 is 0 for MAC, 1 for MAC returning the low limb, 2
for MAC with fold and 3 for a configuration packet.

A MAC command has these fields. Slots are relative to the partition of the
context.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - bits
     - field
     - meaning
   * - 31:30
     - opcode
     - 0, 1 or 2
   * - 29:27
     - ``r``
     - carry register. The context is ``r[2:1]`` and the other carry register
       of the context is ``r xor 1``.
   * - 26
     - chain start
     - ``k = 0``, and the carry register is not read
   * - 25:22
     - ``sa``
     - multiplicand slot
   * - 21:18
     - ``wa``
     - multiplicand window (limbs ``4*wa`` to ``4*wa+3``)
   * - 17:14
     - ``sc``
     - addend slot
   * - 13:8
     - ``lc``
     - addend start limb, 0 to 63
   * - 7:4
     - ``sd``
     - destination slot
   * - 3:0
     - ``wd``
     - destination window (limbs ``4*wd`` to ``4*wd+3``)

A configuration packet has these fields. Other bits and ``issue_multiplier``
are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - bits
     - field
     - used by
   * - 31:30
     - opcode
     - 3
   * - 29:26
     - item
     - every packet
   * - 25:24
     - context ``c``
     - items 0 and 3
   * - 21:16
     - base slot, 0 to 63
     - item 0
   * - 12:8
     - slot count, 0 to 16
     - item 0
   * - 4:0
     - value
     - items 1 and 2

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - item
     - action
   * - 0
     - partition of context ``c`` = (base slot, slot count). A count above 16
       faults.
   * - 1
     - check enables = ``value[3:0]``
   * - 2
     - error injection mask = ``value[4:0]``
   * - 3
     - clear the fold bit of context ``c`` (both copies)
   * - 4 to 15
     - undefined, faults

Partitions are not checked against each other, and a MAC that reaches beyond
physical slot 63 faults when it is executed.

Registers
=========

These registers are visible at the ports. None can be read directly. The
testbench observes them through later commands.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 27 27

   * - register
     - size
     - reset value
     - written by
     - observed through
   * - carry registers 0 to 7
     - 64 bits and residues modulo 7 and 15
     - 0
     - every MAC without fault, with its high part
     - ``result_carry`` of the writing MAC, and ``k`` of a later MAC (a MAC
       returning the low limb with ``b = 0`` and a zero addend returns ``k``)
   * - fold bits, one per context
     - 1 bit, two copies
     - 0
     - every MAC with fold without fault (``top[64]``), and item 3 (0)
     - the fold limb of the next MAC with fold of the context
   * - partitions, one per context
     - base slot 6 bits, slot count 5 bits
     - base ``16*c``, count 16
     - item 0
     - range faults (status 1)
   * - check enables
     - 4 bits
     - ``1111``
     - item 1
     - ``check_code`` bits 7:3 (`Check code`_)
   * - error injection mask
     - 5 bits
     - 0
     - item 2
     - ``check_error`` and ``check_code``

The injection mask bits are defined in the Ulladulla-MAC specification,
section Checks and error injection.

Result status
=============

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - meaning
   * - 0
     - done
   * - 1
     - range fault of a MAC
   * - 2
     - undefined configuration (item 4 to 15, or item 0 with a count above
       16), which changes nothing

No other code is produced.

Check code
==========

``check_code`` is all zero while ``check_error`` is low. ``check_error`` is
high when any of bits 7:3 is set. Each bit is gated by the enable named
below, as it stood when the instruction was accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - bit
     - meaning
     - enable
   * - 7
     - fold check failed (sum, or the two fold bit copies differ)
     - 3
   * - 6
     - carry register check failed on the instruction's own carry register
     - 2
   * - 5
     - result check modulo 15 failed
     - 1
   * - 4
     - result check modulo 7 failed
     - 0
   * - 3
     - carry register check failed on the other carry register of the
       context (MAC with fold)
     - 2
   * - 2:0
     - the instruction's carry register ``r``
     -

Port timing
===========

Issue
-----

A command is accepted at an edge where ``issue_valid`` and ``issue_ready``
are both high. ``issue_command`` and ``issue_multiplier`` are captured at that
edge and are ignored at every other edge. ``issue_ready`` comes from a flop
and is gated by every reset stage.

The bank accesses run on a 4-cycle frame with phases 0 to 3. Its use by
instructions and L2 is given in the Ulladulla-MAC specification, section
Pipeline.

* While the frame steps, commands are accepted only at phase-0 edges. It
  steps from the edge after a command's acceptance up to the command's edge
  4h+11, configuration packets and faulted MACs included, and from the edge
  after an L2 request's acceptance up to the edge after its access (h as in
  the Ulladulla-MAC specification, section Bank enables). ``issue_ready`` is
  high in the cycle before each phase-0 edge unless an instruction waits in
  the issue register, and low in the cycles before the other edges.
* When the frame did not step at the edge before, it restarts, and the next
  accepted command's edge 0 is phase 0. A lone instruction therefore pays no
  alignment wait. After a lone L2 access at edge A, a command is accepted at
  A+3 at the earliest.
* A stream of MACs keeps the frame running and is accepted at consecutive
  phase-0 edges, dependent or not, with no bubble.

Waiting for phase 0 happens before acceptance, so the latency from acceptance
does not change with the frame. Only the read-after-write hold
(`Read after write through the banks`_) adds latency after acceptance.

Result and check
----------------

``result_valid``, ``result_carry`` and ``result_status`` come from flops and
are valid for one cycle per result. Without a hold, ``result_valid`` is high
in the cycle after edge 11 and the core samples it at edge 12.

``check_error`` and ``check_code`` come from flops. The pulse of a checked
MAC is in the cycle after its ``result_valid``, so it is sampled one edge
after the result (edge 13 without a hold).

L2 port
-------

A request is accepted at an edge where ``l2_request_valid`` and
``l2_request_ready`` are both high. ``l2_request_write``,
``l2_request_address`` and ``l2_request_data`` are captured at that edge.
``l2_request_ready`` comes from a flop and is gated by every reset stage.

Address ``a`` names window ``a mod 16`` of physical slot ``a div 16``, which
is row ``a[9:2]`` in the banks of quad ``a[1:0]``. Data limb j is bank
``4*a[1:0] + j``. L2 addresses are physical and are not checked against any
partition.

* The bank access is made at the first phase-1 edge at least two edges after
  acceptance.
* The response is sampled by L2 at the second edge after the access, so a
  request accepted at edge e is answered at an edge from e+4 to e+7.
* ``l2_response_valid`` is high for one cycle per request, in order. A read
  returns the window on ``l2_response_data``. A write returns zero data, and
  the write is done.
* At most one request is held. ``l2_request_ready`` is low while a request
  waits for its access and is high again from the access edge, so L2 gets
  one access every 4 cycles.

Reset
-----

``rst_n`` must be low for at least the minimum length given in the
Ulladulla-MAC specification, section Reset. Let R be the first edge at which
``rst_n`` is sampled low, and Q the first edge at which it is sampled high
after a reset of legal length.

* ``issue_ready`` and ``l2_request_ready`` are low from just after edge R.
  Transfers accepted at edge R itself are the last.
* Both ready outputs rise in the cycle after edge Q+6. The first transfer on
  either port can be accepted at edge Q+7 and then behaves normally.
* After a reset of legal length every output but the two readies and
  ``scan_out`` is 0 until the first transfer on its own port (the issue port
  for ``result_*`` and ``check_*``, the L2 port for ``l2_response_*``).
* From a random power-up state the outputs mean nothing until the first
  reset has acted.

Requests that meet
==================

These cases show how the sequential behaviour of the Ulladulla-MAC
specification (section Function) holds where requests meet. Every bank
access of either port is made at a single edge, so a read sees a given write
either in full or not at all.

L2 and an instruction on one address
------------------------------------

* An L2 write is seen by every instruction accepted after the edge at which
  its response is sampled.
* An L2 read accepted after the edge at which an instruction's result is
  sampled sees that instruction's writes, the fold limb included.
* An L2 write accepted after the edge at which an instruction's result is
  sampled is made after that instruction's writes.
* In every other case where an L2 access and an instruction touch the same
  limb, the order is free. The L2 read may return the old or the new value,
  and the instruction may read the old or the L2-written value. Software must
  not rely on either.

Read after write through the banks
----------------------------------

An instruction whose multiplicand window or addend limbs overlap a limb that
an older instruction still in flight will write is held. The limbs written
are the destination window and, for a MAC with fold, the fold limb. Both
sides include their continuation into the next slot (the addend above limb
60, the fold limb of window 15). The comparison is made on physical limbs,
so it also holds across contexts whose partitions overlap.

* The held instruction is accepted and waits in the issue register with
  ``issue_ready`` low until the older write has been made.
* It then launches at the next frame slot and reads the written values, as
  in sequential execution. Its result comes later than edge 12, still in
  acceptance order.
* Writes are made in acceptance order, and reads at edges 2 and 4 come before
  the write of any later instruction, so write after write and write after
  read need no hold.

Two instructions on one carry register
--------------------------------------

A later MAC without chain start takes the earlier MAC's high part as ``k``,
in order and without a hold, even when the two are accepted 4 cycles apart.
This holds for every kind of MAC, since a MAC returning the low limb still
writes its high part. A MAC with fold reads the other register of its context
with the same rule. A faulted MAC does not write, so the next one sees the
value from before it. Configuration packets do not touch carry registers.

Configuration packet and instructions in flight
-----------------------------------------------

A packet takes effect for every instruction accepted after it and for none
accepted before it. An instruction accepted before a partition change is
checked against the old partition, and the check enables and the injection
mask are taken per instruction at acceptance.

Fold and fold clear
-------------------

A MAC with fold writes its fold limb at the same edge as its window and
updates the fold bit of its context. The next MAC with fold of the same
context uses that bit with no hold. A fold clear (item 3) is ordered with the
MACs with fold around it in acceptance order. A fold accepted before the clear
is cleared by it, and the first fold accepted after it sees 0. A faulted MAC
with fold changes neither the fold limb nor the fold bit. A MAC reading the
fold limb of an older MAC with fold is held as above.

Reset in mid-transfer
---------------------

Instructions (with R as in `Reset`_):

* A result whose ``result_valid`` is sampled at or before edge R+2 is
  delivered normally. No other result appears until new commands are
  accepted after the reset.
* Every delivered result has its check pulse, if any, one edge after it, as
  in normal operation. The check of a result sampled at edge R+2 is sampled
  at edge R+3. No check pulse is sampled at edge R+4 or later until new
  commands are accepted, and ``check_error`` and ``check_code`` are 0 from
  cycle R+3.
* The destination window and fold limb of an instruction accepted before R
  whose write was due after edge R+1 hold either their old values or the
  instruction's result. Such an instruction's result and check are not
  delivered, so a window written at edge R+2 may hold a result that was
  never checked.
* Every register returns to its reset value. Reset changes no other bank
  contents (Ulladulla-MAC specification, section Reset).

Release 1.0 cleared the check register with the early reset at edge R+2,
the edge at which the check of a result sampled at R+2 is loaded, and so
dropped every check pulse due at edge R+3 or later. That result reached the
core with no check report. Release 1.1 clears the check register one edge
later (Ulladulla-MAC specification, section Reset).

L2:

* Every request accepted at or before edge R completes normally. Its
  response is sampled by edge R+7, while ``rst_n`` is still low. A write is
  made and a read returns the window.
