.. ===========================================================================
.. interface.rst : ports, formats, registers and behaviour of Riseland-ARS
.. ===========================================================================

==========================
Riseland-ARS interface
==========================

Riseland-ARS reduces gradient blocks for one packet pipeline. It takes
contributions of 32 INT8 values with a BF16 scale and an INT8 zero-point on
two ingress streams, adds them as FP32 into the partial sums of their
reduction slot, and when a slot has received its configured number of
contributions (its fan-in) it requantizes the 32 sums to INT8 with a fresh
BF16 scale and sends the finished block on one egress stream. This document
gives everything that is seen at the ports and in the registers, and is the
reference for the testbench and the reference model.

1 Ports of ars_top
==================

1.1 Clocks, resets and test
---------------------------

The top has the following clock, reset and test ports.

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
core_clk        in    Engine clock, 1.11 GHz (0.9009 ns)
rst_n           in    Core reset, active low, asynchronous input
cfg_rst_n       in    Configuration reset (AXI4-Lite ARESETn), active low
cfg_phase       out   High in each core_clk cycle that begins with a cfg_clk edge
tck             in    TAP clock, 50 MHz, asynchronous to core_clk
tms             in    TAP mode select
tdi             in    TAP data in
tdo             out   TAP data out, changes on the falling edge of tck
tdo_en          out   High while tdo carries data (Shift-IR, Shift-DR)
trst_n          in    TAP reset, active low, asynchronous
test_mode       in    1 in scan shift and capture, else 0
scan_en         in    Scan shift enable
scan_in[N-1:0]  in    Scan chain inputs, N given in section 9
scan_out[N-1:0] out   Scan chain outputs
=============== ===== ==========================================================

1.2 Ingress streams
-------------------

Each ingress stream (prefix ``ing0_`` and ``ing1_``) is a valid/ready stream.
A flit is transferred on a rising edge of core_clk where valid and ready are
both 1. ``ing0_ready`` and ``ing1_ready`` come straight from registers. A
source may lower ingX_valid, or change ingX_flit, in a cycle in which
ingX_ready is 0.

=================== ===== ==================================================
Port                Dir   Description
=================== ===== ==================================================
ingX_valid          in    Flit present
ingX_ready          out   Stream can take a flit
ingX_flit[303:0]    in    Flit, format in section 2
=================== ===== ==================================================

1.3 Egress stream
-----------------

The egress stream is a valid/ready stream. ``egr_valid`` and ``egr_block`` come
from the output register, and ``egr_ready`` is the load enable of that
register, so a block is presented until the cycle in which ``egr_ready`` is 1.
Once ``egr_valid`` is 1 it stays 1, and ``egr_block`` stays unchanged, until the
transfer.

=================== ===== ==================================================
Port                Dir   Description
=================== ===== ==================================================
egr_valid           out   Block present
egr_ready           in    Receiver takes the block
egr_block[287:0]    out   Block, format in section 2
=================== ===== ==================================================

1.4 Configuration port
----------------------

The configuration port is an AXI4-Lite slave on cfg_clk with a 16-bit address
and 32-bit data. cfg_clk is not a port. It is core_clk divided by two inside
the top (section 7), and a master outside runs its AXI4-Lite logic on core_clk
and uses ``cfg_phase`` to know which core_clk edges are cfg_clk edges. The
protection signals are not provided.

=================== ===== ==================================================
Port                Dir   Description
=================== ===== ==================================================
s_axi_awvalid       in    Write address valid
s_axi_awready       out   Write address ready
s_axi_awaddr[15:0]  in    Write byte address
s_axi_wvalid        in    Write data valid
s_axi_wready        out   Write data ready
s_axi_wdata[31:0]   in    Write data
s_axi_wstrb[3:0]    in    Write strobes
s_axi_bvalid        out   Write response valid
s_axi_bready        in    Write response ready
s_axi_bresp[1:0]    out   Write response
s_axi_arvalid       in    Read address valid
s_axi_arready       out   Read address ready
s_axi_araddr[15:0]  in    Read byte address
s_axi_rvalid        out   Read data valid
s_axi_rready        in    Read data ready
s_axi_rdata[31:0]   out   Read data
s_axi_rresp[1:0]    out   Read response
=================== ===== ==================================================

2 Flit and block formats
========================

A flit carries one contribution of one child to one global slot. A block
carries one finished reduction. Value i lies in bits 8i+7 to 8i.

