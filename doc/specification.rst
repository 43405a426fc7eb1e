===========================
Ulladulla-MAC specification
===========================

Ulladulla-MAC is the checked large-integer multiply-accumulate unit of a
mainframe core. Core firmware runs Montgomery multiplication and
exponentiation on it, with the operands held in the sixteen SRAM banks of the
unit. It is one flat block, ``ulladulla``, in ASAP7 at 937.5 MHz, with sixteen
fakeram_256x64 banks and about 50,000 cells.

Function
========

Every MAC instruction computes ``{high, low} = A * b + C + k`` on 320 bits.
The largest operands give exactly ``2^320 - 1``, so nothing is lost.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - operand
     - bits
     - source
   * - A
     - 256
     - multiplicand window, limbs ``4*wa`` to ``4*wa+3`` of slot ``sa``
       (limb j of the window has weight ``2^(64j)``)
   * - b
     - 64
     - ``issue_multiplier``
   * - C
     - 256
     - addend, four consecutive limbs from limb ``lc`` of slot ``sc`` at any
       alignment (an addend that starts above limb 60 continues into limbs 0,
       1 and 2 of slot ``sc+1``)
   * - k
     - 64
     - 0 with chain start, otherwise the value of carry register ``r``
   * - low
     - 256
     - written to limbs ``4*wd`` to ``4*wd+3`` of slot ``sd``
   * - high
     - 64
     - written to carry register ``r`` and returned on ``result_carry``

The field names are those of the command (Ulladulla-MAC interface, section
Command formats). Carry register ``r`` belongs to context ``r[2:1]``. Each of
the four contexts owns two carry registers, one fold bit and one partition of
the banks. In a Montgomery row, one carry register carries the ``a * b_i``
chain and the other the ``m * N`` chain.

There are three kinds of MAC:

* MAC returns the high part on ``result_carry``.
* MAC returning the low limb returns limb 0 of the low part (bits 63:0)
  instead. The high part still goes to the carry register. The core needs
  this limb to form the quotient digit ``m = u0 * n' mod 2^64``.
* MAC with fold ends a Montgomery row. It forms the 65-bit
  ``top = high + carry register (r xor 1) + fold bit of the context``.
  ``top[63:0]`` is written to the limb after the destination window (limb
  ``4*wd+4`` of slot ``sd``, which is limb 0 of slot ``sd+1`` when
  ``wd = 15``) in the same bank write as the window, and ``top[64]`` becomes
  the fold bit of the context. It returns the high part.

The fourth opcode is a configuration packet. Packets set the partition of a
context, the check enables and the error injection mask, and clear the fold
bit of a context.

Instructions behave as if each one completed before the next was accepted.
The only exceptions are L2 accesses, whose ordering against instructions is
given in the Ulladulla-MAC interface, section Requests that meet.

Memory map
==========

A slot holds one 4,096-bit operand as 64 limbs of 64 bits. The banks hold 64
physical slots (32 KiB), striped so that a window of four limbs is read from
four banks at once.

* The physical slot of a MAC operand is ``p = base(context) + s``, where
  ``s`` is the 4-bit slot field of the command.
* The global limb index of limb ``l`` of slot ``p`` is ``g = 64*p + l``
  (12 bits). Limb ``g`` is stored in bank ``g mod 16`` at row ``g div 16``.
* An aligned window ``w`` of slot ``p`` occupies banks ``4*(w mod 4)`` to
  ``4*(w mod 4)+3`` (one quad) at row ``4*p + w div 4``.
* A misaligned addend occupies four consecutive banks modulo 16 and may wrap
  into the next row. Its continuation into the next slot is simply the next
  global limbs.
* L2 addresses name aligned windows of physical slots and are not
  partitioned (Ulladulla-MAC interface, section L2 port).

Partitions and faults
=====================

The partition of context ``c`` is a base slot (0 to 63) and a slot count (0
to 16). The reset values give each context sixteen slots of its own
(Ulladulla-MAC interface, section Registers). A MAC touches these slots:

