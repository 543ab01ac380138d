.. ===========================================================================
.. spec.rst : Riseland-ARS specification and implementation plan
.. ===========================================================================

=============================
Riseland-ARS specification
=============================

1 Design
========

Riseland-ARS is the gradient dequantize-reduce-requantize engine of one packet
pipeline of a training-fabric switch. Six identical slices (``ars_slice``,
instances ``u_slice0`` to ``u_slice5``) do the arithmetic, and a shared top
(``ars_top``) holds the ingress crossbar, the egress arbiter, the
configuration slave, the clock divider, the TAP and the BIST controller. The
process is ASAP7, and core_clk runs at 1.11 GHz at the SS corner (0.63 V,
100 C). What is seen at the ports and registers is specified in the interface
document (Riseland-ARS interface). This document gives the internal structure,
the slice boundary, the pipelines, the clocking and the floorplan.

2 Slice boundary
================

Every signal between the top and a slice is registered on both sides of the
slice boundary, with no logic between a slice pin and its register. Streams
across the boundary use valid plus a returned credit, so no ready signal
crosses it.

2.1 Slice ports
---------------

The slice has the ports below. ``SLICE_CHAINS`` is the slice's scan chain
count, set from synthesis.

========================== ===== ===============================================
Port                       Dir   Description
========================== ===== ===============================================
core_clk                   in    Engine clock
rst_n                      in    Core reset from the top, active low, registered
                                 at the top, synchronous
test_mode                  in    Test mode
scan_en                    in    Scan shift enable
scan_in[SLICE_CHAINS-1:0]  in    Scan chain inputs
scan_out[SLICE_CHAINS-1:0] out   Scan chain outputs (ends of the chains)
in_valid                   in    Contribution present (one cycle per flit)
in_slot[4:0]               in    Local slot
in_data[279:0]             in    Flit bits 279:0 (values, scale, zero-point)
in_credit                  out   One-cycle pulse for each staging entry freed
out_valid                  out   Finished block present (one cycle per block)
out_block[287:0]           out   Block; bits 279:272 hold the local slot (0-31)
out_credit                 in    One-cycle pulse for each top buffer entry freed
cfg_req                    in    Configuration access, one-cycle pulse
cfg_write                  in    1 for a write
cfg_address[9:0]           in    Word address within the slice window
cfg_wdata[31:0]            in    Write data
cfg_ack                    out   Access done, one-cycle pulse
cfg_error                  out   With cfg_ack: no register at the address
cfg_rdata[31:0]            out   With cfg_ack: read data (0 for a write)
bist_start                 in    One-cycle pulse: start March C-
bist_done                  out   Level: the slice's BIST has finished
bist_fail[3:0]             out   Level: sticky fail bit of each macro
========================== ===== ===============================================

2.2 Boundary protocol
---------------------

The top starts with four ingress credits for each slice, two for each ingress
stream, and sends a flit only while it holds one. The slice returns a credit on ``in_credit`` when an entry
of its staging FIFO is freed. The slice starts with two egress credits, one
for each entry of the top's egress buffer for that slice, and the top returns
one on ``out_credit`` when an entry is freed. A core reset returns every
credit on both sides to its reset count.

The top sends at most one configuration access at a time and waits for
``cfg_ack``. The slice answers every ``cfg_req`` with exactly one ``cfg_ack``
two cycles after it registers the request, so the whole access takes a fixed
number of core_clk cycles. A register write acts in the cycle in which the
slice's request register holds the access, and a read samples the register in
the same cycle.

``bist_start`` clears ``bist_done`` and ``bist_fail`` in the slice, and
``bist_done`` rises when its March C- engine has finished with all four
macros. ``bist_fail`` is kept through a core reset and cleared only by the next
``bist_start``.

2.3 Reset
---------

The top synchronizes ``rst_n`` with two core_clk stages and drives each slice's
``rst_n`` from a register, which the slice registers once more. The slices
therefore leave reset two cycles after the top's own core logic, and every path
from an ingress pin to a slice's staging FIFO is at least four registers deep,
so a flit accepted in the first cycle after the top leaves reset reaches a
slice that is already out of reset.

3 Top units
===========

The top's own logic is listed below in data-flow order, with its instance
names. Where each unit stands is given in section 8.

========================= ======================== ============================
Unit                      Instance                 Function
========================= ======================== ============================
ars_ingress               u_ingress0, 1            Two-entry skid buffer at the
                                                   west edge, slot decode into
                                                   the head register, dispatcher
                                                   with two credits per slice,
                                                   drop of nonexistent slots