=========== ===================================== ==============================
Bits        Flit                                  Block
=========== ===================================== ==============================
255:0       32 INT8 values q[i], two's complement 32 INT8 values, two's complement
271:256     BF16 scale                            BF16 scale of the block
279:272     INT8 zero-point                       8-bit global slot
287:280     8-bit global slot                     status flags, table below
303:288     reserved, ignored                     (not present)
=========== ===================================== ==============================

The status flags of a block are defined as follows. The reserved bits are 0.

======= ============= ==========================================================
Bit     Name          Set when
======= ============= ==========================================================
280     ZERO          every sum of the block is zero (the scale is +0)
281     NONFINITE     a sum of the block is infinite or NaN
282     SUBNORMAL     the block's scale is a BF16 subnormal number
283     SATURATED     at least one value was clamped to -127 or 127
287:284 reserved      always 0
======= ============= ==========================================================

3 Slots and fan-in
==================

There are 192 global slots (0 to 191). Global slot g lives in slice g mod 6
as local slot g div 6 (0 to 31). A flit whose global slot is 192 to 255 is
accepted, counted in its stream's ERR_SLOT counter and dropped.

Each local slot has an 8-bit fan-in F (register FANIN) and a contribution
count C, which starts at 0 after a core reset. A contribution to a slot with
F = 0 is dropped and counted in ERR_FANIN0, and C is unchanged. Otherwise, at
the contribution's issue:

* if C = 0 the contribution is added to +0.0, so the slot's partial sums from
  earlier rounds are never read (a round starts afresh);
* otherwise it is added to the slot's partial sums;
* if C + 1 >= F the contribution is the last of the round, the block is
  finished from the sums and C becomes 0;
* otherwise C becomes C + 1.

The fan-in is read at each contribution's issue. A FANIN write takes effect
for the contributions issued after the write's acknowledgement. A write in
mid-round keeps C and the partial sums: with a new F at or below the count
already reached (C + 1 >= F), the next contribution finishes the round. A write
of 0 in mid-round drops later contributions until a nonzero fan-in is written,
and the round then goes on from the same C and partial sums.

Contributions to one slot are added in the order in which the slice issues
them, which is the order in which they enter the slice's staging FIFO. The
order between the two streams is set by the crossbar (section 5.2).

4 Numerics
==========

All arithmetic below is defined on exact real numbers followed by the stated
rounding. FP32 is IEEE 754 binary32 with subnormal numbers. The canonical NaN
is 0x7FC00000 in FP32 and 0x7FC0 in BF16. Every NaN produced or passed on is
canonical.

4.1 Dequantize
--------------

Each value of a flit is dequantized as d[i] = (q[i] - z) x S, where q[i] and z
(the zero-point) are signed INT8 and S is the flit's BF16 scale.

* If S is NaN, d[i] is NaN.
* If S is infinite, d[i] is NaN when q[i] = z, else infinity with the sign of
  the product.
* If q[i] = z, or S is +0 or -0, d[i] is +0.0.
* Otherwise the exact product is at most 255 x 255 times a power of two, so it
  has at most 16 significant bits and is exact in FP32, including the FP32
  subnormal range (the smallest nonzero magnitude of d is 2^-133). When
  the exact product's magnitude is above the largest finite FP32 number,
  d[i] is infinity with the product's sign. This happens only for a
  magnitude of S above about 2^120.

A contribution with any value whose d[i] is infinite or NaN is counted once in
ERR_DEQ when it issues, and is otherwise processed normally. Flits dropped for
a nonexistent slot or a fan-in of 0 are not counted there.

4.2 Accumulation
----------------

The partial sum of value i of a slot is A[i] = fp32_add(A[i], d[i]), starting
from +0.0 at the first contribution of a round. fp32_add is IEEE 754 addition
with round to nearest, ties to even: x + (-x) = +0.0, a result beyond the
finite range is an infinity, inf + (-inf) is NaN, and NaN + x is NaN.

4.3 Scale of a finished block
-----------------------------

When the last contribution of a round has been added, the block's 32 sums
A[0..31] are requantized.

* If any A[i] is NaN or infinite, the block has NONFINITE set, scale 0x7FC0 and
  all 32 values 0.
* Otherwise let M be the largest magnitude of A[i]. If M = 0, the block has
  ZERO set, scale +0 (0x0000) and all values 0.
* Otherwise the block's scale S is the smallest positive BF16 number with
  127 x S >= M (the exact quotient M / 127 rounded towards plus infinity to
  BF16, subnormal numbers included). SUBNORMAL is set exactly when S is a
  BF16 subnormal number, which happens for M up to 127 x 127 x 2^-133 (about
  1.48e-36).
  S is never infinite, because M / 127 is below the largest BF16 number.