* the multiplicand slot ``sa``
* the addend slot ``sc``, and ``sc+1`` when ``lc > 60``
* the destination slot ``sd``, and for a MAC with fold also ``sd+1`` when
  ``wd = 15`` (the fold limb of a lower window lies inside ``sd``)

A MAC raises a range fault when any slot ``s`` that it touches has
``s >= count`` or ``base + s > 63``. A faulted MAC writes nothing, neither
banks nor carry register nor fold bit. It returns status 1 and a zero carry
at the normal time. Faults of configuration packets are listed with their
items (Ulladulla-MAC interface, section Command formats).

Results
=======

Every accepted command returns exactly one result, in acceptance order. This
holds for MACs of every kind, faulted or not, and for configuration packets,
which return a zero carry. Results have no back-pressure because the core's
writeback always takes them. The status codes are tabulated in the
Ulladulla-MAC interface, section Result status.

Carry chaining
==============

Chaining is not visible at the ports. It decides where the pipeline takes
``k`` from, and both sources give the ``k`` of the function above.

A MAC is dependent when the previous launched MAC used the same carry
register and raised no fault, and the new MAC has chain start clear.
Configuration packets are not MACs. Faulted MACs are, so a faulted MAC
breaks the chain of the next one. A dependent MAC takes ``k`` straight from
the limb loop, as the previous MAC's last high vectors and carry-out, which
are held until the next valid limb. Any other MAC takes ``k`` from the carry
register file, or 0 with chain start. The carry register file is written in
time for every later instruction, so no chaining case needs a hold.

Checks and error injection
==========================

Residues modulo 7 and modulo 15 are computed independently of the datapath
and compared when the instruction completes. ``res(x)`` is ``x mod m`` for
``m`` of 7 and 15.

* Result check. ``res(A)*res(b) + res(C) + res(k)`` is compared with
  ``res(low) + res(high) * (2^256 mod m)``, with ``2^256 mod 7 = 2`` and
  ``2^256 mod 15 = 1``. ``res(k)`` is the stored residue of the carry
  register (0 for chain start).
* Carry register check. Every carry register stores its 64 bits with both
  residues. On every read the stored residues are compared with residues
  recomputed from the stored value. Every MAC without chain start reads its
  own register, and a MAC with fold also reads the other register of its
  context.
* Fold check. ``res(high) + res(other) + fold_old`` is compared with
  ``res(top[63:0]) + top[64] * (2^64 mod m)``, with ``2^64 mod 7 = 2`` and
  ``2^64 mod 15 = 1``, with ``res(high)`` computed from the high part and
  ``res(other)`` the stored residue. The fold bit is stored in two copies,
  which are compared on every use. ``top`` and this check add the first
  copy, and the second is only compared.

Only MACs without fault are checked. Each check is gated by its enable, using
the enables in force when the instruction was accepted. A failure pulses
``check_error`` with a code that names the check and the carry register
(Ulladulla-MAC interface, section Check code).

The error injection mask lets the testbench show that each check fires. It
applies to instructions accepted while it is set.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - bit
     - effect
   * - 0
     - The predicted result residue modulo 7 is moved by 2, so the result
       check modulo 7 fails on every checked MAC. A move of 1 would not do:
       a planted carry register fault (bit 2) moves ``res(k)`` by 1 and could
       cancel it.
   * - 1
     - The same modulo 15.
   * - 2
     - The MAC writes its carry register with bit 0 of both stored residues
       inverted. Every later read of that register fails the carry register
       check until the register is written again. Because the stored residue
       is also ``res(k)``, a MAC that reads it as its own register fails both
       result checks, and a MAC with fold that reads it as the other register
       fails the fold check.
   * - 3
     - The predicted fold residue is moved by 2, so the fold check fails on
       every MAC with fold.
   * - 4
     - A MAC with fold writes the second copy of the fold bit inverted, so the
       next MAC with fold of that context fails the fold check.

A planted fault is removed by a write of the register or fold bit without
injection, by a fold clear, or by a reset.

Pipeline
========

