.. ===========================================================================
.. design_review.rst : findings against the plan and their cover
.. ===========================================================================

=====================
Design review table
=====================

The plan was read against the requirements, with concrete cases worked
through it. Every finding below was shown with a failing case and changed the
plan. The last column names the testbench run (``+test=NAME``), assertion,
script or flow run that covers it. Findings R1 to R17 came from the first
reading, S1 to S5 from a second reading of the plan against the requirements,
and L1 to L3 from the implementation runs. After the top's global route
overflowed in run 06, the egress was revised so that its merge chain runs
through the slices, and R18 to R21 came from reading that revision against
the specification. After run 10 the ingress streams were moved into the
slices as well, and R22 to R24 came from reading that revision against the
requirements and the specification. After release 1.1 the four credits of each
slice were shared by both streams and the clock divider was kept running
through a configuration reset in scan capture, and R25 to R29 came from
reading that change against the requirements and the specification, with a
cycle model of the dispatchers and credits that matched the RTL on the seven
slot orders run in both.

1 Findings
==========

The findings are listed with their severity and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Two completion buffers, each held about 14 cycles, let a slice finish
       only one block in 7 cycles when last contributions come every 4, so
       the engine falls to about 35 accumulations a cycle.
     - High
     - The completion path has a cycle table in the specification and enough
       buffers for one completion every 4 cycles.
     - ``workload`` (back-to-back last contributions, figure at least 47.5)
   * - R2
     - A registered ``egr_ready`` sees a one-cycle stall a cycle late, so a
       block is lost or sent twice.
     - High
     - ``egr_ready`` is the load enable of the egress output register.
     - ``egress_stall``; egress output budget timed at sign-off
   * - R3
     - Slot s in slice s/32 puts consecutive slots on one slice, 8
       accumulations a cycle instead of 48.
     - High
     - Slot s lives in slice s mod 6 at local slot s div 6, and the egress
       rebuilds the global slot.
     - ``workload`` over consecutive slots; global slot of every block checked
   * - R4
     - At four lanes, word 4s+b lets beat 4 of slot s alias beat 0 of slot
       s+1, and slot 31 runs past word 127.
     - Medium
     - The word map is written for both legal lane counts.
     - Specification section 4; bench at eight lanes; rerun if LANES changes
   * - R5
     - The first add stage after the macro read in cycle 1, with write-back
       moved to cycle 4, breaks the forwarding distances.
     - Medium
     - Cycle 1 holds only the read, the forwarding multiplexer and the operand
       registers; write-back stays in cycle 5.
     - ``forwarding`` (4, 5, 6 and 7 cycles apart); loop-length assertion
   * - R6
     - With the cfg_clk gate opened by a reset synchronized on cfg_clk,
       cfg_clk may never start, and a core reset alone stops it.
     - High
     - ``cfg_rst_n`` is synchronized on core_clk, resets the toggle and holds
       the gate open; ``rst_n`` never reaches the divider.
     - ``reset_all``, ``reset_core``, ``reset_cfg``; four-state reset check
   * - R7
     - The first cfg_clk period after the configuration reset could be
       0.9009 ns, where every cfg_clk path is timed at 1.8018 ns.
     - High
     - The release gives a full first period.
     - ``reset_cfg`` checks every period after the reset; RTL assertion
   * - R8
     - Fail bits and done synchronized bit by bit can read a fail at the last
       address as a pass at the first done.
     - High
     - Fail bits are sticky and stable before done rises, only done is
       synchronized, and the TAP takes the fail bits only with done.
     - ``bist`` with a stuck bit at address 127, read at the first done;
       routed-netlist BIST simulation
   * - R9
     - A core reset during a forwarded slice access hangs the AXI4-Lite slave,
       and a short configuration reset lets a stale response end a new access.
     - High
     - An access lost to a core reset ends with SLVERR, no access is taken
       during a core reset, and the configuration reset's minimum length
       covers the round trip.
     - ``reset_core`` and ``reset_cfg`` (reset in every cycle of an access)
   * - R10
     - A max-abs below about 1.5e-36 gives a subnormal BF16 scale and a
       reciprocal beyond FP32, and an input scale above about 2^120
       overflows on dequantize.
     - High
     - The reciprocal is a table significand with a wide exponent, and the
       specification defines subnormal scales and dequantize overflow.
     - ``numerics`` (max-abs 1e-37, 2^-133 and near FLT_MAX; input scales
       2^-133 and 2^121); reference model tests, which also cover max-abs
       2^-149 (it cannot arise at the ports, because every sum is a multiple
       of 2^-133)
   * - R11
     - At fan-in 1 the single egress stream caps the engine at 32
       accumulations a cycle.
     - Medium
     - 48 a cycle is specified for fan-in 2 and more, and the fan-in 1 rate is
       stated.
     - ``rates`` prints the fan-in 1 rate
   * - R12
     - An 85 by 115 um slice holds its cells and macros only at 87%
       utilization.
     - High
     - The slice outline is computed from the projected area at 66%.
     - Floorplan script; placed utilization at each level
   * - R13
     - Without a latency target at the slice clock pins, boundary registers
       need about 8,000 hold buffers.
     - High
     - The top's tree delivers each slice clock pin early by the slice's
       insertion delay, at each corner.
     - Flat timing across both levels; hold-buffer area figure
   * - R14
     - About 6,900 top registers cannot sit in 7 chains of 900.
     - Medium
     - The top's chain count is set from synthesis.
     - Chain report at each level
   * - R15
     - A 50 um band for the top's logic breaks the 10 um channel limit and
       grows the die by about 16%.
     - High
     - No top region: the top's logic stands in 10 um channels, with buses
       spread over the south, middle and north channels.
     - Top floorplan script; floorplan check in CI; congestion map
   * - R16
     - The top's IR check includes its own channel cells, so spending 1.6% from
       the bumps to the slice pins fails.
     - Medium
     - The top grid holds the channel rails within 1.6%.
     - Top sign-off IR check
   * - R17
     - Holding the gate open during the configuration reset gives 0.9 ns
       cfg_clk cycles, which no mode times.
     - Low
     - No change: no transfer is in progress while the AXI4-Lite reset is
       asserted, and every control register takes its reset value at the
       first edge.
     - ``reset_cfg`` (reset in every cycle of an AXI write)
   * - S1
     - An 8-bit reciprocal significand is up to 0.39% high (scale fraction
       127), which biases stochastic rounding by up to half an output step in
       the same direction for every such block.
     - High
     - The reciprocal table holds 17-bit significands, so the bias is below
       0.001 of a step.
     - Reference model test of the mean of q times scale against the exact
       sum; ``numerics`` cases with scale fraction 127
   * - S2
     - At fan-in 2 with one child's sweep after the other's, every flit of the
       second sweep finishes a block, 1.5 blocks a cycle meet one egress block
       a cycle, and the engine falls to about 43 accumulations a cycle.
     - High
     - Counting stalls showed about 16 blocks a slice in flight at the end of
       a second sweep, not 11, because the first block of the burst needs 34
       cycles to reach the egress pin. Each slice holds ten blocks in its
       output buffer, one more in its boundary register, and the top two
       more, and a returned credit is used in the cycle it arrives. The bench
       rate rose from 46.64 to 47.88 (run 03).
     - ``workload`` with sequential sweeps (bench figure)
   * - S3
     - In scan capture the configuration reset synchronizer could hold the
       cfg_clk gate open, so cfg_clk pulses on two consecutive core_clk edges
       and a path timed at 1.8018 ns is captured at 0.9009 ns.
     - High
     - ``test_mode`` masks the reset's hold-open term, and ``scan_en`` alone
       opens the gate in shift.
     - RTL assertion on consecutive cfg_clk edges; ``reset_cfg`` with
       ``test_mode`` at 1
   * - S4
     - A release synchronizer on ``trst_n`` keeps the TAP in reset for two tck
       edges, so a standard sequence after reset misses Shift-IR.
     - Medium
     - The TAP flops are reset directly by ``trst_n``, and ``tms`` is 1 at its
       release.
     - ``reset_all`` and ``tap`` (TMS 0,1,1,0,0 straight after release)
   * - S5
     - A core reset just before Capture-DR of MBIST_STATUS clears the fail bits
       while the synchronized done is still 1, so a failing macro reads as
       good.
     - High
     - The fail bits are cleared only by the next BIST start, never by the
       core reset.
     - ``bist_fault`` with a core reset before the status read
   * - L1
     - The scan swap replaces every flop by a new instance, so SDC exceptions
       that name flops (the BIST fail bits toward tck, the start
       synchronizer) are dropped, and the layout repairs paths that sign-off
       excepts.
     - Medium
     - The synthesis constraints are read again after the swap.
     - Run 05 (top placement)
   * - L2
     - Assertions of the reworked top units fired from a random start before
       the first reset, which stopped every gate-level run from the all-ones
       start.
     - Medium
     - The checks start at the first reset, as in the other units.
     - Sign-off gatesim (run 04)
   * - L3
     - The first burst sizing counted 64 blocks left at the end of a second
       sweep but not the 34 cycles before the first block reaches the egress
       pin, so the output buffer was one entry short of 47.5 accumulations a
       cycle.
     - High
     - Ten output-buffer entries, the boundary register used as a place, and
       a returned credit used in the cycle it arrives.
     - ``workload`` bench figure 47.88 (run 03)
   * - R18
     - At fan-in 2 with one child's sweep after the other's, completions come
       at 1.5 blocks a cycle against one egress block a cycle. Without the
       top's per-slice buffers, boundary and chain registers, a slice with the
       ten-entry output buffer holds about 15 blocks against about 16.8
       needed, because a block now stays 37 cycles in the engine from its last
       contribution to the egress pins. The sweep pair takes about 270 cycles,
       and the engine falls to about 45.5 accumulations a cycle.
     - High
     - The output buffer holds fourteen blocks, from the table of places
       re-derived in the specification (section 5). The slice's utilization
       rises to about 66%, and the slice needs 17 or 18 scan chains (18 are
       used).
     - ``workload`` with the fan-in 2 sweep pair (bench figure at least 47.5);
       table of places in the specification, section 5
   * - R19
     - With the egress pins in bit order along the top's east edge and the
       north row mirrored, about 340 wires cross the east margin vertically
       near y = 211 um, where at most 289 had been counted.
     - Low
     - The figure is corrected. The margin's vertical tracks and M7 over the
       east column carry the 340 wires.
     - Top global-route congestion map of the east margin (run 07)
   * - R20
     - With arrival registers for both rows, the east margin would hold about
       3,500 registers.
     - Low
     - The FIFO takes ``chain_out`` directly, with its write enable and row
       select as the only logic after the pins, so the margin holds the FIFO
       (7 x 284 bits) and the output register.
     - Top placement density map of the east margin (run 07)
   * - R21
     - The south margin's overflow at x 100 to 124 um in the top's global
       route of run 06 was ingress stream 0 running through the configuration
       slave, TAP, BIST controller and clock divider.
     - Medium
     - These units, with the reset synchronizers, leave the stream's path for
       the middle of the middle channel, above ``u_slice1``, which no longer
       carries egress, and their pins stand on M7 under ``u_slice1``, so that
       their wires rise over the slice instead of running along the margin.
     - Top global route with no overflow in the south margin (run 07)
   * - R22
     - The six slices share one netlist, and their merge entries are now the
       own row's and the other row's, so a single reset value of the pointer
       names stream 1 in one of the rows. After a core reset at fan-in 1,
       stream 0's flit for slot 3 and stream 1's for slot 9, both owned by
       ``u_slice3``, leave their heads in one cycle and meet at its merge
       point. The interface sends slot 3's block first, but a pointer reset to
       the own-row entry sends slot 9's. Slots 0 and 6 in ``u_slice0`` fail
       the other reset value in the same way.
     - Medium
     - The slice takes the tie ``north_row`` (0 in the south row, 1 in the
       north row), and the pointer resets to the entry that carries stream 0
       (specification, section 2.3).
     - ``config``, ``reset_core`` and ``reset_all``, in which both streams
       send to one slice of each row in the same cycle straight after each
       core reset, for both pointer orders, and in mid-traffic, with the
       block order checked against the model
   * - R23
     - Each stream's skid entries, head and dispatch register (about 1,156
       registers, 470 um2) gathered into the west margin beside its band fill
       that stretch to nearly 80% before the tree, hold and port buffers and
       the rail via stacks. The egress units beside the two bands alone come
       to about 75% of the east margin there.
     - Medium
     - The skid entries stay spread along their row's half of the west edge,
       and only the head and dispatch register stand beside the band. The
       egress units spread over the middle 200 um of the east margin and the
       middle channel's east end, about 45% (specification, section 8).
     - Top placement density map and global-route congestion map of the west
       and east margins
   * - R24
     - The drop at the slices' pins in run 10 was first put at 2.06% of
       0.63 V, but the sign-off IR check refers its percentages to 0.70 V.
       13.0 mV is 1.86%, and with 7.0 to 8.4 mV left for the path from the
       bumps to M6 it must fall by a third to a half.
     - Low
     - The figures are restated on the check's 0.70 V, and the top grid's path
       to the slices' M6 pins is derived against the whole 11.2 mV share
       (specification, section 8.1).
     - Top sign-off IR check, with the drop at the slices' pins reported in
       the run record
   * - R25
     - The throughput section claimed 48 accumulations a cycle for any slot
       order in which the slices receive equal shares. Stream 0 repeating
       slices 3, 1, 0, 4, 2, 5, 0, 2, 5, 1, 3, 4 and stream 1 repeating 0, 4,
       1, 3, 5, 2, 5, 3, 2, 0, 4, 1 give every slice one flit in every six
       of each stream, and the RTL transfers 1.41 flits a cycle (45.2
       accumulations), because both column 2 slices spend their four credits
       within 5 cycles and both heads then wait on them for 3 cycles.
     - High
     - The rate is claimed only where each stream repeats a fixed order of
       the slices that it feeds, and the shortfall of other orders is stated
       with the random sweep's figure (interface, section 5.4). In the model
       every fixed order of the six slices on stream 1 against index order
       on stream 0 (720), the same fixed order on both (720) and each stream
       to its own row held 1.5 flits a cycle.
     - ``workload``, and ``rates`` with its single-stream figure (at least
       47.5) and its random-order figure (printed)
   * - R26
     - The specification pointed to the throughput section for orders that
       send runs of flits to one slice, which gave no limit. Both streams
       sending slices 0, 0, 1, 1 to 5, 5 transfer 1.33 flits a cycle (42.7
       accumulations), since a stream sends to one slice at most every
       second cycle.
     - Medium
     - The throughput section gives the pacing limit, n / (n + r) flits a
       cycle for r repeats in n flits.
     - ``paced_dispatch`` assertion of the ingress unit
   * - R27
     - The boundary protocol still gave two of the four credits of a slice
       to each stream, by which stream 0 alone could feed ``u_slice2`` at
       only one flit per 6.5 cycles.
     - Medium
     - The sentence states the shared credits (specification, section 2.2).
     - ``rates``, 48.0 accumulations a cycle with each stream on its own
       row
   * - R28
     - The tie rule named the stream that did not take the last credit,
       which two readings fit when both streams took a credit in one cycle,
       or when the credit that emptied the count was not the most recent
       one. At fan-in 3 the winner changes the order of the contributions and
       so the bits of the sum, and a model could not be written from the
       text.
     - Medium
     - The stream that did not take the most recent credit goes first, and
       stream 0 after a cycle in which both took one or after a core reset
       (interface, section 5.2).
     - ``taken_when_open`` and ``taken_within_count`` assertions of the
       credit return check the counts. No testbench run checks which stream
       wins a tie.
   * - R29
     - The reset section said that a configuration reset in capture clears
       the same registers as in functional mode, but the divider's toggle
       is not cleared in capture, and cfg_clk keeps the phase that it had
       before the reset.
     - Low
     - The sentence says that the divider is not cleared and keeps its
       phase (interface, section 7.2).
     - ``reset_cfg``, whose last rounds reset the slave in capture, and the
       testbench's check that cfg_clk never stops in capture