4.4 Reciprocal
--------------

The requantizer multiplies by an approximate reciprocal of S from a table of
17-bit significands, one entry for each of the 128 BF16 fractions:

    R[f] = round(2^24 / (128 + f)),  f = 0 .. 127

(the quotient is never exactly halfway). R[0] = 131072 and R[127] = 65793.
Write the scale as S = (128 + f) x 2^(e - 7), with f from 0 to 127 and an
integer e. For a normal BF16 scale, f is its fraction field and e its unbiased
exponent. A subnormal scale is normalized first (its fraction shifted left
until the leading one reaches bit 7, and e lowered by one for each place), so
e reaches down to -133. The reciprocal is r = R[f] x 2^(-e - 17). Its relative
error is below 2^-17, so requantization is biased by less than 0.001 of an
output step.

4.5 Requantize
--------------

Each value is requantized with stochastic rounding:

    q[i] = clamp(floor(A[i] x r + u[i]), -127, 127)

where A[i] x r is the exact product and u[i] = L[i] / 2^16, with L[i] the
16-bit random number that the value's lane draws (section 4.6). SATURATED is
set when any value was clamped. Because 127 x S >= M and r is within 2^-17 of
1/S, clamping happens only where floor(...) reaches 128, or -128 for a
negative sum. The output value -128 is never produced.

4.6 Lanes and random numbers
----------------------------

The slice has LANES lanes (8 in this implementation). Value i is handled by
lane i mod LANES, and a block's values reach a lane in increasing order of i.
Each lane has a 32-bit LFSR state X. For each value that the lane requantizes,
L = X[31:16] is used and X is then advanced by 16 steps, where one step is

    X = {X[30:0], X[31] ^ X[21] ^ X[1] ^ X[0]}

(polynomial x^32 + x^22 + x^2 + x + 1, maximal length). Lanes advance only
for values that they requantize, including blocks that end as ZERO or
NONFINITE, whose values are drawn and discarded. After a core reset lane l
holds X = l + 1. A write of SEED[l] loads X with the written value, or with 1
if the value is 0. A SEED write that meets an advance in the same cycle takes
effect, and the advance of that cycle is lost.

5 Order and arbitration
=======================

5.1 Ingress
-----------

Each stream accepts a flit whenever its skid buffer has room. The stream's
flits go to their slices in arrival order, with head-of-line blocking: a flit
waits until its stream may send to its slice (section 5.2). A flit with a
nonexistent slot is dropped at the head without waiting.

5.2 Crossbar
------------

The four entries of each slice's staging FIFO give the slice four credits,
which both streams share. A stream sends its head flit to slice k when a
credit of k is free and it did not send to slice k in the previous cycle. When
one credit is left and both heads wait for slice k, the stream that did not
take the most recent credit of k goes first. When both streams took a credit
of k in the same cycle, and after a core reset, stream 0 goes first. A stream
can hold all four credits of a slice.

Each slice has a merge point with one entry per stream and a one-bit
round-robin pointer. When both entries hold a flit, the flit of the stream that
the pointer names goes to the slice first and the pointer then names the other
stream. When only one entry holds a flit, it goes and the pointer names the
other stream. After a core reset every pointer names stream 0. Both streams
take the same number of cycles from their head to any merge point, so two
flits for one slice that leave their heads in the same cycle meet at its merge
point, and the pointer sets their order.

5.3 Egress
----------

Each slice delivers its finished blocks in the order in which their rounds
finished. Blocks from different slices are merged by a six-way round robin:
the slices are scanned from the one after the last one served, and after a
core reset the scan starts at slice 0. A finished block that meets a full
output buffer, or finds no room in the top's egress FIFO, waits in its slice.
The slice then stops issuing last contributions once its completion buffers
are taken, and so on back to the ingress streams. A low ``egr_ready``, of any
length, stops the grants into the egress chain but never the chain itself,
because every block already granted has a FIFO entry. No block is lost or
repeated.

5.4 Throughput
--------------