Edges and cycles are numbered as in the Ulladulla-MAC interface, from the
edge at which the instruction is accepted (edge 0). The table gives an
instruction's path without contention.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - 0
     - command and multiplier captured in the issue register at the west pins
   * - 1
     - decode, partition, hazard and frame checks; launch record (``launch_t``)
       and Booth digits registered; multiplicand row addresses registered in
       the bank channels
   * - 2
     - multiplicand banks sample (A read, frame phase 2)
   * - 3
     - multiplicand rotated and registered beside the array with a second
       copy of the digits; addend row addresses registered in the bank
       channels
   * - 4
     - addend banks sample (C read, frame phase 0)
   * - 4 to 7
     - limbs 0 to 3 through Booth stage 1
   * - 5
     - addend rotated and registered
   * - 5 to 8
     - limbs 0 to 3 through Booth stage 2, giving two 130-bit vectors whose
       sum is exactly the 128-bit product plus ``3*2^128 - 3*2^64``
   * - 6 to 9
     - limb i compressed with addend limb i and the previous limb's high
       vectors
   * - 7 to 10
     - limb i resolved by a 64-bit add with the previous limb's carry-out as
       carry-in, and registered in the result limbs; write addresses
       registered in the bank channels at edge 10
   * - 10
     - high part resolved and registered (it replaces the copy of limb 3's
       high vectors)
   * - 11
     - top resolved; carry register, fold bit and result register written;
       banks sample the write (W, frame phase 3)
   * - 12
     - residue comparison registered as ``check_error`` and ``check_code``

The multiplicand read, the addend read and the write fall on phases 2, 0 and
3 of a 4-cycle frame. Phase 1 is left to L2, so instruction and L2 accesses
never collide. How the frame paces acceptance is part of the port timing
(Ulladulla-MAC interface, section Issue).

Every value that belongs to one instruction (digits, addresses, opcode, carry
register, enables) travels down the pipeline with it, so no register is
reloaded before its last use.

