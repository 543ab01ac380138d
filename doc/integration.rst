.. ===========================================================================
.. integration.rst : placing Riseland-ARS in the switch
.. ===========================================================================

================================
Riseland-ARS integration notes
================================

Riseland-ARS (``ars_top``) is a hardened ASAP7 block that reduces gradient
blocks for one packet pipeline of the switch. Six slices (``ars_slice``) stand
in two rows of three, and the logic of the top fills the 10 um channels
between and around them. core_clk runs at 1.11 GHz at the SS corner (0.63 V,
100 C). Behaviour at the ports is defined in the Riseland-ARS interface and
the internal structure in the Riseland-ARS specification. The figures below
are those needed to place, connect, supply and test the block.

The figures are from run 13: both levels built at 8 threads with the shared
ingress credits and the top's margin straps (layout of commit 2e1b410),
routed after their ECO stages with 0 router markers, and the whole sign-off
runs on those layouts. Sections that name an earlier run describe that run's
layout and were not traced again. After the ECO stage the top has 22,792
placed cells by the sign-off count, and hold buffers take 6.59% of its cell
area (project check, limit 7%).

Both levels are signed off. The top's whole run ended SIGNOFF PASS with 29
checks; the checks that earlier runs had left open read as below.

=========== ======= ==========================================================
Check       Result  Figures
=========== ======= ==========================================================
slack       pass    84 of 84 items, setup and hold met in every mode and
                    corner (setup 0.0 ps at SS, hold +4.3 ps at FF)
electrical  pass    25 of 25 items, the port buffers included
ir          pass    1.42% on VDD and 0.86% on VSS against 1.6%, on the 50 um
                    bump array, with each slice at 55.8 mW (section 4.3)
clocks      pass    44 of 44 items, port-register skew 30.7 ps on core_clk
                    and 10.2 ps on cfg_clk at SS, clock slew 31.9 ps at TT
=========== ======= ==========================================================

The slice meets setup and hold in its whole sign-off run (slack, 72 of 72
items), and its route fills 70.2% of its core (floorplan check).

1 Outline and pins
==================

1.1 Outline
-----------

The outline has been fixed since RTL freeze. It is made of three columns of
slices with four channels across and two rows with three channels up, and the
north row is mirrored about the x axis. The middle channel is 24 nm narrower
than the margins, because the mirrored row needs its origin half an M4 pitch
off the grid so that its side pins fall on the M4 tracks of the top. The sizes
are given below.

=============================== ==============================================
Item                            Value
=============================== ==============================================
Die                             353.376 x 353.928 um (125,069.7 um2)
Core rows                       y 0.270 to 353.658 um, full width
Slice outline                   104.544 x 162.000 um
West, east and inner channels   9.936 um wide
South and north margins         9.984 um high
Middle channel                  9.960 um high
=============================== ==============================================

The slices stand at the origins listed below, in die coordinates from the
south-west corner. Each is placed FIRM under a placement blockage, and signals
of the top cross a slice only on M7.

========== ======= ======== ============ ============ ===========
Instance   Row     Column   x (um)       y (um)       Orientation
========== ======= ======== ============ ============ ===========
u_slice0   south   0        9.936        9.984        R0
u_slice1   south   1        124.416      9.984        R0
u_slice2   south   2        238.896      9.984        R0
u_slice3   north   0        9.936        181.944      MX
u_slice4   north   1        124.416      181.944      MX
u_slice5   north   2        238.896      181.944      MX
========== ======= ======== ============ ============ ===========

1.2 Layers
----------

The slices route on M1 to M6 and the top on M2 to M7. M8 and M9 carry only the
supply grid (section 4). Ingress inputs enter their skid registers beside the
pins, the egress outputs come from the output register beside the pins, and
the south pins rise on M7 straight over ``u_slice1`` or over the slice whose
chains they serve. The flow places a buffer at every connected port, which the
later repairs may resize, replace or extend. In run 11 each ingress bit
reaches its skid registers through a chain of buffers, most of them hold
buffers, and each egress bit leaves through an output buffer within 2.2 um of
its pin. The core_clk port drives one buffer of its own (section 2.1). The
top's 7 scan outputs each leave through a buffer beside the port, after their
lockup latches (section 6.1). Each of the 108 slice scan outputs passes one
BUFx12f beside its slice pin in the middle channel and then a straight M7 wire
of 172 to 181 um to its port. Each of the 108 slice scan inputs gets one
BUFx12f beside its port at placement, which later repair may resize or extend.
In run 11 every one of them ends with a smaller buffer within 2.3 um of the
port and three to seven more buffers, most of them in the channel beside its
slice, on the way to the middle channel.