Each slice issues one contribution every 32 / LANES cycles, which with 8 lanes
is 48 FP32 accumulations per cycle over six slices. This rate holds at fan-in 2
or more when each stream repeats a fixed order of the slices that it feeds, all
six of them or the three of its own row, so that every slice receives one flit
in every 4 cycles, whether its flits come from one stream or from both. One
stream can feed any slice of either row at this rate. The rate does not hold
for every order in which the six slices receive equal shares. A stream never
sends to one slice in two consecutive cycles, so a stream whose order has r
flits that follow a flit for the same slice in every n flits sends at most n /
(n + r) flits a cycle. A stream's head also waits for its slice (section 5.1),
so an order that brings a slice's flits close together keeps the stream's other
slices waiting. With each child's sweep over the 192 slots in its own random
order, at fan-in 2 with child c on stream c mod 2, the engine performs about 33
accumulations per cycle.

At fan-in 1 every contribution finishes a block, the single egress stream (one
block a cycle) becomes the limit, and the engine performs 32 accumulations a
cycle. Each slice holds finished blocks in a fourteen-entry output buffer and a
launch register, and the top holds up to seven more in a FIFO shared by the six
slices, so that bursts of completions (one child's sweep over all slots
following another's) stop the ingress streams only briefly.

6 Configuration registers
=========================

6.1 Address map
---------------

Addresses are byte addresses of 32-bit registers. Bits 1:0 of an address are
ignored. An access to an address that holds no register ends with DECERR
(response 3); a read then returns 0.

=============== ==============================================================
Address         Contents
=============== ==============================================================
0x0000 - 0x0FFF Global registers (section 6.2)
0x1000 - 0x1FFF Slice 0 registers (section 6.3)
0x2000 - 0x6FFF Slices 1 to 5, 0x1000 bytes each
0x7000 - 0xFFFF None
=============== ==============================================================

6.2 Global registers
--------------------

The global registers are listed below. A write to a read-only register ends
with SLVERR (response 2) and changes nothing.

======= ========== ===== =====================================================
Offset  Name       Type  Description
======= ========== ===== =====================================================
0x000   ID         RO    0x41525301
0x004   CONFIG     RO    bits 3:0 slices (6), bits 7:4 lanes, bits 15:8
                         output-buffer depth of a slice
0x010   ERR_SLOT0  RC    Flits of stream 0 with a nonexistent slot
0x014   ERR_SLOT1  RC    Flits of stream 1 with a nonexistent slot
======= ========== ===== =====================================================

6.3 Slice registers
-------------------

Each slice has the registers below, at the offset given from its base.

============= ============== ===== ============================================
Offset        Name           Type  Description
============= ============== ===== ============================================
0x000 + 4j    FANIN[j]       RW    bits 7:0 fan-in of local slot j (j = 0..31),
                                   which is global slot 6j + slice; reset 0
0x100 + 4l    SEED[l]        RW    lane l (l < LANES): write loads the LFSR
                                   (section 4.6), read returns its state
0x200         ERR_FANIN0     RC    Flits dropped because their fan-in was 0
0x204         ERR_DEQ        RC    Flits with an infinite or NaN dequantized value
0x208         ERR_NONFINITE  RC    Blocks finished with NONFINITE set
============= ============== ===== ============================================

6.4 Register types
------------------

RW registers return what was written, in the bits listed; other bits read 0.
RC registers are 32-bit error counters that stop at 0xFFFFFFFF. A read returns
the count. Any write clears the counter. When a clear and an increment meet in
one cycle the counter becomes 1, so no event is lost. A read in that cycle
returns the count from before both.

6.5 Write strobes
-----------------

A write with ``s_axi_wstrb`` other than 0xF changes nothing and ends with
SLVERR, at every address.

6.6 Transactions
----------------

The slave handles one access at a time. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are 1, with ``s_axi_awready`` and
``s_axi_wready`` raised together. When a read and a write are both presented
in the same cycle while the slave is idle, the write is taken first. The
response is held until its handshake, and the next access is taken after it.
The order of a register access and the engine events that touch the same
register is as follows: an access to a slice register reaches the slice some
cycles after its address handshake and its response leaves the slice one
cycle after the access acts, so events before that cycle are seen by a read
and events after it count after a clear.

7 Clocks and resets
===================

7.1 Clocks
----------

cfg_clk is core_clk through a clock gate whose enable toggles on every
core_clk edge, so cfg_clk has a period of 1.8018 ns and is high for a quarter
of it. ``cfg_phase`` is a core_clk register output that is 1 in exactly the
core_clk cycles that begin with a cfg_clk edge. tck is asynchronous to both.

7.2 Resets
----------

Each reset is asserted low and may be asserted and released at any time. Its
minimum length is given in the table below.

=========== ================================= =================================
Reset       Minimum length                    Clears
=========== ================================= =================================
rst_n       8 core_clk cycles                 all core_clk logic: ingress,
                                              crossbar, slices (slot counts,
                                              FANIN, SEED, counters, buffers),
                                              egress, BIST engines and BIST done
cfg_rst_n   16 core_clk cycles (8 of cfg_clk) AXI4-Lite slave, cfg_clk logic,
                                              clock divider
trst_n      1 tck cycle, with tms at 1 at     TAP controller, instruction and
            its release                       data registers
=========== ================================= =================================

The core reset:

* ``ing0_ready`` and ``ing1_ready`` are 0 from the third core_clk edge after
  ``rst_n`` falls until the third edge after it rises (the synchronizer can add
  one cycle to each). Flits in the engine,
  partial sums in flight and finished blocks not yet sent are lost.
  ``egr_valid`` is 0 from the third edge after ``rst_n`` falls. The lost
  blocks include those in the slices' output buffers, in the egress chain and
  in the egress FIFO, and none of them appears on egress after the reset.
* The slot counts, fan-ins, seeds and error counters take their reset values.
  The macros' contents are not cleared, and need not be.
* The AXI4-Lite slave accepts no new access while the core reset is active
  (``s_axi_awready`` and ``s_axi_arready`` stay 0). An access that has been
  forwarded to a slice and is lost to the core reset ends with SLVERR.
* The BIST done flag is cleared, and a BIST run in progress stops. The BIST
  fail bits are kept until the next BIST run starts (section 8).
* cfg_clk keeps running.

The configuration reset:

* The AXI4-Lite slave drops any access in progress and gives no response for
  it. A slice write that had already been forwarded still acts in the slice.
  A slice write whose two valids the slave has seen may act even if the
  reset comes before its handshake. Every ready output of the port is 0
  during the reset.
* The clock gate is held open, so cfg_clk runs at the core_clk rate for the
  reset's length (no mode times cfg_clk paths at that rate, and no transfer is
  in progress). The release is arranged so that the first cfg_clk period after
  it, and every later one, is 1.8018 ns. In scan capture (``test_mode`` = 1)
  the reset neither opens the gate nor clears the divider. cfg_clk then goes
  on dividing core_clk by two and ``cfg_phase`` goes on alternating through
  the reset and after it, in the phase that it had before, and the reset
  clears every other register that it clears in functional mode.