Every carry-save vector is kept non-negative and exact, with no carry lost
above bit 129. The array adds one constant row, so that its two vectors sum to
exactly ``a*b + 3*2^128 - 3*2^64`` as integers; the constant cancels the Booth
sign extension and leaves every row non-negative. The high vectors are bits
129:64 of the two compressed vectors, taken unsigned, and carry
``H + 3*2^64``. A MAC that does not continue the chain starts from
``Hs = {2'b11, k}``, ``Hc = 0`` and carry-in 0. Each frame then holds
``X + 3*2^128 - carry_in`` with ``X = a*b + c + H < 2^128``, so no vector
reaches ``2^130``, and the high part is
``(Hs[63:0] + Hc[63:0] + carry_out) mod 2^64``. Taking the high vectors as
signed numbers instead is not exact: when both vectors have bits 129:128 equal
to 10 the signed sum is ``2^130`` short, and the next limb gains a false
``-2^66``.

The high part is resolved at edge 10, one gate level after limb 3's adder,
so the carry register stores its value and both residues together at edge 11.

The limb loop holds one compression of the carry-out bits and one 64-bit add,
which must close in one cycle because dependent MACs chain without a bubble.
The running high vectors only advance on valid limbs.

An instruction that reads limbs an older instruction has still to write is
held in the issue register until the write has been made (Ulladulla-MAC
interface, section Requests that meet).

Bank enables
------------

Each bank's chip enable and write enable at the SRAM wrapper
(``chip_enable`` and ``write_enable`` of ``bank_memory``, which reach the
``ce_in`` and ``we_in`` pins of the SRAM while ``scan_enable`` is low) come
from flops in the bank channels. An enable that is high in cycle n makes the
bank sample at edge n+1. The bank's clock gate takes the same chip enable, so
the SRAM clock rises at edge n+1 and at no edge after a cycle with the chip
enable low. Section Power counts a bank with its chip enable set as accessed,
so an enable outside the rule below costs power even where no port shows it.

An instruction waits h frame slots in the issue register and launches at edge
4h+1 (h = 0 without a hold). A MAC without fault waits at a slot while an
older MAC has still to write a limb that the MAC reads, and it launches at the
first slot after the last such write. Configuration packets and faulted MACs
never wait.

Frame phases are counted at edges, and the edge at which an instruction is
accepted is a phase-0 edge. The frame steps on by one phase at every edge
from the one after an instruction's acceptance up to its edge 4h+11, and from
the edge after an L2 request's acceptance up to the edge after its access. At
every other edge it stays at phase 3. Configuration packets and faulted MACs
keep the frame stepping in the same way, although they write nothing.

The table gives the transfers of an instruction accepted at edge 0 and of an
L2 request.

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 10 28

   * - transfer
     - banks
     - chip enable in cycle
     - write enable
     - made by
   * - A read
     - ``4q`` to ``4q+3`` with ``q = wa mod 4``
     - 4j+1 for j = 0 to h
     - low
     - every MAC, faulted or not
   * - C read
     - ``(lc + i) mod 16`` for i = 0 to 3
     - 4h+3
     - low
     - every MAC without fault
   * - W
     - ``4q`` to ``4q+3`` with ``q = wd mod 4``
     - 4h+10
     - high
     - every MAC without fault
   * - fold write
     - ``4 * ((wd + 1) mod 4)``
     - 4h+10
     - high
     - every MAC with fold without fault
   * - L2 read
     - ``4q`` to ``4q+3`` with ``q = a mod 4`` for L2 address ``a``
     - the cycle before the access edge
     - low
     - every L2 read
   * - L2 write
     - as for the L2 read
     - the cycle before the access edge
     - high
     - every L2 write

The access edge of an L2 request is the first phase-1 edge at least two edges
after its acceptance, and the response is sampled two edges later. The banks
sample A reads at phase-2 edges, C reads at phase-0 edges, writes W at phase-3
edges and L2 accesses at phase-1 edges, so no two transfers are enabled in the
same cycle. A waiting MAC reads its multiplicand again in every slot, and only
the read of its launch slot is used. Configuration packets enable no bank. In
idle frames, and in every cycle that the table does not name, every chip
enable and write enable is low. A write enable is never high without the chip
enable of its bank.

Around a reset, with R and Q as in the Ulladulla-MAC interface, section Reset,
the enables are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycles
     - enables
   * - up to R+1
     - as in normal operation
   * - R+2 to R+6
     - Instruction enables are low, because the early reset clears them at
       the channel inputs from cycle R+1. L2 requests accepted at or before R
       make their accesses as in normal operation, all by edge R+5.
   * - R+7 to Q+7
     - All low. The late reset also holds the L2 enables low from cycle R+7
       to Q+6.
   * - from Q+8
     - as in normal operation, for transfers accepted at edge Q+7 or later

An instruction access that the banks sample at edge R+2 is therefore made, and
none later. Of the writes that the interface leaves open (section Reset in
mid-transfer), only one due at edge R+2 is made. The frame waits at phase 3
after the reset, so an L2 request accepted alone at edge Q+7 reaches its banks
at edge Q+9, and one accepted together with an instruction at edge Q+12. From
a random power-up state the enables follow this rule from cycle R+7 of the
first reset.

Montgomery multiply
===================

The workload is a 4,096-bit Montgomery multiply ``T = a * b * 2^-4096 mod N``
with N odd, ``a, b < N`` and no final subtraction, so ``T < 2N``. The core
holds ``n' = -N^-1 mod 2^64``. The word-serial, row-by-row schedule uses one
array for both the multiplication and the reduction, like the
single-multiplier arrangement in the ASAP'06 paper on a scalable public-key
processor architecture (Section III.B, Scalability). We interleave the two
within every row.

In context 0, a is in slot 0, N in slot 1 and T in slot 2, and limb 0 of
slot 3 is the fold limb (limb 64 of T). Carry register 0 carries the
``a * b_i`` chain and carry register 1 the ``m * N`` chain. Before the
multiply, slot 2 and the fold limb are zero and the fold bit is cleared.
Row i (0 to 63) is 32 MACs:

.. list-table::
   :header-rows: 1
   :widths: 12 22 5 10 15 15 13 8

   * - pass, w
     - opcode
     - r
     - chain start
     - multiplicand
     - addend
     - destination
     - b
   * - A, 0
     - MAC returning the low limb
     - 0
     - yes
     - slot 0, window 0
     - slot 2, limb 1
     - slot 2, window 0
     - ``b_i``
   * - A, 1 to 15
     - MAC
     - 0
     - no
     - slot 0, window w
     - slot 2, limb ``4w+1``
     - slot 2, window w
     - ``b_i``
   * - M, 0
     - MAC
     - 1
     - yes
     - slot 1, window 0
     - slot 2, limb 0
     - slot 2, window 0
     - m
   * - M, 1 to 14
     - MAC
     - 1
     - no
     - slot 1, window w
     - slot 2, limb ``4w``
     - slot 2, window w
     - m
   * - M, 15
     - MAC with fold
     - 1
     - no
     - slot 1, window 15
     - slot 2, limb 60
     - slot 2, window 15
     - m

``b_i`` is limb i of b. Pass A computes ``U = T + a * b_i`` and leaves its top
limb in carry register 0. Its first result is ``u0``, from which the core
forms ``m = u0 * n' mod 2^64``. Pass M computes ``V = U + m * N``, whose limb
0 is zero. The fold writes limb 64 of V (the M chain's high part plus carry
register 0 plus the fold bit) to the fold limb and bit 4160 of V to the fold
bit. The next row's pass A reads V one limb up (the addend of window 15
reaches limbs 61 to 63 and the fold limb), which is ``V / 2^64``. After row
63, T is limbs 1 to 63 of slot 2 and the fold limb, with the fold bit as bit
4096.