ars_xbar                  u_xbar                   Stream registers and merge
                                                   points of the ingress
ars_stream_stage          u_xbar.u_stream0_column1 Column register of a stream
                          and _column2, likewise   in its margin channel, with
                          u_stream1                the credit return from the
                                                   columns east of it
ars_merge                 u_xbar.u_merge0 to 5     One entry per stream, round
                                                   robin, boundary registers,
                                                   stream record of the credits
ars_egress_arb            u_egress                 Six-way round robin and grant
                                                   time slots, control bits only
ars_egress_buffer         u_egress.u_buffer0 to 5  Boundary register and two
                                                   blocks of one slice, credit
                                                   return, global slot
ars_egress_chain          u_egress.u_chain0 to 2   Merge chain register of one
                                                   column
ars_egress_out            u_egress.u_output        Output register and skid at
                                                   the east edge
ars_axi_regs              u_axi                    AXI4-Lite slave on cfg_clk,
                                                   global registers, forwarding
                                                   to the slices
ars_clk_div               u_clk_div                cfg_clk gate and
                                                   ``cfg_phase``
ars_tap                   u_tap                    IEEE 1149.1 TAP on tck
ars_mbist_ctrl            u_mbist_ctrl             BIST start, done and the 24
                                                   fail bits
========================= ======================== ============================

3.1 Ingress streams
-------------------

Slice k stands in column k mod 3. Stream 0 runs east along the south margin
and stream 1 along the north margin, with one register per column. The head
register of the ingress unit is the column 0 register of its stream and holds
a flit until it is dispatched. The registers of columns 1 and 2 move every
cycle. At the column of its slice a flit drops to the slice's merge point in
the margin of the slice's row, crossing both slices of the column on M7 when
the slice is in the other row. The slot is decoded between the
skid entries and the head register, so no logic stands between an ingress
pin and its first register.

The table gives the edges at which a flit for a slice in column c is loaded,
counted from the edge that accepts it, when it meets no wait.

=========== ==================================== ============================
Edge        Register                             Place
=========== ==================================== ============================
0           Skid entry                           West edge
1           Head register, slot decoded          West end of the margin
1 + j       Column register j, for j = 1 to c    Margin channel, column j
2 + c       Merge point entry                    Row margin, column c
3 + c       Boundary register to the slice       Row margin, column c
=========== ==================================== ============================

A flit therefore reaches the slice pin 4 + c cycles after it is accepted, and
passes at least five registers before the staging FIFO, which the reset
relationship of section 2.3 requires.

3.2 Credits and merge points
----------------------------

Each slice's four staging entries are split two per stream. The dispatcher of
a stream sends its head flit to slice k when it holds a credit for k and did
not send to slice k in the previous cycle. It looks at no state of the other
stream. A flit with a nonexistent slot is dropped and counted in its first
cycle in the head register.

The merge point of slice k has one entry per stream and a one-bit pointer. The
order rule is given in the interface (section 5.2). Because each stream sends
to one slice at most every second cycle, and a waiting entry is always the
one that the pointer names, an entry waits at most one cycle and is free when
its stream's next flit arrives. Assertions check both. Both streams have the
same number of registers to every merge point, so flits dispatched in the same
cycle meet there.

The merge point records the sending stream of each flit that it passes to the
slice in a four-entry FIFO. The slice returns its credits in FIFO order, so the
record names the owner of each credit. A credit is registered at the merge
point and travels west through the stream's column registers and one register
in the ingress unit. The table gives the credit loop from the dispatch cycle
to the first cycle in which the returned credit can be spent, without waits
in the staging FIFO.

======= ============ ==========================================================
Column  Loop         Limit from two credits, one stream to one slice
======= ============ ==========================================================
0       9 cycles     one flit per 4.5 cycles
1       11 cycles    one flit per 5.5 cycles
2       13 cycles    one flit per 6.5 cycles
======= ============ ==========================================================

The workload needs 1.5 flits a cycle over both streams, which is one flit per 8
cycles from each stream to each slice. The four credits of a slice also cover
a loop of 16 cycles at the slice's rate of one flit per 4 cycles, so the
credit loop never starves a slice.

3.3 Egress merge chain
----------------------

A finished block is registered at the slice boundary and then written into the
two-entry buffer of its slice. The arbiter in the middle of the channel sees
only whether each slice has a block that is not yet granted, and chooses one
slice a cycle by the six-way round robin of the interface (section 5.3). A
grant held in cycle t takes the block of a slice in column c into the chain
register of column c at the end of cycle t + c. The chain register of a column
loads either a block of its own column or the register upstream, and each
column carries 288 bits and a valid bit east. Because every grant owns one
time slot of the chain, two blocks never meet in one register, which an
assertion checks. The buffer entry is freed, and its credit returned on
``out_credit``, when the chain takes the block. The global slot (6 x local slot
+ slice) is formed between the buffer and the chain register.