1.3 Pins
--------

The pins are grouped by interface as listed below. West and east pins are
0.084 x 0.024 um shapes on M4 at the die edge, and south pins are
0.032 x 0.064 um shapes on M7, except ``scan_in[6:0]`` and bits 0 and 1 of
``s_axi_araddr`` and ``s_axi_awaddr``, which are 0.032 x 0.070 um. Spans are
the centres of the first and last pin of each group. On the south edge the
M7 supply straps take their own track and one track on either side, and the
pins of a group skip those tracks.

=================== ========================== ===== ===== ==================== ================================
Interface           Ports                      Edge  Layer Span (um)            Order along the edge
=================== ========================== ===== ===== ==================== ================================
Ingress stream 0    ``ing0_valid``,            West  M4    y 1.260 to 173.724   From the south end up: valid,
                    ``ing0_ready``,                                             ready, flit bits 0 to 303
                    ``ing0_flit[303:0]``
Ingress stream 1    ``ing1_valid``,            West  M4    y 180.204 to 352.668 From the north end down: valid,
                    ``ing1_ready``,                                             ready, flit bits 0 to 303
                    ``ing1_flit[303:0]``
Egress              ``egr_block[287:0]``,      East  M4    y 77.292 to 276.636  From the south end up: bits 0 to
                    ``egr_valid``,                                              143, valid (y 175.980), ready
                    ``egr_ready``                                               (y 177.948), bits 144 to 287
Divider phase       ``cfg_phase``              South M7    x 164.112            West end of the south group
Clock and resets    ``cfg_rst_n``,             South M7    x 164.432 to 165.008 cfg_rst_n, core_clk, rst_n
                    ``core_clk``, ``rst_n``
Configuration       ``s_axi_*`` (114 pins)     South M7    x 166.032 to 216.272 By name from araddr to wvalid,
                                                                                each bus from bit 0
Test control        ``scan_en``,               South M7    x 216.592 and        scan_en after the configuration
                    ``test_mode``                          225.168              port, test_mode after tdo_en
Scan, top chains    ``scan_in[6:0]``,          South M7    x 217.552 to 221.520 scan_in 0 to 6, then scan_out
                    ``scan_out[6:0]``                                           0 to 6
TAP                 ``tck``, ``tdi``, ``tdo``, South M7    x 222.544 to 225.808 tck, tdi, tdo, tdo_en,
                    ``tdo_en``, ``tms``,                                        (test_mode), tms, trst_n
                    ``trst_n``
Scan, slice chains  ``scan_in[114:7]``,        South M7    x 11.408 to 39.824,  Below the scan pins of the two
                    ``scan_out[114:7]``                    125.904 to 154.384,  slices of each column, scan_in
                                                           240.208 to 268.496   ports west of the scan_out
                                                                                ports
=================== ========================== ===== ===== ==================== ================================

The egress bits stand in bit order over the middle 200 um of the east edge.
The middle 12 um (bits 143 and 144 at y 170.652 and 183.276 um) is left to
the wires of the slices' chains that cross the east margin there, and holds
only ``egr_valid`` and ``egr_ready``. The group from ``cfg_phase`` to
``trst_n`` stands in x 163.960 to 225.960 um, under the east end of
``u_slice1``, in dictionary order of the port names. core_clk stands at
x 164.752 um, within 12 um of the middle of the edge. The scan ports of a
column serve its south slice (``u_slice0`` to ``u_slice2``) and its north
slice (``u_slice3`` to ``u_slice5``) on alternate tracks, each slice in
ascending chain order from west to east.