Every MAC after the first of each pass is dependent, and the schedule never
meets the read-after-write hold.

Throughput and latency
======================

The array takes one limb product per cycle, so a MAC spends 256/64 = 4 cycles
in the array, and MACs issue every 4 cycles whether or not they are dependent.
The latency from acceptance to the edge at which the core samples the result
is 12 = 8 + 256/64 cycles. The 8 fixed cycles are the launch, the multiplicand
read, its rotation, the second Booth stage of the last limb, the compression,
the limb add, the high part and the result register. They include the port
registers and the bank read.

The multiply is 64 rows of 32 MACs, 2,048 MACs issued 4 cycles apart. From
the first acceptance to the sampling of the last result it takes
``2,048 * 4 - 4 + 12 = 8,200`` cycles (8.75 us at 937.5 MHz).

SLICE_WIDTH
===========

``SLICE_WIDTH`` in ``ulladulla_pkg`` is 64, the planned slice width, which
the block keeps. The array, the decoder and the accumulator are written for a 64-bit
slice, so the block is built at 64 only. No RTL module reads the parameter:
only the package's derived constants use it, and they set the testbench's
bounds. Setting it to 32 would build the same 64-bit array and only loosen
those bounds.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - figure
     - rule for slice width W
     - W = 64
   * - issue interval (cycles)
     - 256/W
     - 4
   * - latency bound (cycles)
     - 8 + 256/W
     - 12
   * - Montgomery multiply (cycles)
     - 8,192 * 64/W + 8
     - 8,200
   * - Montgomery multiply bound (cycles)
     - 8,250 * 64/W
     - 8,250

The pipeline table and the edge numbers of the port timing are those of the
64-bit build. A 32-bit array, which the requirements would accept, would have
to be written as a new array and then meet the same rules at W = 32 (interval
8, latency 16, multiply bound 16,500 cycles), with the locked goals changed to
match. The array is most of the cells, so its size would move roughly with W.

