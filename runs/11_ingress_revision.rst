.. ===========================================================================
.. 11_ingress_revision.rst : ingress chains through the slices, both levels
.. ===========================================================================

==============================================
Run 11: ingress chains through the slices
==============================================

Release 1.0 signed off the slice but not the top. Run 10's whole top
sign-off run (flow of commit cc882c0) left slack, electrical, ir, clocks
and the record row open, and its global route overflowed by 2,055 tracks
with ``-allow_congestion``. Its reports put every one of these misses where
the two 304-bit ingress streams ran along the south and north margins past
three or four 304-bit register bands at each column::

    slack       setup -69.0 ps at SS, u_ingress0.head_data[276] to
                u_xbar.u_stream0_column1.flit_data[276] (hop net sent
                338.9 um over u_slice1 on M7)
    electrical  40 slew pins, worst 1.097 ns at
                u_xbar.u_stream1_column2.flit_data[262]/D
    ir          2.32% on VDD in the south margin, whose rail stacks were
                thinned to leave the stream its tracks
    overflow    south margin x 120-140 um 221 units, north margin x 240-260
                um 443 units (stream 1's hop into column 2), east margin
                above the middle channel 725 units (vertical)

Runs 08 to 10 had tried the routing and grid settings from several sides,
and none gave the streams their tracks and the margins their rail stacks
at once. This run therefore changed the RTL after freeze (the Riseland-ARS
specification, sections 2 and 3): each stream runs east through a chain
stage in every slice of its own row, a flit for the other row crosses the
middle channel at its column, and the merge points move into the slices.
The outline, the top's ports and budgets and the locked limits are
unchanged. Both levels were rebuilt from the netlist.

RTL and benches
===============

The revision (commit 8b77428) keeps the register count from an ingress pin
to a staging FIFO and the credit loops of revision 1, and the RTL bench gave
the same figures and cycle counts on the unchanged runs (workload 47.99
FP32 accumulations a cycle, fan-in 1 33.17). Synthesis:

=============== ============ ============ ==============
Level           Cells        Registers    Area (um2)
=============== ============ ============ ==============
Slice, run 10   48,690       15,000       9,343.6
Slice, run 11   50,092       15,587       9,596.7
Top, run 10     21,620       about 12,000 not recorded
Top, run 11     11,194       5,524        2,183.1
=============== ============ ============ ==============

The slice keeps 18 chains (865 or 866 flops); the top's chains fall from
14 to 7 (782 flops each), so the top has 115 scan ports a direction.

The top bench gained the R22 cases (both streams to one slice of each row
in one cycle after each core reset, after both resets together, and in
mid-traffic), 18 core resets with flits in the chain stages, exchange
registers and merge entries, and checks of the slices' pins built with
``ARS_TB_SLICE_MONITOR`` only, since sign-off's design check fails a bench
that reaches inside the design (108 such references in the first slice run
below). A slice bench (``make slice-bench``) checks flits passing unchanged,
flits leaving on ``cross_out`` and both merge entries filled in one cycle
under each value of ``north_row``; a pointer reset that ignores
``north_row`` fails its ``north_row=1`` run, and seven other planted faults
fail both runs. The merge point's own assertion checks that an entry waits
at most one cycle in every RTL run.

The two slice mutants that survived run 07 (28 of 30) were studied again.
Survivor 14 (``rtl/ars_requant_lane.sv`` line 114, ``widened[18]`` stuck
at 1 in lane 3's shift) changes a bit that reaches the result only at a
shift of 18 or less, and every kept value has a shift of at least 23.
Survivor 17 (line 226, bit 0 of ``s4_sign_q ? 8'h81 : 8'h7F`` stuck at 1
in lane 2) changes nothing, since bit 0 is 1 in both constants. Both
mutants, planted in every slice, leave all twelve bench runs passing. The
second sits in the branch for ``s4_overflow_q``, an overflow of the shifted
value that no finite block reaches: saturation takes the floor-and-clamp
branches instead, and a trial of the saturation test with both signs on
every lane of every slice still passed with 8'h81 made 8'h89 in that branch
(not kept). No test was added for them. This run's slice draw drew the same
two and left them (28 of 30, 93.3%, against 85%).

Slice
=====

The chain stage's slot and flit registers load through clock gates whose
enable is the OR of the six destination pins, and the exchange entry's
through gates enabled by ``cross_in_valid``. These enables have the slice's
quarter of the period, less the gate's setup (44 to 52 ps at SS). The
table follows the worst enable path at SS on a slice route after each
change.

==================================================== ============ ==========
Change                                               Worst enable Setup WNS
==================================================== ============ ==========
One gate for 285 registers (two buffer levels below) -83.4 ps     -83.4 ps
A gate for every 18 bits                             -105.1 ps    -105.1 ps
A gate for every 9 bits                              -88.9 ps     -88.9 ps
Gates delayed to 35 ps before the registers' mean    -59.1 ps     -59.1 ps
Stage registers held beside their west pins          -7.1 ps      -11.2 ps
Buffer below each gate removed, ICGx1 kept           +3.1 ps      -28.1 ps
ICGx3 on the pin-path gates, 30 ps before the mean   +3.3 ps      -0.6 ps
Both chains on M4 (see below)                        met          -7.4 ps
ECO stage                                            met          -0.5 ps
==================================================== ============ ==========

The tree builder clocks a gate a level ahead of the registers, about 65 ps
before the mean at SS, so the last three steps (``flow/cts_repair.tcl``,
``flow/slice/stage_stack.tcl``) put the gates on pin paths late and their
registers beside them: with an ICGx1 driving its nine registers directly
the gated clock had 89 ps of slew and the registers came 52 ps late, which
broke the stage's output paths instead. The chains' pins first stood on M4
(egress) and M6 (ingress), and the top's global route stopped on 871 side
pins of the mirrored north row that lay off the top's M6 tracks: the north
row stands half an M4 pitch off the grid, and the M4 and M6 track origins
differ by a quarter of the M4 pitch, so no offset serves both. Both chains
now share M4, bit by bit in turn, in a 64 um band.

Final slice (flow of commit 6966e86, ECO stage included): 60,890 cells,
10,643.9 um2, 70.2% of the core by the floorplan check (the specification
planned 66%, about 67.8% with this revision), 0 markers, setup -0.5 ps at
SS and hold +1.0 ps at FF in the flow's report.

A whole sign-off run on the route before the ECO stage missed setup by
4.0 ps at one endpoint (``flit_in_data[279]`` to its stage register) and
failed the design check on the bench's references into the design; it was
stopped. The whole run on the final slice (commit 6966e86, -j 6, 75
minutes alongside a top run) passed every check but the record row, whose
figures had moved with the revision::

    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       16 of 21 items passed
    SIGNOFF FAIL ars_slice (not signed off): 27 passed; failed: record

The same run with ``--record`` (commit 3a9c20a, -j 8, 68 minutes) wrote the
slice's 19 figures (power 55.8 mW, cell area 10,658.1 um2, static drop
0.49%) and ended ``SIGNOFF PASS ars_slice: 28 passed``.

Top
===

With the streams in the slices, the margins' hooks were taken out: the
thinned rail stacks (every margin keeps its full stacks), the control
region, the repair-buffer detours, the ECO's skew buffers on the ingress
registers, its pin buffers and clock-gate bypass, and its dropping of rail
stacks beside its last markers. The global route runs without
``-allow_congestion``, and the repair after it is back. Each stream's head
and dispatch registers stand in the west margin level with the slice band,
and the skid entries at the outer side of the margin beside their pins. The
control units, left without a fence, stood in the middle channel from x 40
to 330 um.

================================================= ============= ============
Step                                              Overflow      Kept
================================================= ============= ============
First placement, skid multiplexer beside the head 550 tracks    no
Skid multiplexer beside the skid entries          4 tracks      yes
Egress pins over 200 um, middle 12 um left free   1 track       yes
================================================= ============= ============

The 550 tracks were vertical in the west margin at y 100 to 120 um, where
the head registers had pulled the skid's read multiplexer beside them, so
that two wires a bit ran up the margin. After the clock tree the global
route leaves 1 to 2 tracks over on as many gcell edges, with none short of
tracks, in the east margin at the middle, where about 290 wires of both
rows' chains cross to their FIFO columns; the detailed router ends with 0
markers in its first call (run 10: 831, 215, 119, 15, 0 in five calls).

On estimated clock wires the repairs put 7,588 hold buffers on the ingress
inputs and the chain hops, 15.3% of the top's cell area: the port
registers' clocks read up to 35 ps later against the budgets' reference
register than they do once extracted. Hold is now repaired on the extracted
route only, in the ECO stage. With its margins of 5 and 10 ps the hold
buffers came to 7.55% without port buffers; with every port buffered they
come to 6.35%.

The first whole top run on this floorplan (layout of commit 6966e86)
passed ir and clocks and left three misses, each mended in commit 61bcdcf:
shift missed the scan-port budget at 101 of 450 ports (-49.4 ps at
``scan_out[75]``) on slice scan wires that the repair had strung along the
channels between columns again, so ``flow/top/scan_ports.tcl`` is hooked
again (one BUFx12f a wire); 38 ports met logic with no buffer between, so
the ports are buffered again; and hold missed by 5.8 ps at FF at chain 6's
output latch, which the ECO read as met under a multicycle of its own,
now removed. The second run (commit 6934000) passed every check that it
reached but hold at FF, 0.2 ps short at one slice configuration answer
(``u_slice1/cfg_rdata[19]``), which the ECO read at +6.0 ps with a 6 ps
margin; its margin went back to 10 ps (commit cc380eb).

Final top (flow of commit cc380eb, built at 6 threads): 22,126 cells,
3,561.9 um2, 0 markers, setup met at SS (-0.0 ps), hold +21.5 ps at SS and
+7.6 ps at FF in the flow's report. The slices' clock pins lead the top's
registers by 273 to 297 ps at SS against the slice's 297.2 ps insertion
delay, and by 122 to 142 ps at FF against its 164.2 ps (measured on the
layout of commit 6966e86); the top's registers take core_clk at 470.3 ps
and cfg_clk at 478.6 ps on average at SS (run 10: 602.0 and 681.8 ps).

Each top run above read the slices' power from the slice's own whole run,
which it takes only from a run that passed; until the slice's recorded run
passed, the slices drew nothing there, and ir passed on the top's own cells
alone. With the slices' recorded 55.8 mW each (``signoff run --only ir``,
layout of commit cc380eb)::

    OPEN  ir  drop/VDD: 1.909 % (at most 1.6), 13.4 mV at u_slice1
              drop/VSS: 1.7267 % (at most 1.6), 12.1 mV at u_slice5