The slices' pins are listed below in the slice's own frame. The north row is
mirrored about the x axis, so the north edge of every slice faces the middle
channel. Both row chains stand in one band of 64 um next to the north edge,
bit by bit in turn, and bit i of each input bus stands level with bit i of
its output bus, so that the top joins neighbouring slices of a row by
straight wires. Each ``cross_out`` bit stands on the track beside the
``cross_in`` bit of the same index, and the slice across the middle channel
has the same x positions.

============== ===== ===== ==================== ==========================================
Group          Edge  Layer Span (um)            Pins and use
============== ===== ===== ==================== ==========================================
Chain inputs   West  M4    y 94.092 to 157.932  ``flit_in_*`` and ``chain_in_*``, from the
                                                column to the west, or at column 0 from the
                                                dispatch register and the tie of
                                                ``chain_in`` to 0
Chain outputs  East  M4    y 94.092 to 157.932  ``flit_out_*`` and ``chain_out_*``, to the
                                                next column, or at column 2 ``chain_out``
                                                to the egress and ``flit_out`` open
Egress grant   East  M4    y 158.028 and        ``out_request`` and ``out_grant``, to the
                           160.044              egress arbiter
Exchange       North M3    x 1.161 to 103.329   ``cross_out_*`` and ``cross_in_*``, to and
                                                from the slice across the middle channel
Control        North M5    x 1.596 to 103.212   From the west: scan, test, reset and
                                                clock, ``north_row``, ``in_credit_cross``
                                                and ``in_credit_row``, BIST and ``cfg_*``
============== ===== ===== ==================== ==========================================

1.4 Views
---------

The flow writes the views below under ``build/``. ``make views`` collects
the hand-off views of both levels into ``build/views/`` with a generated
manifest (``MANIFEST.rst``): the top's GDS with the slices merged, the LEF of
the slice and of the top, Liberty of both levels at SS, TT and FF, the
routed netlists with and without power pins, SPEF and the SDC of each mode.
The Liberty of both levels rests on the macro's typical-only view.

=============================== =================================================
View                            File
=============================== =================================================
Layout of the block             ``build/top/final/ars_top.gds``
Placed and routed design        ``build/top/final/ars_top.def``
Netlist                         ``build/top/final/ars_top.v``
Constraints, one file a mode    ``constraints/ars_top_func.sdc``,
                                ``constraints/ars_top_shift.sdc``,
                                ``constraints/ars_top_capture.sdc``,
                                ``constraints/ars_top_bist.sdc``
Slice abstract                  ``build/slice/views/ars_slice.lef``
Slice timing models             ``build/slice/views/ars_slice_slow.lib``,
                                ``ars_slice_typ.lib``, ``ars_slice_fast.lib``
Slice layout                    ``build/slice/final/ars_slice.gds``
Hand-off views and manifest     ``build/views/``
Supply feed points              ``signoff/ars_top.sources.toml``
Scan-chain definitions          ``doc/scan/ars_top_chains.json``,
                                ``doc/scan/ars_slice_chains.json``
=============================== =================================================

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clock ports and one internal clock, as listed below. tck is
asynchronous to core_clk and cfg_clk. The arrivals are the means over the
top's own registers at SS in the whole sign-off run of run 13.

========= ============================ =============== ============== ==============
Clock     Source                       Period, func,   Period, shift  Mean arrival
                                       capture, bist                  at registers,
                                                                      SS
========= ============================ =============== ============== ==============
core_clk  Port                         0.9009 ns       5 ns           404.8 ps
cfg_clk   Output of the gate           1.8018 ns,      5 ns, follows  430.6 ps
          ``u_clk_div/u_gate``, edges  high 0.45045 ns core_clk
          1, 2 and 5 of core_clk
tck       Port                         20 ns           20 ns          185.2 ps
========= ============================ =============== ============== ==============

cfg_clk is core_clk through a clock gate whose enable toggles on every core_clk
edge. It rises with core_clk edge 1, falls with edge 2 and rises again with
edge 5. It is therefore high for a quarter of its period. In shift the gate is
held open by ``scan_en`` and cfg_clk follows every core_clk edge. ``cfg_phase``
is a core_clk register output that is 1 in exactly the core_clk cycles that
begin with a cfg_clk edge. A master of the configuration port runs its
AXI4-Lite logic on core_clk and uses ``cfg_phase`` to tell which core_clk edges
are cfg_clk edges (Riseland-ARS interface, section 1.4).