Units and sizes
===============

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - module
     - function
     - cells
   * - ``issue_decoder``
     - issue register, decode, configuration, partitions, hazards, frame
     - 3,000
   * - ``bank_controller``
     - bank channels, rotation network, write select, L2 port
     - 12,000
   * - ``booth_array``
     - 64 x 64 radix-4 Booth carry-save array, two stages
     - 22,000
   * - ``accumulator``
     - compression, limb loop, high part, fold, dependent bypass
     - 5,500
   * - ``residue_check``
     - residue prediction and comparison
     - 3,000
   * - ``carry_registers``
     - eight checked carry registers and four fold bits in two copies
     - 2,000
   * - ``bank_memory`` (16)
     - fakeram_256x64, its clock gate and clock buffer
     - macros
   * - ``clock_gate``, ``reset_pipeline``
     - wrappers
     - small

The total is about 48,000 cells before hold repair. Hold repair at the SRAM
inputs (50 ps at every corner) adds an estimated 2,400 to 5,900 buffers. We
expect about 4,500 flip-flops. All of these counts are estimates until
synthesis.

Floorplan
=========

The core is a 1.5:1 rectangle, long side east-west, at 50% starting
utilization. The plan's 6,000 um2 of cells and 11,236 um2 of SRAM (sixteen
16.72 x 42.0 um banks) need 34,472 um2 at 50%, which at 1.5:1 is about
228 x 152 um.

The outline was derived once, from the first synthesis (run synth-1), and is
fixed since RTL freeze:

* The target core area is the cell and SRAM area over the utilization,
  (5,554 + 11,236) / 0.50 = 33,580 um2.
* The core height is a whole number of row pairs (0.54 um), so that 1.5 times
  it is a whole number of sites (0.054 um) as well. The height is
  sqrt(33,580 / 1.5) = 149.6 um, rounded to 277 row pairs, which gives
  149.58 um, and the width is 224.37 um.
* The die adds a 2.16 um margin on each side for the pins.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - box
     - lower left (um)
     - upper right (um)
   * - die
     - 0, 0
     - 228.690, 153.900
   * - core
     - 2.160, 2.160
     - 226.530, 151.740

The floorplan stage sets these boxes and no longer reads the netlist's area,
so spare cells, ECOs or a later synthesis leave the die, the bank rows and
the pins where they are. The floorplan check fails when the die or the core
differs from this table.

The SRAM pins are on one vertical edge (M4), with the read data in the lower
18 um. Banks 0 to 7 form a row along the north edge and banks 8 to 15 a row
along the south edge, flush with the core edge and in bank order from west to
east.

* The north row is four pairs placed MY and R0, and the south row four pairs
  placed R180 and MX. Each pair's pins face a shared channel of about 12 um,
  and the read pins of both rows face the middle band.
* Eight banks and four channels take 8 x 16.72 + 4 x 12 = 181.8 um of each
  row, which leaves about 43 um. The pairs are spread evenly, 14.2 um apart,
  and the end pairs stand against the west and east core edges.
* The channels hold the bank registers and the hold buffers of the SRAM
  inputs.
* The middle band is 149.58 - 2 x 42 = 65.6 um high. From west to east it holds
  the control, the accumulator and checks, the array, the rotation network
  and the L2 port. The rotation network sits near the middle of the bank
  span.
* Issue, result, check, reset, clock and scan pins are on the west edge near
  mid-height. The L2 pins are on the east edge.
* Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 straps
  over the banks to their M4 pins, and an M8 and M9 mesh that also carries
  the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 20

   * - bus
     - bits
     - route
     - stations
   * - multiplier and Booth digits
     - 64, 99
     - west pins to array
     - issue register, digit registers
   * - bank read data
     - 16 x 64
     - banks to rotation network
     - none (one cycle)
   * - operand (A, C, L2 read)
     - 256
     - rotation network to array, accumulator and east pins
     - operand registers
   * - carry-save product
     - 2 x 130
     - array to accumulator
     - array output register
   * - result limbs and top
     - 5 x 64
     - accumulator to bank channels
     - result register
   * - L2 request data
     - 256
     - east pins to bank channels
     - L2 register
   * - carry and result
     - 64
     - accumulator to carry registers and west pins
     - result register

Write data needs no rotation because destinations and L2 writes are aligned.
Result limb j goes to banks j, j+4, j+8 and j+12, selected against L2 data,
and the fold limb goes to the first bank of the next quad. Read data passes
one 16-to-4 rotation network that A, C and L2 reads share in different
cycles.

