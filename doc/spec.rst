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
across the boundary use valid plus a returned credit, or a request and a
grant, so no ready signal crosses it. The egress chain between neighbouring
slices of a row is the one exception (section 2.2).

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
out_request                out   One-cycle pulse for each block written into
                                 the output buffer, from a register with reset
out_grant                  in    One-cycle pulse: launch the oldest waiting
                                 block into the chain register
chain_in_valid             in    Chain block present, from the slice to the west
chain_in_block[287:0]      in    Chain block from the slice to the west
chain_out_valid            out   Chain register valid bit
chain_out_block[287:0]     out   Chain register block; bits 279:272 hold the
                                 local slot (0-31)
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
stream, and sends a flit only while it holds one. The slice returns a credit
on ``in_credit`` when an entry of its staging FIFO is freed. A core reset
returns every credit to its reset count.

The slice pulses ``out_request`` once for each block written into its output
buffer, and the top answers each request with one ``out_grant`` pulse, which
launches the slice's oldest waiting block into its chain register. The top
counts the requests that it has not yet granted, so it never grants a slice
without a waiting block, which an assertion in the slice checks.

The chain register (``u_chain``) takes ``chain_in_valid`` and
``chain_in_block`` from the slice pins through one AND-OR level, which selects
the slice's own launched block in place of the chain input. These pins have
no input register, and the path from them to the chain register is timed as a
pin path of the slice. ``chain_out_valid`` and ``chain_out_block`` come
straight from the chain register. A grant at the pin in cycle g puts the
slice's block on ``chain_out`` in cycle g+2, and a block on ``chain_in`` in
cycle x leaves on ``chain_out`` in cycle x+1. The top's time slots never let a
grant meet a chain block in one slice, which an assertion checks.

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
ars_egress                u_egress                 Egress units of the east
                                                   margin
ars_egress_arb            u_egress.u_arb           Request registers and counts,
                                                   credits, six-way round robin,
                                                   grant time slots, record
ars_egress_merge          u_egress.u_merge         Row select of the two chains
                                                   into the FIFO
ars_egress_fifo           u_egress.u_fifo          Seven blocks on credits
ars_egress_slot           u_egress.u_slot          Global slot on the FIFO's
                                                   read side
ars_egress_out            u_egress.u_output        Output register at the east
                                                   edge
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

3.3 Egress chain
----------------

Each row of slices carries one egress chain from west to east. The chain
register of a slice loads either the slice's own launched block or the block
of the slice to the west, and the top only wires ``chain_out`` of one slice to
``chain_in`` of the next slice east in the same row. The ``chain_in`` pins of
``u_slice0`` and ``u_slice3`` are tied to 0. Both chains end at the east
margin, where the egress units merge them into one FIFO.

The arbiter registers each slice's ``out_request`` and keeps a 4-bit count of
the slice's requests not yet granted, which covers the fourteen output-buffer
entries and the launch register. It holds seven credits, one for each FIFO
entry. In a cycle in which a credit is left, it chooses one slice with a
nonzero count by the six-way round robin of the interface (section 5.3), takes
the credit and lowers that slice's count. It makes at most one decision a
cycle.

A decision in cycle t reaches the ``out_grant`` pin of a slice in column c in
cycle t+1+c, from a register with no logic after it. Column 0, with the most
chain stages ahead of it, is granted first. Every granted block therefore
stands in the column-2 chain register (``u_slice2`` in the south row,
``u_slice5`` in the north row) in cycle t+5, whatever its column, and each
decision owns one time slot of the chain. A launch never meets a chain block in one slice, and the two
rows never bring valid blocks to the east margin in the same cycle. Assertions
check both.

The arbiter keeps a record of each decision, a valid bit and the slice index,
for five cycles. In cycle t+5 the record selects the row through one AND-OR
level after the ``chain_out`` pins of ``u_slice2`` and ``u_slice5``, and the
block is written into the FIFO with the slice index. The write enable comes
from the record, not from the chain's valid bit, and an assertion checks that
the two agree. A FIFO entry holds 284 bits: the values, the scale, the five
bits of the local slot, the four status flags and the slice index. The global
slot (6 x local slot + slice) is formed on the FIFO's read side, ahead of the
output register.