One BUFx16f beside the core_clk port drives the roots of the top's tree and
of the slices' clock pins. The slices' pins are fed ahead of the top's
registers by up to the slice's insertion delay. Measured on the final top of
run 13 with its SPEF, one corner's parasitics a session, against the mean
late arrival at the top's 5,374 core_clk registers (429.1 ps at SS, 244.1
ps at FF), the lead is 253.3 to 283.3 ps at SS against the slice's 297.2 ps,
and 140.4 to 147.9 ps at FF against its 164.2 ps. The slices' registers are
therefore clocked 14 to 44 ps after the top's at SS and 16 to 24 ps after
them at FF, and the slices of column 1 are the latest. Sign-off's slack
checks hold the paths across the slices' edges at every corner with it.

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. Cells and
nets are derated by 5% early and late.

2.2 Resets
----------

The three resets are active low and asynchronous at the ports. Their minimum
lengths and what each clears are listed below (Riseland-ARS interface,
section 7.2).

=========== ================================= ==========================================
Reset       Minimum length                    Clears
=========== ================================= ==========================================
rst_n       8 core_clk cycles                 All core_clk logic: ingress, credit
                                              return, slices (chain stages, merge
                                              points, slot counts, FANIN, SEED, error
                                              counters, buffers), egress, BIST engines
                                              and BIST done
cfg_rst_n   16 core_clk cycles (8 of cfg_clk) AXI4-Lite slave, cfg_clk logic, clock
                                              divider
trst_n      1 tck cycle, with tms at 1 at     TAP controller, instruction and data
            its release                       registers
=========== ================================= ==========================================

Each reset may be asserted and released at any time, and no order of release
is required. rst_n and cfg_rst_n enter two-stage synchronizers on core_clk.
``ing0_ready`` and ``ing1_ready`` are 0 from the third core_clk edge after
``rst_n`` falls until the third edge after it rises, and the synchronizer can
add one cycle to each. The slices leave the core reset two cycles after the
logic of the top, which the depth of the ingress path covers (Riseland-ARS
specification, section 2.3). The configuration slave takes no new access while
the core reset is active and drops an access in progress at a configuration
reset. A master therefore starts its first access once both are released.
trst_n acts at once on the TAP, which stays in Test-Logic-Reset until tms
falls.

A core reset loses the flits, partial sums and finished blocks in the engine,
and none of the lost blocks appears on egress after it. The macros are not
cleared. The BIST fail bits are kept until the next BIST run starts. During a
configuration reset the divider gate is held open and cfg_clk runs at the
core_clk rate, except in capture, where cfg_clk goes on dividing core_clk by
two through the reset. The release is arranged so that the first
cfg_clk period after it, and every later one, is 1.8018 ns. The engine is not
affected by a configuration reset.

3 Port budgets
==============

The share of each period taken outside the block is listed below by mode. A
budget counts from the mean arrival of its clock at the registers of the
block (section 2.1), and the minimum outside delay is 0 on every port. The
budgets assume that every input is driven by a BUFx4_ASAP7_75t_R and every
output is loaded with 10 fF.

============================== ========= ======================= =================
Ports                          Clock     func, capture, bist     shift
============================== ========= ======================= =================
``ing0_*``, ``ing1_*``         core_clk  0.45 ns (50%)           2.0 ns (40%)
``egr_ready``, ``egr_valid``,  core_clk  0.36 ns (40%)           2.0 ns (40%)
``egr_block``
``s_axi_*``                    cfg_clk   0.9009 ns (50%)         2.0 ns (40%)
``cfg_phase``                  core_clk  0.45 ns (50%)           2.0 ns (40%)
``tms``, ``tdi``, ``tdo``,     tck       8 ns (40%)              8 ns (40%)
``tdo_en``
``scan_in``, ``scan_out``      core_clk  not timed, scan_en is 0 2.0 ns (40%)
``scan_en``                    core_clk  held at 0               2.0 ns (40%)
``test_mode``                  none      held at 0 (func, bist), held at 1
                                         at 1 (capture)