The farthest read pins are about 140 um (Manhattan) from the rotation
network. That is up to about 90 um along the row from the outer pair's
channel to the middle of the span, and up to 52 um across (18 um of read
pins and 34 um to the middle of the band). The read of such a bank has one
cycle for 218 ps of SRAM access (240 ps with the 10% derate of the
typical-only view), the wire, a 16-to-1 selection and the setup of the
operand register. After the 32 ps uncertainty this leaves about 795 ps for
the wire, the selection and the setup, or about 755 ps after their 5%
derate, so the read data bus has no station. The SRAM figures rest on a
typical-only model and are estimates.

Clocking and timing
===================

There is one clock, ``clk``, entering on the west edge. The block comes in
two speed grades with the same function, ports, outline, pins and power grid:

* the 937.5 MHz grade (releases 1.0 and 1.1), for the memory-nest clock of a
  DDR5-7500 system (its I/O clock divided by four), with an SDC period of
  1066.6 ps;
* the 1000 MHz grade (release 2.0), for the memory-nest clock of a DDR5-8000
  system, with an SDC period of 1000 ps.

The period is one make variable, ``CLOCK_PERIOD_PS`` (default 1066.6), which
feeds synthesis, the functional SDC and the budgets of the integration
tables; the 1000 MHz grade sets it to 1000 and has its own design description
with a 1.0 ns clock, which also clocks the testbench and the power workload.
In mode ``shift`` both grades run at 100 MHz (10 ns) on the same pin.

* Uncertainty is 32 ps for setup and 8 ps for hold.
* Derates are 5% on cells and nets and 10% on the SRAMs.
* Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.
* SLVT cells stay at or below 28% of cells. LVT and RVT are used first.

The port budgets (Ulladulla-MAC interface, section Ports) are shares of the
period and leave this time inside the block, first at 937.5 MHz:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - ports
     - budget
     - outside
     - inside
     - after uncertainty
   * - issue, result, reset
     - 65%
     - 693 ps
     - 373 ps
     - about 340 ps
   * - check
     - 50%
     - 533 ps
     - 533 ps
     - about 500 ps
   * - L2
     - 45%
     - 480 ps
     - 587 ps
     - about 555 ps
   * - every port in ``shift``
     - 50%
     - 5 ns
     - 5 ns
     - 4.97 ns

and at 1000 MHz, where every register path loses 66.6 ps and the west input
paths 23.3 ps:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - ports
     - budget
     - outside
     - inside
     - after uncertainty
   * - issue, result, reset
     - 65%
     - 650 ps
     - 350 ps
     - about 318 ps
   * - check
     - 50%
     - 500 ps
     - 500 ps
     - about 468 ps
   * - L2
     - 45%
     - 450 ps
     - 550 ps
     - about 518 ps
   * - every port in ``shift``
     - 50%
     - 5 ns
     - 5 ns
     - 4.97 ns

On the west edge about 340 ps (318 ps at 1000 MHz) remain for the wire from the pin, the flop's
clock-to-output and its setup. Every west input therefore goes straight into
a flop and every west output comes straight from one, with only the reset
gate after the ready flop. The L2 port has more margin, but it is also
registered at the east edge because its 256-bit buses fan out to banks on
both rows.

Reset
=====

``rst_n`` is synchronous and active low, because the ASAP7 scan flops have no
reset. It is registered in a chain of seven stages before it fans out. The
second stage drives the early reset of the instruction path. The third
clears the check register, one edge later, so that the check of a result
delivered at the early reset's edge is still reported. The seventh drives
the late reset of the L2 path, which leaves time for L2 requests accepted
before the reset to drain with their responses.