The table gives the edges at which the block of a slice in column c is loaded,
counted from the edge that ends the decision cycle, when nothing waits.

=========== ==================================== ============================
Edge        Register                             Place
=========== ==================================== ============================
0           Counts, credits, record              East margin
c           Grant register of column c           East margin
1 + c       Grant input register                 Slice in column c
2 + c       Chain register, own block launched   Slice in column c
2 + j       Chain register, for j = c+1 to 2     Slice in column j
5           FIFO entry, row selected by record   East margin
6           Output register, global slot formed  East margin
=========== ==================================== ============================

A block therefore reaches the egress pins 7 cycles after its decision. A
credit is returned when its block is read from the FIFO into the output
register. Its loop runs from the decision in cycle t through the FIFO write at
the end of t+5 and the read at the end of t+6 to a new decision with the same
credit in t+7. Seven entries therefore carry one block a cycle over this
7-cycle loop, and a block never meets a full FIFO.

``egr_ready`` drives only the load enable of the output register, which loads
while ``egr_ready`` is 1 or ``egr_valid`` is 0, and the FIFO's read. While
``egr_ready`` is low the credits run out and the arbiter stops granting, but
the chain keeps moving, because every block in it already holds a FIFO entry.
Blocks not yet granted wait in their slices' output buffers.

The top's core reset clears the counts, credits, record, grant registers, FIFO
pointers and ``egr_valid``. The slices' reset, two cycles later (section 2.3),
clears their output buffers, launch registers, chain valid bits and
``out_request``. In the two cycles between, a slice can still launch a block
on a grant that it has already registered, and the chain registers keep moving
blocks east, but the top writes none of them into the FIFO, because its write
enables come from the cleared record. No block that was in a chain register,
an output buffer or the FIFO when the reset began leaves on egress. The
configuration reset does not touch the egress, so a configuration reset
together with the core reset acts on the blocks as the core reset alone does.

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
ars_out_buf         u_out_buf         Fourteen finished blocks and the launch
                                      register, requests to the top
ars_chain_stage     u_chain           Chain register, launch on grant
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
i+27            ``out_request`` at the slice pin
i+29            Decision of the arbiter, at the earliest
i+36            Block on the egress pins, when nothing waits
=============== ===============================================================

A completion buffer is held for 11 cycles, from issue to start. At one last
contribution every 4 cycles three buffers cover 12 cycles, so the slice keeps
its full rate with three. A buffer released at i+11 can be written again at
i+17 at the earliest, one cycle after its beat 0 was read, and an assertion
checks this order. The output buffer counts reserved and stored blocks against
its fourteen entries, so a block never starts without room. The oldest block
moves into the launch register whenever that register is empty or is launched
in the same cycle, and its entry can be reserved again in that cycle. The
block waits there for its grant (section 3.3). With the output buffer full,
the completion buffers fill and ``cmp_ready`` falls, which stops only the last
contributions at issue.

When one child's sweep over all 192 slots follows the other's at fan-in 2, the
second sweep issues 192 last contributions in 128 cycles, 1.5 a cycle, while
the egress takes one block a cycle. The first block of the burst stays in the
engine for 37 cycles, from the issue of its last contribution in cycle i to
its transfer on the egress pins in cycle i+36, so at the end of the sweep
about 64 + 37 = 101 blocks, or about 16.8 per slice, are in the engine. The
table gives the places that hold them for one slice.

================================== ========== ==================================
Place                              Blocks     Note
================================== ========== ==================================
Completion buffers                 3          issue to start
Output buffer                      14         reserved entries included
Launch register                    1          block waiting for its grant
Chain register, one per slice      none extra its block holds a FIFO credit
FIFO credits and output register   about 1.3  eight places shared by six slices
================================== ========== ==================================

A block in the requantize lanes holds a reserved output entry, and a block in a
chain register holds one of the seven FIFO credits, so neither adds a place.
The places add up to about 19, against 16.8 needed.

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

The outline was computed from the synthesized cell area of the slice at 66%
utilization and fixed at RTL freeze (run 05). Revision 1 keeps it. The table
gives the projection that the flow's outline step reports for the revised
slice (run 07).

