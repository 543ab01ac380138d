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
instances ``u_slice0`` to ``u_slice5``) do the arithmetic and carry both
ingress streams and the egress in chains through their rows. A shared top
(``ars_top``) holds the ingress skid buffers and dispatchers, the credit
return, the egress arbiter and FIFO, the configuration slave, the clock
divider, the TAP and the BIST controller. The process is ASAP7, and core_clk
runs at 1.11 GHz at the SS corner (0.63 V, 100 C). What is seen at the ports
and registers is specified in the interface document (Riseland-ARS
interface). This document gives the internal structure, the slice boundary,
the pipelines, the clocking and the floorplan.

2 Slice boundary
================

Every signal between the top and a slice, or between two slices, leaves a
register on one side and enters a register on the other, with no logic
between a slice pin and its register. Streams across the boundary use valid
plus a returned credit, or a request and a grant, so no ready signal crosses
it. The exceptions are the pins of the two chains that run through each row
and of the exchange between the rows, which have one level of logic before
their registers and are timed as pin paths of the slice (section 2.2), and
``north_row``, which is a tie.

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
flit_in_row[2:0]           in    One-hot column, counted from this slice, of a
                                 flit owned by a slice of this row, 0 when none
flit_in_cross[2:0]         in    One-hot column of a flit owned by a slice of
                                 the other row, 0 when none
flit_in_slot[4:0]          in    Local slot of the flit
flit_in_data[279:0]        in    Flit bits 279:0 (values, scale, zero-point)
flit_out_row[1:0]          out   Bits 2:1 of the chain stage's row destination
flit_out_cross[1:0]        out   Bits 2:1 of the chain stage's other-row
                                 destination