``rst_n`` must stay low for at least 8 consecutive edges. Seven edges fill
every stage from any start state, and the last response of the L2 drain is
taken at the eighth edge, so a reset of this length ends with no L2 request
outstanding.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - part
     - reset
     - effect
   * - issue register and valid bits of every launched instruction
     - early
     - instructions in flight are discarded
   * - result register
     - early
     - outputs low
   * - check register
     - third stage
     - outputs low from cycle R+3, after the check of a result sampled at
       edge R+2
   * - carry registers, fold bits (both copies)
     - early
     - 0 with consistent residues
   * - partitions, check enables, injection mask
     - early
     - reset values (Ulladulla-MAC interface, section Registers)
   * - frame, bank channels, rotation network, L2 port
     - late
     - cleared after the drain
   * - ready outputs
     - every stage
     - low from the first stage until every stage is released
   * - bank contents
     - none
     - unchanged, except a write already due may or may not be made

Release 1.0 cleared the check register with the early reset, at the edge at
which the check of a result delivered at that edge is loaded, so that check
was lost. Release 1.1 moves the register to the third stage (Ulladulla-MAC
interface, section Reset in mid-transfer).

The frame, the bank channels and the rotation network stay out of reset until
the drain ends, because accepted L2 requests need them to finish and an
acknowledged L2 write must not be dropped. Instructions are discarded by
clearing their valid bits only. The reset timing at the ports is given in the
Ulladulla-MAC interface, sections Reset and Requests that meet.

Clock gating and scan
=====================

Every clock gate is a ``clock_gate`` wrapper around an ASAP7 ICG cell, with
its test enable tied to ``scan_enable`` so that scan shift reaches every
flop. Each bank sits behind a ``bank_memory`` wrapper with its own gate,
enabled by its channel's registered chip enable, so an idle bank gets no
clock edge. The SRAM clock pin is 25 fF, which an ICGx1 drives with about
237 ps of slew at TT and an ICGx2 with about 121 ps, against the 60 ps
clock-pin limit. The gate therefore drives the pin through a clock buffer
sized for that limit, and the tree builder balances the buffered gates. SRAM
chip and write enables are held low while ``scan_enable`` is high.

Scan flops replace the plain ones after the floorplan, and sixteen chains are
stitched by location after global placement. About 4,500 flops give chains of
about 280, which must be within 10% of each other. In the RTL the scan ports
stand with ``scan_out`` tied to 0.

Spare cells
===========

Metal-only changes after release need gates that are already placed. A stage
after global placement adds 44 groups of spare cells on an 11 by 4 grid over
the band between the bank rows, 8 um in from the west and east core edges,
where the pin buffers sit. Each group holds:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells (LVT)
     - connection
   * - INVx2, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1
     - inputs on the group's first TIELO, outputs open
   * - two SDFHx1 scan flops
     - ``CLK`` on ``clk``, ``D``, ``SI`` and ``SE`` on the group's second
       TIELO, ``QN`` open
   * - two TIELOx1
     - one for the gates, one for the flops

The 484 cells are about 1% of the layout's cells. ASAP7 has no two-input
multiplexer, so AO22 with the group's inverter on the select takes its place.
The gates and ties are marked dont_touch, so that repair leaves them as they
are. The flops stay free, since the tree builder stops on a clock sink it
may not touch, and the tree clocks them like any other register.

The spare cells are named ``spare_ROW_COLUMN_*`` and are counted as follows:

* Spare flops are on no scan chain. The chain check counts them apart, and
  the chain balance and the scan shift simulation cover the sixteen chains
  only.
* The SLVT share and the cell counts include every spare cell.
* Utilization includes their area.

Power
=====

For the static IR-drop analysis we assume 2.0 mW per accessed SRAM and 0.2 mW
per idle SRAM. Both are estimates. A bank counts as accessed in a cycle in
which its chip enable is set. The drop must stay within 3% per rail.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - case
     - banks accessed
     - SRAM power
   * - Montgomery stream, average over a frame
     - 3
     - 8.6 mW
   * - Montgomery stream with L2 reads on phase 1
     - 4
     - 10.4 mW
   * - worst cycle (fold write)
     - 5
     - 12.2 mW
   * - every bank accessed (bound)
     - 16
     - 32.0 mW

The logic power is taken from the activity of the Montgomery workload run of
the testbench at sign-off.