=============================== ============ ===================================
Item                            Value        Source
=============================== ============ ===================================
Slice flops                     15,000       synthesis
Synthesized cell area           8,242.8 um2  synthesis, 48,690 cells
Scan flop swap                  1,093.5 um2  Liberty areas of the scan flops
Tree, repair and taps           15%          margin
Projected cell area             10,736.8 um2
Macros                          1,123.6 um2  four macros
Slice outline                   104.544 x    fixed at RTL freeze
                                162.000 um
Projected utilization           70.3%        of the core rows
Die                             353.376 x    three columns and two rows with
                                353.928 um   10 um channels
=============================== ============ ===================================

The slices stand in two rows of three. The south row holds ``u_slice0`` to
``u_slice2`` from west to east, and the north row ``u_slice3`` to ``u_slice5``
mirrored about the x axis. Every channel is 9.936 um across, a whole number of
sites, and the top's logic stands in the channels. Slices route on M1 to M6
and the top on M1 to M7, whose vertical tracks cross the slices. M8 and M9
carry power only.

The first placements put every slice pin on the edge facing the middle
channel, and the horizontal channels overflowed (run 03). In run 06 the top's
global route overflowed by 71,044 tracks where the 288-bit egress heads met
the merge chain in the middle channel, because a 10 um channel has about 450
usable horizontal tracks once its own cells take M2. The chain now runs
through the slices, and a slice's pins stand on all four edges, each bus in
bit order so that the registers of every bus stage can stand under the pin of
their bit. Bit i of ``chain_in`` and ``chain_out``
stand at the same height, so the chain crosses each channel between columns on
straight wires. The table gives the edges of a slice in its own frame and the
top units beside them.

============== ================= ============================================
Slice edge     Pins              Top units beside it
============== ================= ============================================
South          ``in_*``          Merge points and boundary registers of the
                                 row, stream column registers (margin)
East           ``chain_out_*``,  Wires to the next column, or at column 2 the
               ``out_request``,  egress units (east margin), request and
               ``out_grant``     grant wires to the arbiter
West           ``chain_in_*``    Wires from the column to the west, or the
                                 tie to 0 at column 0
North          configuration,    Configuration and test distribution
               BIST, scan, test  (middle channel)
============== ================= ============================================

The mirrored north row turns its south edge to the north margin and its north
edge to the middle channel, so each margin holds the merge points of its own
row. The east margin holds the egress units. The FIFO takes ``chain_out`` of
``u_slice2`` and ``u_slice5`` directly, with its write enable and row select as
the only logic after the pins, so the margin's block registers are those of
the FIFO (7 x 284 bits) and the output register. About 340 wires cross the
east margin vertically near y = 211 um, which its vertical tracks and M7 over
the east column carry.

The configuration slave, TAP, BIST controller, clock divider and reset
synchronizers stand in the middle of the middle channel, above ``u_slice1``,
so that the slices' configuration answers converge on them from both sides.
The middle channel carries no egress now and faces the slices'
configuration and BIST pins. In the south margin these units stood in the
path of ingress stream 0, which overflowed there at x 100 to 124 um (run 06).

Ingress pins are on the west edge in bit order, stream 0 from the south end
up and stream 1 from the north end down. Each bit's two skid entries stand in
the west margin beside its pin, with their read multiplexer, and the head
register stands in the stream band of its margin under the slice pin of its
bit, where columns 1 and 2 have their stream registers. In columns 0 and 2 the
merge points' entries for the other row's stream stand in the middle channel
on the side of their own row, since those flits cross the other row's slice
on M7 anyway, and the margins there hold three register bands instead of
four. Egress pins are on the east edge in bit order, with valid and ready at
its middle, and each bit's seven FIFO entries and output register stand in two
rows beside its pin. The configuration, TAP, clock, reset and test pins and
the top's scan ports stand on M7 on the south edge under ``u_slice1``, and
each slice scan port straight below the slice's own scan pin, so that their
wires rise over the slices to the middle channel instead of running along the
south margin. The global route keeps 10% of the tracks of M4 to M7 in
reserve, since the channels' buses are long straight wires there, and 25% of
M2 and M3, which reach the cells' pins.