* The engine, ERR_SLOT0 and ERR_SLOT1 included, is not affected.

The TAP reset acts at once and asynchronously on the TAP. tms must be 1 while
trst_n rises, so that the TAP stays in Test-Logic-Reset until tms falls. The
controller is in Test-Logic-Reset after it, with IDCODE in the instruction
register.

8 Test access port and memory BIST
==================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. After a TAP
reset the instruction is IDCODE. Capture-IR loads 0001.

============ ====== ======== ===================================================
Instruction  Code   DR bits  Data register
============ ====== ======== ===================================================
IDCODE       0001   32       0x0A250001 (version 0, part 0xA250, manufacturer 0)
MBIST_RUN    0100   1        Update-DR with bit 0 = 1 starts a BIST run
MBIST_STATUS 0101   25       bit 0 done, bits 24:1 fail bits
BYPASS       1111   1        bypass register; every other code selects it too
============ ====== ======== ===================================================

Data registers shift towards tdo from bit 0. The manufacturer field of IDCODE
is left 0 for the chip to set.

A BIST run performs March C- on all 24 macros at once on core_clk: up (w0);
up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0), with words of
all zeros and all ones. A start clears done and every fail bit. A macro's fail
bit is set by any read that differs from the expected word. Fail bit
1 + 4 s + m belongs to macro m of slice s. done is set when every engine has
finished, and the fail bits are stable from before done rises until the next
start. Capture-DR of MBIST_STATUS loads done as seen through a two-stage
synchronizer on tck, and loads the fail bits only when that done is 1 (else
0). A run takes about 800 core_clk cycles.

A BIST run overwrites the macros, so the partial sums of rounds in progress are
lost and those rounds give undefined results. A BIST run is started only while
the engine is idle.

9 Scan
======

``scan_in`` and ``scan_out`` have N bits, one for each chain of the top and
six for each chain count of a slice. The chains are listed in the scan-chain
definition that the flow writes. Every core_clk and cfg_clk register is on a
chain. In shift (``test_mode`` = 1, ``scan_en`` = 1) the chains shift on
core_clk, and cfg_clk follows core_clk. A chain may invert its data, because
the scan flops have only an inverted output; the definition gives each chain's
inversions.