``rst_n``, ``cfg_rst_n``,      none      0.9 ns from the port    0.9 ns from the
``trst_n``                               inside, hold not timed  port inside
============================== ========= ======================= =================

``ing0_ready`` and ``ing1_ready`` come from registers through buffers only,
and the ingress inputs reach their skid registers through buffers only
(section 1.2).
``egr_valid`` and ``egr_block`` come from the output register. ``egr_ready`` is
the load enable of that register, which loads while ``egr_ready`` is 1 or
``egr_valid`` is 0, and it also reads the egress FIFO. The remaining 0.54 ns
carries its enable tree to every bit of the output register, and the receiver
must drive ``egr_ready`` within 0.36 ns of its clock. A block is presented
until the cycle in which ``egr_ready`` is 1. ``tdo`` changes on the falling
edge of tck and is taken on the next rising edge outside.

4 Supply
========

4.1 Bumps
---------

VDD and VSS bumps stand on one grid of 50 um pitch over the whole block, and
the nets alternate along every row and every column, so that neighbouring
bumps of either net are 50 um apart and the nearest bumps of one net 70.7 um.
Each bump has a 16 um square pad, which feeds every M9 strap of its net that
lies wholly under it at points 2 um apart along the strap. A pad covers two
or three straps of its net. The bumps of each net and its feed points on the
routed top of run 13 are listed below, with i the column and j the row of the
grid from 0.

====== ======= ================================ ===========
Net    Bumps   Centres (um)                     Feed points
====== ======= ================================ ===========
VSS    25      (24.2 + 50i, 24.47 + 50j),       568
               i + j even, i and j 0 to 6
VDD    24      (24.2 + 50i, 24.47 + 50j),       408
               i + j odd, i and j 0 to 6
====== ======= ================================ ===========

Every pad lies wholly inside the die. Most VDD pads cover two straps of
their net and most VSS pads three (21 of each), so VDD has fewer points. The
switch's bump array must stand at this alignment to the block, with a VSS
bump centred at (24.2, 24.47) um from the block's origin, since the drop
figures of section 4.3 were taken there. The supply pins of the block are its M9 straps, 63 of each net, which
run from y 0.261 to 353.439 um. The routed DEF also lists as pin shapes of
each net the ends of its M8 straps and of its M1 and M2 rails at the west and
east die edges.

4.2 Grid
--------

The grid of each level is listed below from the bumps down. Pitches are those
of one net.

======= ======== =============== ============ ===============================================
Level   Layer    Width (um)      Pitch (um)   Use
======= ======== =============== ============ ===============================================
Top     M9       1.760           5.60         Vertical straps, VDD and VSS alternating
                                              1.04 um apart, supply pins
Top     M8       1.760           5.60         Horizontal straps, VDD and VSS alternating
                                              1.04 um apart
Top     M7       0.544           9.40         Vertical straps over the channels, a VDD and
                                              a VSS strap inside every channel between
                                              columns
Top     M7       0.544           one each     One more VSS strap at x = 9.2 um in the west
                                              margin and one more VDD strap at x = 352.6 um
                                              in the east margin, so that each margin cell
                                              has a strap of both nets within 5.4 um
Top     M7       0.544           9.40         Vertical straps over each slice, VSS and VDD
                                              pairs 0.3 um apart, one pair astride the
                                              slice's centre line, joined to M6 and M8
Top     M1, M2   0.018           0.54         Rails of the channel rows, fed from M7 at
                                              every rail
Slice   M6       0.288           10.80        Horizontal straps over the full width, the
                                              supply pins of the slice, fed from M7
Slice   M5       0.120           2.70         Vertical straps of the core rows
Slice   M5       0.120           1.08         Straps over each macro, joining its M4 pins
                                              to M6
Slice   M1, M2   0.018           0.54         Rails of the core rows
======= ======== =============== ============ ===============================================