``egr_ready`` drives only the load enable of the output register and the valid
bit of the skid beside it. The chain, the grant slots and the arbiter move only
in cycles in which the skid is empty, so a stall freezes them as a whole.

A block at a slice pin reaches the egress pin 6 cycles later for every slice,
when the chain is not stalled.

4 Slice units and the accumulator loop
======================================

The slice units are listed below.

=================== ================= ==========================================
Unit                Instance          Function
=================== ================= ==========================================
ars_stage_fifo      u_fifo            Four-flit staging FIFO, credit return
ars_accum           u_accum           Slot table, issue, dequantize lanes, macro
                                      read, forwarding, FP32 add, write-back
ars_complete        u_complete        Completion buffers, max-abs, scale,
                                      reciprocal, requantize lanes
ars_out_buf         u_out_buf         Ten finished blocks and the boundary
                                      register, sent on credit
ars_slice_regs      u_regs            Fan-in table, seeds, error counters
ars_mbist_engine    u_mbist           March C- over the four macros
ars_sram_128x64     u_sram0 to 3      One macro with its BIST multiplexer
=================== ================= ==========================================

A contribution of 32 values is processed in 32/LANES beats. The word map of
the four macros depends on the lane count, as the table shows. Macro m holds
lanes 2m (bits 31:0) and 2m+1 (bits 63:32) at eight lanes.

======= ==================================== ==================================
LANES   Beat b of local slot s               Words used by slot s
======= ==================================== ==================================
8       word 4s+b of all four macros         4s to 4s+3
4       word 4s + b div 2 of macro pair      4s and 4s+1 of each pair
        b mod 2 (macros 0,1 or 2,3)
======= ==================================== ==================================

The accumulator loop is six cycles from read address to write-back.

======= =======================================================================
Cycle   Stage
======= =======================================================================
0       Read address and enable driven from registers
1       Macro read data, forwarding multiplexer, operand registers
2 to 4  FP32 addition in three stages
5       Write address and data driven from registers, written at the end
======= =======================================================================

Beats of one slot issue at least four cycles apart, because a contribution
takes four consecutive issue cycles. A read issued four cycles after the
previous beat of its word takes the sum from the write register of cycle 5. A
read issued five cycles after it takes the sum from a register that holds the
last written word for one more cycle, because a read and a write of one word
on the same edge return the old word. Reads six or more cycles later see the
macro. The first contribution of a round adds to +0.0 in place of the read
data.

5 Completion path
=================

The completion path is timed from cycle i, in which the accumulator issues the
last contribution of a round and samples ``cmp_ready``.

=============== ===============================================================
Cycle           Step
=============== ===============================================================
i               Last contribution issues, a completion buffer must be free
i+1             Buffer allocated
i+6 to i+9      Sums of beats 0 to 3 written into the buffer, max-abs of each
                group of four
i+10            Max-abs of the block final
i+11            Start, when the output buffer has a free entry: the entry is
                reserved and the completion buffer is released
i+12 to i+15    Scale (quotient by 127 rounded up, BF16 encoding), reciprocal
i+16 to i+19    Beats 0 to 3 read into the requantize lanes
i+20 to i+25    Random numbers drawn, products, rounding and clamping
i+26            Block written into the output buffer
i+28            ``out_valid`` at the slice pin, if an egress credit is held
=============== ===============================================================

A completion buffer is held for 11 cycles, from issue to start. At one last
contribution every 4 cycles three buffers cover 12 cycles, so the slice keeps
its full rate with three. A buffer released at i+11 can be written again at
i+17 at the earliest, one cycle after its beat 0 was read, and an assertion
checks this order. The output buffer counts reserved and stored blocks against
its ten entries, so a block never starts without room. The oldest block moves
into the boundary register as soon as that register is free, where it waits
for an egress credit, and its entry can be reserved again in the same cycle. A
returned credit is used in the cycle in which it reaches the output buffer.
With the output buffer full, the completion buffers fill and ``cmp_ready``
falls, which stops only the last contributions at issue.

When one child's sweep over all 192 slots follows the other's at fan-in 2, the
second sweep issues 192 last contributions in 128 cycles, 1.5 a cycle, while
the egress takes one block a cycle. The first block of the burst reaches the
egress pin 34 cycles after its last contribution issues (28 cycles to the
slice pin and 6 through the top), so at the end of the sweep about 64 + 34 =
98 blocks, or about 16 per slice, are in the engine. The table gives the
places that hold them for one slice.