The slices' pins read 10.5 to 13.4 mV on VDD and 9.0 to 12.1 mV on VSS,
close to the specification's derivation (section 8.1, about 14 mV at the
worst pin for this grid), and the channel rails, with every margin's stacks
back, 7.5 and 7.6 mV (1.07% and 1.09%). No change of the top's straps alone
reaches 11.2 mV; the change that does is in the slice's grid and needs a
new slice layout, which this run did not make.

The whole top run on the final layout, with the slice's recorded run in
place (``signoff run signoff/ars_top.toml``, commit 52307ae, -j 8, 42
minutes), ended::

    OPEN  ir           0 of 2 items passed
    PASS  slack        84 of 84 items passed
    PASS  electrical   25 of 25 items passed
    PASS  clocks       44 of 44 items passed
    PASS  levels       1 of 1 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN ars_top (not signed off): 28 passed; open: ir, record
    figures  power 346.4 mW, placed cells 22,729, all levels 309,318,
             register clock arrival 447.4 ps (core_clk) and 451.5 ps
             (cfg_clk) at SS

Flat timing (``make check-timing``) first counted the port budgets from a
slice register 68 ps later than the top's and read -15.9 ps of hold at
``cfg_phase``; counted from the top's own registers, as sign-off does, it
reads setup met in every mode and hold -0.47 ps at FF at one configuration
input (``s_axi_araddr[10]``).

Not run or not checked
======================

No whole ``make signoff`` ran from a clean checkout in this run, and no
release run was made. The slice's final DEF and netlist came out the same
when its flow and ECO stage ran at 6 threads and at 8; the top's final
layout was built at 6 threads only, and not again at 8.