The drop analysis of sign-off feeds a block's current at the middle of each
of its supply pin shapes. The slice's abstract gives each M6 strap as 11
abutting pin shapes of 9.504 um, one for each crossing of the top's M7 strap
of its net, so the current enters the top's grid along the whole strap, as
the slice draws it (Riseland-ARS specification, section 8.1). With whole
straps as single shapes, every middle lay on the slice's vertical centre
line, and the slices' pins read up to 13.4 mV (1.91%, run 11); the pair of
the slice's M7 straps astride that line (each strap's middle 0.42 um from
it, run 09) stays. The slice's own database, DEF and GDS keep whole straps.
Every M7 strap feeds every rail of its net in every margin and channel. The
ingress streams run through the slices, so the margins carry no long
horizontal buses, and neither the route nor the ECO stage removes a rail
stack.

4.3 Power and static drop
-------------------------

The static drop must stay within 3% of the supply at 1.25 times the workload
power. Because the drop scales with current, the limit is 2.4% at the workload
power, where sign-off checks it. The top takes 1.6%, from the bumps to the
slice supply pins with the cells of the channels included, and each slice
takes 0.8%, from its M6 pins to its cells and macros. Power is taken at the
typical corner in functional mode with the activity of the testbench workload
on the final netlist, and each macro is counted at 4 mW. The figures of the
latest sign-off runs are listed below.

=================================== ========= ================ ====================
Item                                Limit     Figure           Run
=================================== ========= ================ ====================
Power of one slice                  none      55.8 mW          13, slice whole run
Power of the logic of the top       none      11.7 mW          13, whole run
Power of the block                  none      346.6 mW         13, whole run
Static drop, slice, VDD             0.8%      0.48%            13, slice whole run
Static drop, slice, VSS             0.8%      0.49%            13, slice whole run
Static drop, top, VDD and VSS       1.6%      1.42%, 0.86%     13, whole run, the
                                                               slices at 55.8 mW
Static drop, block, 1.25 x power    3%        not estimated    none
=================================== ========= ================ ====================

Of the slice power, 16 mW is the four macros. The slice of run 06 missed its
share at the row ends beside the macros (0.88% on VDD at the clock buffer
``clkbuf_macro_0``). Since the egress revision (run 07) the slice has its
core M5 straps every 2.7 um instead of 5.4 um. The slice of revision 2, with
the chain stage and merge point, drops 0.48% on VDD and 0.49% on VSS in its
whole sign-off run of run 11.

The power of the block is the sum of the logic of the top and six slices at
55.8 mW each, as the top's whole run counts it from the slice's own run.
With the slices' current through the top grid and the bumps of section 4.1,
the whole run of run 13 reads its worst VDD cell on the west edge
(``FILLER_107_7``, (0.41, 29.16) um, 9.93 mV), 5.3 um from the west
margin's VDD strap, and its worst VSS cell at a clock buffer in the channel
between columns 1 and 2 (``clkbuf_2_2_0_core_clk``, (230.09, 52.11) um,
6.04 mV); the check's voltage report gives each slice's supply terminal at
most 4.1 mV on VDD and 3.5 mV on VSS. The top's 1.42% and the slice's 0.49% come to 1.91% at
the workload power, within the 2.4% that the 3% at 1.25 times the power
allows, by adding the two levels' worst figures, which lie at different
places; no analysis of both grids as one was made, so the row for 1.25
times the power stays unestimated.

5 Use in the switch
===================

The switch uses one engine in each packet pipeline (Riseland-ARS
specification, section 1). Every engine is self-contained, with its own clock
divider, TAP and scan ports, and nothing is shared between engines. No port
of one instance connects to another instance.

The two ingress streams and the egress stream of an instance belong to its
pipeline. The phase of a divider is set by its own configuration reset, so a
master must take ``cfg_phase`` from the instance that it drives.
Every instance returns the same IDCODE (0x0A250001), whose manufacturer field
is 0.

6 Test access
=============

6.1 Scan
--------

The scan ports are listed below. Every chain of the top and of each slice has
a port pair of its own, 115 in each direction.

======================================= ======== ==================================
Ports                                   Chains   Owner
======================================= ======== ==================================
``scan_in[6:0]``, ``scan_out[6:0]``     7        Logic of the top
``scan_in[7 + 18k + c]``,               18 each  Chain c (0 to 17) of ``u_slice``
``scan_out[7 + 18k + c]``                        k (0 to 5), ports 7 to 114
======================================= ======== ==================================