flit_out_slot[4:0]         out   Chain stage's local slot
flit_out_data[279:0]       out   Chain stage's flit bits
cross_out_valid            out   The chain stage holds a flit owned by the slice
                                 across (the stage's ``flit_in_cross[0]``)
cross_out_slot[4:0]        out   Chain stage's local slot, the register of
                                 ``flit_out_slot``
cross_out_data[279:0]      out   Chain stage's flit bits, the register of
                                 ``flit_out_data``
cross_in_valid             in    Flit from the slice across present
cross_in_slot[4:0]         in    Local slot of that flit
cross_in_data[279:0]       in    Flit bits of that flit
in_credit_row              out   One-cycle pulse for each staging entry freed
                                 that the own row's stream filled, from a
                                 register
in_credit_cross            out   The same for the other row's stream
north_row                  in    Row tie, 0 for ``u_slice0`` to ``u_slice2``
                                 and 1 for ``u_slice3`` to ``u_slice5``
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

The top starts with four ingress credits for each slice, which both ingress
streams share, and sends a flit only while one is free. The slice returns a
credit when an entry of its staging FIFO is freed, on the wire of the stream
that filled the entry. That is ``in_credit_row`` for the stream of the slice's own
row and ``in_credit_cross`` for the other row's. A core reset returns every
credit to its reset count.

Each ingress stream runs east through the chain stage (``u_row_stage``) of
every slice of its row. The stage's destination registers load
``flit_in_row`` and ``flit_in_cross`` in every cycle and are cleared by the
core reset. Its slot and flit bits load only in a cycle in which one of the
six destination pins is set, through clock gates (one for every 9 bits) whose
enable is the OR of those pins and whose test enable is ``scan_en``, so a
flit's bits go no further east than its own column. That OR is the only logic
between an ingress chain pin and the stage, and the path is timed as a pin
path of the slice. ``flit_out_*`` and ``cross_out_*`` come straight from the
stage. The top wires ``flit_out_row`` and ``flit_out_cross`` to bits 1:0 of
the next slice's destination pins, with bit 2 at 0, and leaves ``flit_out_*``
of ``u_slice2`` and ``u_slice5`` open.

A flit held in the stage in cycle t enters a merge entry at the end of cycle
t. With the stage's row bit 0 set it enters the slice's own-row entry. With
its other-row bit 0 set it leaves on ``cross_out`` and enters the exchange
input register of the slice across the middle channel, which is that slice's
other-row merge entry (section 3.2). The exchange register's slot and flit
bits load through clock gates enabled by ``cross_in_valid``, which also sets
the entry's valid bit, and these paths are timed as pin paths of the slice.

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
``bist_start``. The top sends ``bist_start`` only while ``test_mode`` is 0.

2.3 Reset
---------

The top synchronizes ``rst_n`` with two core_clk stages and drives each slice's
``rst_n`` from a register, which the slice registers once more. The slices
therefore leave reset two cycles after the top's own core logic. A flit passes
three top registers (skid entry, head register and dispatch register) before
the first slice register, the chain stage of column 0, so a flit accepted in
the first cycle after the top leaves reset reaches a slice that is already out
of reset.

In each slice the core reset clears the chain stage's destination registers,
the valid bits of both merge entries (the exchange register's included), the
merge pointer, the pointers of the stream record and the two credit outputs.
The flit bits of the stage and the entries are not reset, since nothing reads
them without a destination or valid bit. The pointer resets to the entry that
carries stream 0, which is the own-row entry where ``north_row`` is 0 and the
other-row entry where it is 1, so every pointer names stream 0 after a core
reset as the interface requires (finding R22). In the top the core reset
clears the dispatch registers' destination bits, the credit counts and the
credit return registers. In the two cycles in which the top is in reset and
the slices are not, flits already in a chain can still reach a staging FIFO
and return credits, which the top's cleared registers drop. The slices' own
reset then empties their FIFOs, so both sides leave reset with every credit at
the top.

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
                                                   on the shared credits,
                                                   drop of nonexistent slots,
                                                   dispatch register that drives
                                                   the row's chain
ars_credit_return         u_credit                 Staging credits of the six
                                                   slices, brought west through
                                                   the middle channel, and the
                                                   four credits of each slice
                                                   shared by both streams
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
                                                   ID and CONFIG, forwarding
                                                   to the slices
ars_clk_div               u_clk_div                cfg_clk gate and
                                                   ``cfg_phase``
ars_tap                   u_tap                    IEEE 1149.1 TAP on tck
ars_mbist_ctrl            u_mbist_ctrl             BIST start, done and the 24
                                                   fail bits
========================= ======================== ============================

3.1 Ingress streams
-------------------

Slice k stands in column k mod 3, and ``u_slice0`` to ``u_slice2`` form the
south row. Stream 0 enters the south row at ``u_slice0`` and stream 1 the
north row at ``u_slice3``, and each runs east through the chain stage of every
slice of its row (section 2.2). The ingress unit's dispatch register drives
the ``flit_in_*`` pins of the row's first slice with no logic after it. Its
destination bits are loaded in every cycle with the dispatched target or 0,
and its slot and flit bits from the head register. Stream 0 sets
``flit_row[c]`` for the south slice of column c and ``flit_cross[c]`` for the
north slice, and stream 1 the opposite. A flit for a slice of the other row
crosses the middle channel from the stage of its column to the slice facing
it. The slot is decoded between the skid entries and the head register, so no
logic stands between an ingress pin and its first register.

The table gives the edges at which a flit for a slice in column c is loaded,
counted from the edge that accepts it, when it meets no wait.

=========== ==================================== ==============================
Edge        Register                             Place
=========== ==================================== ==============================
0           Skid entry                           West margin, beside the bit's
                                                 pin
1           Head register, slot decoded          West margin, beside the band
                                                 of the row's first slice
2           Dispatch register                    West margin, beside the band,
                                                 nearest the slice
3 + c       Chain stage                          Slice in column c of the
                                                 stream's row
4 + c       Own-row merge entry, or the exchange Slice that owns the flit
            register of the slice across
5 + c       Staging FIFO entry                   Slice that owns the flit
=========== ==================================== ==============================

These are the edges of the crossbar that stood in the top's margins before
this revision, so the order rule of the interface (section 5.2), the
reference model and the testbench's expectations stand. A flit passes the
skid entry, the head register, the dispatch register, a chain stage and a
merge entry before the staging FIFO.

3.2 Credits and merge points
----------------------------

The four credits of each slice, one for each staging entry, are shared by
both streams. The dispatcher of a stream sends its head flit to slice k when a
credit of k is free and it did not send to slice k in the previous cycle.
When one credit is left and both heads wait for slice k, the stream that did
not take the most recent credit of k goes first. When both streams took a
credit of k in the same cycle, and after a core reset, stream 0 goes first. Each dispatcher's request comes from its head and pacing
registers alone, so the credit counts decide both streams' dispatches in the
same cycle without either waiting for the other. A flit with a nonexistent
slot is dropped and counted in its first cycle in the head register.

The merge point (``u_merge``) stands in the slice and has two entries and a
one-bit pointer. The own-row entry takes the chain stage's flit, and the
other-row entry is the exchange input register, which takes ``cross_in_*``.
Stream 0 therefore fills the own-row entries of the south row and the
other-row entries of the north row, and stream 1 the opposite. The merge
point's output goes straight into the staging FIFO. The order rule is given in
the interface (section 5.2). Because each stream sends to one slice at most
every second cycle, and a waiting entry is always the one that the pointer
names, an entry waits at most one cycle and is free when its stream's next
flit arrives. Assertions check both. Both streams reach every merge point in
the same number of cycles (table of section 3.1), so flits dispatched in the
same cycle meet there.

The merge point records which entry filled each staging entry in a four-entry
FIFO. The staging FIFO frees its entries in order, and its registered credit
pulse reads the record and sets ``in_credit_row`` or ``in_credit_cross``,
each from a register. The credit return (``u_credit``) joins a slice's two
credit pins, of which at most one is 1 in a cycle, and brings the credit west
through the middle channel, in an arrival register beside each column and one
more register at each channel junction, 1 + c registers for a slice in column
c, to its return register, which raises the slice's count. The table follows
one credit for a slice in column c from the dispatch cycle d, without waits in
the staging FIFO.

=============== ==============================================================
Cycle           Register or step holding the flit or its credit
=============== ==============================================================
d               Head flit dispatched, credit taken
d+1             Dispatch register
d+2+c           Chain stage of column c
d+3+c           Merge entry, pushed into the staging FIFO
d+4+c           Head of the staging FIFO, popped by the accumulator
d+5+c           Credit register of the staging FIFO
d+6+c           Credit output register of the merge point
d+7+c to d+7+2c Arrival register, then one register at each of c junctions
d+8+2c          Return register of the credit return
d+9+2c          Count raised, the credit can be spent
=============== ==============================================================

The table gives the resulting credit loop from the dispatch cycle to the first
cycle in which the returned credit can be spent.

======= ============ ==========================================================
Column  Loop         Credits in flight at one flit per 4 cycles, of 4
======= ============ ==========================================================
0       9 cycles     2.25
1       11 cycles    2.75
2       13 cycles    3.25
======= ============ ==========================================================

The workload needs 1.5 flits a cycle over both streams, which is one flit per
4 cycles into each slice. Because a stream can hold all four credits of a
slice, and four credits cover a loop of 16 cycles at that rate, one stream
alone can feed any slice of either row at its full rate, and so can both
streams sharing it in any proportion. The credit loop therefore never starves
a slice while each stream's flits reach the slices of their order at an even
rate, and the single-stream phase of the testbench's rates run, in which each
stream feeds the three slices of its own row in turn, reads 48.0 accumulations
a cycle. The credits cannot help an order that sends runs of flits of a stream
to one slice, because the stream's head then waits for that slice, and the
pacing rule alone limits such an order (interface, section 5.4). With each
child's sweep over the 192 slots in its own random order, at fan-in 2 with
child c on stream c mod 2, the engine performs about 33 accumulations a cycle
(random-order phase of the testbench's rates run, 32.9 in the simulator and
34.3 in sign-off's bench at seed 1).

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
ars_row_stage       u_row_stage       Chain stage of the row's ingress stream,
                                      flit to the slice across
ars_merge_point     u_merge           Own-row entry and exchange register, round
                                      robin, stream record, credit outputs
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
utilization and fixed at RTL freeze (run 05), and it has not changed since.
The table gives the projection that the flow's outline step reported for the
slice with its egress chain stage (run 07).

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

The ingress chain stage, the merge entries and their clock gates bring the
slice to 15,587 registers at synthesis, and the slice's route with the chain
band takes 70.2% of the core.

The slices stand in two rows of three. The south row holds ``u_slice0`` to
``u_slice2`` from west to east, and the north row ``u_slice3`` to ``u_slice5``
mirrored about the x axis. Every channel is 9.936 um across, a whole number of
sites, and the top's logic stands in the channels. Slices route on M1 to M6
and the top on M1 to M7, whose vertical tracks cross the slices. M8 and M9
carry power only.

Buses along the top's horizontal channels overflowed its global route, the
egress in run 06 and the ingress streams with their register bands in run 10,
so both ingress streams and the egress run through the slices and the
channels carry only short straight hops between them. A slice's pins stand on
its west, east and north edges, each bus in bit order so that the registers of
every bus stage can stand beside the pins of their bits. Both row chains enter
on the west edge and leave on the east edge in one band of 64 um next to the
north edge (slice frame), which faces the middle channel in both rows. Bit i
of each input bus stands at the same height as bit i of its output bus, so
each chain crosses a channel between columns on straight wires. The band's
580 pins on each edge share M4, the two chains' bits in turn. The north row
stands half an M4 pitch off the grid so that its mirrored M4 pins meet the
top's tracks, and M6 pins could not meet them in both rows as well, because
the M4 and M6 track origins differ by a quarter of the M4 pitch. The exchange
pins stand along the north edge on M3, each ``cross_out`` bit on the track
beside the ``cross_in`` bit of the same index. The slice facing it across the
middle channel has the same x positions, so each hop is straight but for a
jog of one track. The table gives the edges of a slice in its own frame and
the top's units and wires beside them.

============== ====================== ========================================
Slice edge     Pins                   Top units and wires beside it
============== ====================== ========================================
West           ``flit_in_*`` and      Wires from the column to the west, or at
               ``chain_in_*`` in the  column 0 the dispatch register and the
               band, on M4            tie of ``chain_in`` to 0 (west margin)
East           ``flit_out_*`` and     Wires to the next column, or at column 2
               ``chain_out_*`` in the the egress units (east margin), where
               band, on M4, and       ``flit_out_*`` stays open, and the
               ``out_request`` and    request and grant wires to the arbiter
               ``out_grant`` at the
               north end
North          Exchange pins on M3,   Exchange hops to the slice across, the
               and the credit, row    credit return registers, configuration
               tie, configuration,    and test distribution (middle channel)
               BIST, scan, test,
               clock and reset pins
               on M5
South          None                   Rail stacks of the margin
============== ====================== ========================================

The mirrored north row turns its north edge to the middle channel as well, so
both rows' bands and exchange pins face each other across it. The table gives
the top's logic and wiring in each channel.

=============== ================================= ============================
Channel         Top logic                         Wiring
=============== ================================= ============================
West margin     Skid entries beside their pins    Each stream's wires
                along each row's half of the      converging on the band of
                edge, and the head and dispatch   its row's first slice
                registers beside the bands of
                ``u_slice0`` and ``u_slice3``
South and north Full rail stacks, and the control Control and scan port wires
margins         units if placement puts them      rising on M7 over the
                beside their pins                 slices
Middle channel  Credit return registers, the      572 straight exchange hops
                control units if placement puts   at each column, and the
                them above ``u_slice1``, and      credit, request, grant,
                egress units at its east end      configuration and test
                                                  wires
Between columns None                              578 straight chain wires a
                                                  row
East margin     Arbiter, row merge, egress FIFO   Egress bus, and about 290
                and output register over its      chain wires across the
                middle 200 um                     margin's middle
=============== ================================= ============================

Ingress pins stand on the west edge in bit order on M4, stream 0 from the
south end up and stream 1 from the north end down, each to 3 um short of the
middle of the edge. Each bit's two skid entries stand at the outer side of the
west margin beside its pin, with their read multiplexer, so that one wire a
bit runs from them to the head register. Only the head and dispatch registers
of each stream (about 580 registers, about 35% of the margin's area there)
stand beside the band of the row's first slice, level with the chain pins of
their bits and with the dispatch register nearest the slice, so that its
wires cross the margin straight. No ingress wire crosses between the rows.
Each stream's skid entries, head and dispatch register together (about 1,156
registers) would fill the stretch of margin beside its band to nearly 80%
before the tree, hold and port buffers and the rail via stacks, so the skid
entries stay spread along the edge (finding R23).

``chain_out`` of ``u_slice2`` and ``u_slice5`` leaves the slices beside the
middle channel's east end. The egress pins stand on M4 in bit order over the
middle 200 um of the east edge, with ``egr_valid`` and ``egr_ready`` at its
middle and the middle 12 um otherwise left to the chain wires that cross it,
and each bit's seven FIFO entries and output register stand in two rows
beside its pin. The FIFO takes ``chain_out`` directly, with its write
enable and row select as the only logic after the pins, so the margin's block
registers are those of the FIFO (7 x 284 bits) and the output register. The
egress units (about 2,380 registers and the FIFO's read multiplexer, about
970 um2) spread over the middle 200 um of the east margin and the middle
channel's east end, about 45% of that area. In the 130 um beside the two bands
alone they would come to about 75% (finding R23). Each bit's two chain wires
lie on either side of the middle, so about 290 wires cross the margin's middle
vertically, and elsewhere the margin carries no vertical bus. The top's
placement density and congestion maps of the west and east margins confirm
these densities.

The configuration slave, TAP, BIST controller, clock divider and reset
synchronizers serve pins on M7 on the south edge under ``u_slice1`` and the
slices' configuration, BIST and test pins on their north edges. Left to the
top's placement without a fence, they stand in the middle channel from x 40
to 330 um, beside the slices' configuration and BIST pins, where the slices'
answers converge from both sides, and only the ``cfg_phase`` register stands
beside its south pin. The placement's congestion map shows no overflow
there, so no region holds them. The top's scan ports
stand on M7 on the south edge, each slice scan port straight below the slice's
own scan pin, so that their wires rise over the slices to the middle channel
instead of running along the south margin. The global route keeps 10% of the
tracks of M4 to M7 in reserve, since the channels' buses are long straight
wires there, and 25% of M2 and M3, which reach the cells' pins.

8.1 Static drop of the top grid
-------------------------------

The sign-off IR check refers its percentages to 0.70 V. The top's share of the
static drop is 1.6% (11.2 mV), and it also covers the rails of the top's own
cells in the margins and channels, so the path from the bumps through M9, M8
and M7 to the slices' M6 supply pins is held to about 1.0 to 1.2% (7.0 to 8.4
mV). Every M7 strap feeds every rail of its net in every margin and channel.
The grid is listed in the integration notes (Riseland-ARS integration notes,
section 4.2), and the bumps stand on one grid of 50 um pitch with the nets
alternating (the same notes, section 4.1).

The derivation takes the kit's resistances below. The kit's RC table gives
each layer's resistance per micron at its 0.032 um default width, from which
the sheet resistance follows.

====== ============== ========================================================
Layer  Resistance     Source
====== ============== ========================================================
M6     0.380 ohm/sq   Kit's RC table, 11.86 ohm/um at 0.032 um
M7     0.401 ohm/sq   Kit's RC table, 12.53 ohm/um at 0.032 um
M8, M9 0.401 ohm/sq   None in the kit's RC table. The sign-off check takes
                      M7's value, and the kit's extraction rules give 0.338
                      and 0.356, so the figures below err high on the mesh.
V6, V7 8.2 ohm a cut  Kit's RC table
V8     6.3 ohm a cut  Kit's RC table
====== ============== ========================================================

The derivation rests on these assumptions:

* Each slice draws about 55.8 mW at the workload, which is 79.7 mA on each
  net at 0.70 V, or 4.7 uA/um2 over its 104.5 um by 162 um. The top's own
  cells draw through the rails of the margins and channels.
* The check feeds a block's current into each of its supply pin shapes at
  the shape's middle. The slice's abstract gives each of its 15 M6 supply
  straps of a net as 11 abutting pin shapes of 9.504 um, one for each
  crossing of the top's M7 strap of its net (every 9.4 um), so the current
  enters the top's grid along the whole strap, as the slice draws it. No
  pair of the top's M7 straps over a slice stands over a boundary between
  two shapes. With each strap given as one shape, all of a strap's current
  entered at its middle on the slice's centre line, and about 6 mV of the
  drop then lay within 3 um of the pin, in the M6 strap, the V6 cuts and
  the M7 strap to the next M8 strap of its net.
* The cuts of a via array conduct in parallel. M8 and M9 are taken as sheets
  of their straps' share of the area, 1.76 / 5.6 = 31% for one net, which
  gives 1.28 ohm/sq.

With the current entering along the straps, the mesh carries each slice's
current to the bumps as a sheet. The bumps of one net stand on a square grid
of 70.7 um turned by 45 degrees, so each serves 5,000 um2 and draws about
23 mA where slices lie under it. Taken as a disc of that area (radius 39.9
um) around a pad taken as a disc of its own area (radius 9.0 um), the sheet
drops 1.28 ohm/sq x 23 mA / 2 pi x (ln(39.9 / 9.0) - 0.47) = 4.8 mV from the
farthest point to the pad. The largest drops lie where no bump stands beyond
a point, along the die edges, and in the margins, whose rails also carry the
top's own cells. The west ends of ``u_slice0`` and ``u_slice3`` stand 14 um
west of the first bump column, inside the area that its bumps serve.

The margins between the die edges and the slices' west and east sides are
10 um wide, and the mesh's pitch leaves one M7 strap of each net in each of
them. The ingress and egress registers on the far side of a margin from
their net's strap then draw up to 9 um of the M1 and M2 rails, which added
6 to 7 mV to the drop there. Each of these margins therefore carries one
more strap of the far net (Riseland-ARS integration notes, section 4.2).

On the layout of run 13 the top's whole sign-off run, with each slice at its
own whole run's 55.8 mW, reads 1.42% on VDD (9.93 mV at a cell at x = 0.4 um, y
= 29.2 um, on the west edge) and 0.86% on VSS (6.04 mV at a clock buffer in
the channel between columns 1 and 2), and each slice's supply terminal at most 4.1 mV on VDD and
3.5 mV on VSS.