================================== ======== ====================================
Place                              Blocks   Note
================================== ======== ====================================
Completion buffers                 3        issue to start
Requantize lanes                   up to 4  each holds a reserved output entry
Output buffer                      10       less the reserved entries
Output boundary register           1        block waiting for a credit
Boundary and arrival registers     1        in transit to the top
Top egress buffer                  2        one per egress credit
Merge chain and output registers   about 1  five registers shared by six slices
================================== ======== ====================================

The places add up to about 18, against 16 needed. The tenth entry is held in
the slice rather than as a third top entry, which gives the same rate (run
03) and keeps the storage out of the top's channels. Without it and without
the boundary register as a place, the slice held at most 14 blocks, and every
completion sweep stopped the ingress streams for about 14 cycles.

6 Configuration access in the slice
===================================

A ``cfg_req`` at the slice pin in cycle 0 is held by the request register in
cycle 1, where a write takes effect and a read samples its register. ``cfg_ack``
reaches the slice pin in cycle 3. An error-counter event in cycle 1 is not
seen by a read in that cycle, and a clear in that cycle leaves the counter at 1.

7 Clocks and test modes
=======================

cfg_clk is core_clk through the gate ``u_clk_div/u_gate``, whose enable is a
core_clk register that toggles on every edge. The gate's enable also takes
the synchronized configuration reset outside test mode, and its test enable is
``scan_en``. The constraints define cfg_clk as a generated clock on the gate's
output with edges 1, 2 and 5 of core_clk. The four modes are timed as follows.

========= ============ ============ ========= ==================================
Mode      core_clk     cfg_clk      tck       Case analysis
========= ============ ============ ========= ==================================
func      0.9009 ns    1.8018 ns    20 ns     test_mode 0, scan_en 0
shift     5 ns         5 ns         20 ns     test_mode 1, scan_en timed as port
capture   0.9009 ns    1.8018 ns    20 ns     test_mode 1, scan_en 0
bist      0.9009 ns    1.8018 ns    20 ns     test_mode 0, scan_en 0, slice BIST
                                              select 1
========= ============ ============ ========= ==================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. Cells and
nets are derated by 5% early and late, and the macro, which has only a typical
view, by 10%.

8 Floorplan
===========

The outline is computed from the synthesized cell area of the slice. The
table gives the derivation for the first placement (run 02).

=============================== ============ ===================================
Item                            Value        Source
=============================== ============ ===================================
Synthesized cell area           7,587.5 um2  synthesis, 45,741 cells
Scan flop swap                  970.1 um2    Liberty areas of the scan flops
Tree, repair and taps           15%          margin
Projected cell area             9,841.2 um2
Macros                          1,123.6 um2  four halo-included macros
Core at 66%                     16,613 um2
Slice outline                   103.680 x    width on the site and M5 grid,
                                160.920 um   height chosen for a square die
Die                             350.784 x    three columns and two rows with
                                351.810 um   10 um channels
=============================== ============ ===================================

The slices stand in two rows of three. The south row holds ``u_slice0`` to
``u_slice2`` from west to east, and the north row ``u_slice3`` to ``u_slice5``
mirrored about the x axis. Every channel is 9.936 um across, a whole number of
sites, and the top's logic stands in the channels. Slices route on M1 to M6
and the top on M1 to M7, whose vertical tracks cross the slices. M8 and M9
carry power only.

The first placements put every slice pin on the edge facing the middle
channel, and the horizontal channels overflowed (run 03). A slice's pins now
stand on three edges, each bus in bit order so that the registers of every bus
stage can stand under the pin of their bit. The table gives the edges of a
slice in its own frame and the top units beside them.

============== ================= ============================================
Slice edge     Pins              Top units beside it
============== ================= ============================================
South          ``in_*``          Merge points and boundary registers of the
                                 row, stream column registers (margin)
East           ``out_*``         Egress buffer and chain register of each
                                 bit, in the channel east of the column
West           configuration,    Configuration and test distribution
               BIST, scan, test
============== ================= ============================================

The mirrored north row turns its south edge to the north margin, so each
margin holds the merge points of its own row. The configuration slave, TAP,
BIST controller, clock divider and reset synchronizers stand at the foot of
the channel between columns 0 and 1, beside their pins. Ingress pins are on
the west edge, egress pins on the east edge, and all other pins on the south
edge.