The test modes are set by two ports, as listed below.

========= =========== ========= =========== ===================================
Mode      test_mode   scan_en   core_clk    cfg_clk
========= =========== ========= =========== ===================================
shift     1           1         5 ns        follows core_clk
capture   1           0         0.9009 ns   1.8018 ns, at speed
========= =========== ========= =========== ===================================

Every core_clk and cfg_clk register is on a chain, and the TAP registers, on
tck, are on none. The chains shift on core_clk. Every chain ends in a lockup
latch that is transparent while core_clk is low, so the last bit of a chain
holds at ``scan_out`` for half a cycle. The bit that entered ``scan_in`` before
rising edge 1 is seen at ``scan_out`` after the falling edge of cycle N, where
N is the flop count of the chain. A top chain that passes between cfg_clk and
core_clk registers has a further lockup latch at that point. The ASAP7 scan
flops have only an inverted output (QN), so a chain of odd length, or one with
an inverter on its path, returns its data inverted.

The scan-chain definitions (section 1.4) give the flops of every chain in
order with the parity before each flop, and whether the chain inverts. A
slice definition applies to all six slices through the port map above. They
are summarized in the documents "Scan chains of ars_top" and "Scan chains of
ars_slice". They were traced from the routed netlists of run 11, which have
7 top chains of 782 flops each and 18 chains a slice of 865 or 866 flops.

The ECO stage moves the output latch of every top chain
(``scan_lockup_N_out``) to the south margin beside its ``scan_out`` port,
with a buffer of its own (``scan_out_buf_N``) between the latch and the
port. In run 11 the latches stand at x 216.1 to 226.6 um. The 7 latches are
clocked through one clock buffer (``scan_lockup_clkbuf``) from the ungated
core_clk leaf nearest the ports (``clknet_leaf_138_core_clk`` in run 11).
The buffers that stood between the last flop and the port stand ahead of
the latch. The latches still launch on the falling edge, so the shift
behaviour at the ports is unchanged.

6.2 TAP and memory BIST
-----------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions IDCODE, MBIST_RUN, MBIST_STATUS and BYPASS (Riseland-ARS
interface, section 8). ``tdo_en`` is high while ``tdo`` carries data. A BIST
run performs March C- on all 24 macros on core_clk in about 800 cycles and
overwrites them. It is started only while the engine is idle. The test
procedures are given in the Riseland-ARS test access document.

The BIST simulation through the TAP on the routed netlists of run 08 (the
checks check-bist and check-bist-fault of ``make signoff``) sees done at its
second status read, 1,555 core_clk cycles after the start scan ends. That
count is the instruction scan and two 25-bit status reads with tck at
50 MHz (70 tck periods), within which the run ends. The fail bits read 000000 without a
fault and 040000 with the fault that check-bist-fault plants in macro 2 of
``u_slice4``, as expected.

7 Estimated figures
===================

The figures below rest on estimates or on layouts older than the release.

=============================== ============================================ ==================================
Item                            Basis                                        Figures that rest on it
=============================== ============================================ ==================================
Macro timing                    Typical view only, read at every corner and  Paths into and out of the macros
                                derated by 10% early and late                at SS and FF
Macro power                     4 mW assigned to each instance, not          16 mW of each slice, 96 mW of the
                                modelled                                     block, drop at the macros
Macro layout                    No layout of its own in the slice GDS        DRC and LVS inside the macro
                                                                             footprints
Slice power                     Workload activity without cell delays        55.8 mW and the block power
Top drop                        The slice's abstract with each M6 strap as   1.42% and 0.86%, and no figure for
                                11 pin shapes, fed at their middles, the     the block at 1.25 times its power
                                slices at their run's 55.8 mW, and the
                                bump array's alignment (section 4.1)
Top timing, power and drop      Route of run 13 after its ECO stage, 0       Clock arrivals, top power, drop
                                router markers, whole run signed off
Slice clock-pin lead            Not balanced at either corner                Hold across the slice boundary
                                                                             at both corners
=============================== ============================================ ==================================
