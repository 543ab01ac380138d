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

The top's figures are from the whole sign-off run of run 10 (flow of
commit cc882c0), made on the routed top after its ECO stage, whose route has
0 router markers; the release run of release 1.0 (commit cf55b44) was made
on run 08's layout, whose figures the README keeps. Sections that name run
08 or run 09 describe those layouts and were not traced again on run 10's.
The top is not signed off: the run 10 sign-off run left the checks listed
below open, each held with its reason among the open items of the sign-off
configuration.

=========== ======= ==========================================================
Check       Result  Worst figure
=========== ======= ==========================================================
slack       open    Setup -69.0 ps at SS in func, capture and bist, 5
                    endpoints, on the streams' hops into columns 1 and 2
                    (``u_ingress0.head_data[276]`` to
                    ``u_xbar.u_stream0_column1.flit_data[276]``); hold
                    -0.3 ps at FF on one endpoint
                    (``u_slice3/cfg_rdata[5]``); shift met
electrical  open    40 pins over the 0.32 ns slew limit at SS, worst
                    1.097 ns at
                    ``u_xbar.u_stream1_column2.flit_data[262]/D``; one
                    capacitance miss (96.3 fF against 92.2)
ir          open    2.32% on VDD and 1.84% on VSS against 1.6% (section 4.3)
clocks      open    Port-register clock skew at SS: 130.2 ps against 45 on
                    core_clk (``u_ingress0.entry_count[1]``), 106.7 ps
                    against 90 on cfg_clk (``u_axi.result_code[0]``);
                    clock slew 62.3 ps against 60 at TT on 23 pins
record      open    No recorded run of the top
=========== ======= ==========================================================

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

The slices route on M1 to M6 and the top on M2 to M7. M8 and M9 carry only
the supply grid (section 4). Ingress inputs enter their skid registers beside
the pins, the egress outputs come from the output register beside the pins,
and the south pins rise on M7 straight over ``u_slice1`` or over the slice
whose chains they serve. The design gives the ports no buffers of their own,
but the repairs of the routed top of run 08 place a buffer at nearly every
port. Each ingress bit reaches its skid registers through a chain of hold
buffers, and 203 of the 288 egress bits leave through a hold buffer. The
exceptions are the other 85 egress bits, driven by an inverter after the
output register. The top's 14 scan outputs each leave through a buffer
beside the port, after their lockup latches (section 6.1). Each of the 108
slice scan outputs passes one BUFx12f beside its slice pin in the middle
channel and then a straight M7 wire of about 172 um to its port. Each of
the 108 slice scan inputs gets one BUFx12f beside its port at placement,
which later repair may resize or extend: in run 10, 104 of them end with
one buffer beside the port and a straight wire, and four, buffered again by
the ECO stage, run through the channels between columns behind three or
four buffers.

1.3 Pins
--------

The pins are grouped by interface as listed below. West and east pins are
0.084 x 0.024 um shapes on M4 at the die edge, and south pins are
0.032 x 0.064 um shapes on M7, except ``scan_in[13:0]`` and bits 0 and 1 of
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
Egress              ``egr_block[287:0]``,      East  M4    y 1.596 to 352.332   From the south end up: bits 0 to
                    ``egr_valid``,                                              143, valid (y 176.364), ready
                    ``egr_ready``                                               (y 177.564), bits 144 to 287
Divider phase       ``cfg_phase``              South M7    x 164.112            West end of the south group
Clock and resets    ``cfg_rst_n``,             South M7    x 164.496 to 165.136 cfg_rst_n, core_clk, rst_n
                    ``core_clk``, ``rst_n``
Configuration       ``s_axi_*`` (114 pins)     South M7    x 166.224 to 211.344 By name from araddr to wvalid,
                                                                                each bus from bit 0
Test control        ``scan_en``,               South M7    x 211.728 and        scan_en after the configuration
                    ``test_mode``                          225.104              port, test_mode after tdo_en
Scan, top chains    ``scan_in[13:0]``,         South M7    x 212.048 to 223.376 scan_in 0 to 13, then scan_out
                    ``scan_out[13:0]``                                          0 to 13
TAP                 ``tck``, ``tdi``, ``tdo``, South M7    x 223.760 to 225.808 tck, tdi, tdo, tdo_en,
                    ``tdo_en``, ``tms``,                                        (test_mode), tms, trst_n
                    ``trst_n``
Scan, slice chains  ``scan_in[121:14]``,       South M7    x 11.408 to 40.336,  Below the scan pins of the two
                    ``scan_out[121:14]``                   125.904 to 154.832,  slices of each column, scan_in
                                                           240.208 to 269.392   ports west of the scan_out
                                                                                ports
=================== ========================== ===== ===== ==================== ================================

The group from ``cfg_phase`` to ``trst_n`` stands in x 163.960 to 225.960 um,
under the east end of ``u_slice1``, in dictionary order of the port names.
core_clk stands at x 164.816 um, within 12 um of the middle of the edge. The
scan ports of a column serve its south slice (``u_slice0`` to ``u_slice2``)
and its north slice (``u_slice3`` to ``u_slice5``) on alternate tracks, each
slice in ascending chain order from west to east.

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
asynchronous to core_clk and cfg_clk. The arrivals are the means at SS in
the release run of the top (run 08).

========= ============================ =============== ============== ==============
Clock     Source                       Period, func,   Period, shift  Mean arrival
                                       capture, bist                  at registers,
                                                                      SS
========= ============================ =============== ============== ==============
core_clk  Port                         0.9009 ns       5 ns           572.3 ps
cfg_clk   Output of the gate           1.8018 ns,      5 ns, follows  636.6 ps
          ``u_clk_div/u_gate``, edges  high 0.45045 ns core_clk
          1, 2 and 5 of core_clk
tck       Port                         20 ns           20 ns          216.0 ps
========= ============================ =============== ============== ==============

cfg_clk is core_clk through a clock gate whose enable toggles on every core_clk
edge. It rises with core_clk edge 1, falls with edge 2 and rises again with
edge 5. It is therefore high for a quarter of its period. In shift the gate is
held open by ``scan_en`` and cfg_clk follows every core_clk edge. ``cfg_phase``
is a core_clk register output that is 1 in exactly the core_clk cycles that
begin with a cfg_clk edge. A master of the configuration port runs its
AXI4-Lite logic on core_clk and uses ``cfg_phase`` to tell which core_clk edges
are cfg_clk edges (Riseland-ARS interface, section 1.4).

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
rst_n       8 core_clk cycles                 All core_clk logic: ingress, crossbar,
                                              slices (slot counts, FANIN, SEED, error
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
core_clk rate, except in capture. The release is arranged so that the first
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
and the ingress inputs reach their skid registers through hold buffers only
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

VDD and VSS bumps each stand on a 50 um grid, and the two grids are offset by
half a pitch in x and in y. Each bump has a 16 um square pad, which feeds
every M9 strap of its net that lies wholly under it at points 2 um apart
along the strap. A pad covers two or three straps of its net. The bumps of
each net and its feed points on the routed top of run 08 are listed below.

====== ========= ==================== ==================== ===========
Net    Bumps     First centre (um)    Last centre (um)     Feed points
====== ========= ==================== ==================== ===========
VDD    7 x 7     (49.200, 49.470)     (349.200, 349.470)   1,080
VSS    7 x 7     (24.200, 24.470)     (324.200, 324.470)   1,120
====== ========= ==================== ==================== ===========

The pads of the north row of VDD bumps reach past the die edge, and their
points beyond it are dropped, so VDD has fewer points than VSS. The supply
pins of the block are its M9 straps, 63 of each net, which run from y 0.261 to
353.439 um. The routed DEF also lists as pin shapes of each net the ends of
its M8 straps and of its M1 and M2 rails at the west and east die edges.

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
Top     M7       0.544           9.40         Vertical straps over each slice, VSS and VDD
                                              pairs 0.3 um apart, one pair astride the
                                              slice's centre line, joined to M6 and M8
Top     M1, M2   0.018           0.54         Rails of the channel rows, fed from M7 at
                                              every rail, but at every other rail of a net
                                              in the south margin from x 100 to 240 um
Slice   M6       0.288           10.80        Horizontal straps over the full width, the
                                              supply pins of the slice, fed from M7
Slice   M5       0.120           2.70         Vertical straps of the core rows
Slice   M5       0.120           1.08         Straps over each macro, joining its M4 pins
                                              to M6
Slice   M1, M2   0.018           0.54         Rails of the core rows
======= ======== =============== ============ ===============================================

The drop analysis of sign-off feeds each slice's current into its M6 supply
pins at their middles, which all lie on the slice's vertical centre line, so
one pair of the slice's M7 straps stands astride that line, each strap's
middle 0.42 um from it (run 09). In the south margin from x 100 to 240 um,
where the global route overflows on horizontal edges, each M7 strap feeds
only every other rail of its net, alternating from strap to strap, to leave
the horizontal tracks beside the rails to the buses; those rails are fed
every 18.8 um. Everywhere else every strap feeds every rail of its net. The
route of run 10 needed no stack dropped; its ECO stage dropped four VSS
rail stacks at x 226.6 um in the middle channel to clear router markers.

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
Power of one slice                  none      54.05 mW         07, recorded
Power of the logic of the top       none      22.0 mW          10, whole run
Power of the block                  none      346.3 mW         10, whole run
Static drop, slice, VDD             0.8%      0.48%            07, recorded
Static drop, slice, VSS             0.8%      0.49%            07, recorded
Static drop, top, VDD and VSS       1.6%      2.32%, 1.84%     10, whole run
Static drop of the block at         3%        about 3.5%       10, scaled
1.25 times its power
=================================== ========= ================ ====================

Of the slice power, 16 mW is the four macros. The slice of run 06 missed its
share at the row ends beside the macros (0.88% on VDD at the clock buffer
``clkbuf_macro_0``). The slice of the egress revision has its core M5 straps
every 2.7 um instead of 5.4 um, and its layout drops 0.48% on VDD and 0.49% on
VSS in its recorded sign-off run (run 07). The slice was built again
unchanged in run 08.

The power of the logic of the top is the block's 346.3 mW less the six
slices at 54.05 mW each. The top's worst VDD drop is 2.32% (16.2 mV) at the
cell ``rebuffer21659`` at (117.585, 3.78) um in the south margin, on rails
whose stacks stay thinned (section 4.2). Its worst VSS drop is 1.84%
(12.9 mV) at ``rebuffer12995`` at (121.392, 2.43) um, also in the south
margin, and the slices' pins read 8.8 to 13.0 mV. Run 09's layout read
2.39% and 1.94%, and the release run on run 08's layout 4.24% and 3.08%.
The block's drop at 1.25 times its power is scaled from the workload
figures, since static drop is linear in current: 1.25 x (2.32% + 0.49%) is
about 3.5%, against 3%. This is an estimate, not a run. The top's drop must come down to 1.6% in the
south margin, the middle channel and at the slices before the block meets
the limit.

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
a port pair of its own, 122 in each direction.

======================================= ======== ==================================
Ports                                   Chains   Owner
======================================= ======== ==================================
``scan_in[13:0]``, ``scan_out[13:0]``   14       Logic of the top
``scan_in[14 + 18k + c]``,              18 each  Chain c (0 to 17) of ``u_slice``
``scan_out[14 + 18k + c]``                       k (0 to 5), ports 14 to 121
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
ars_slice". They were traced from the routed netlists of run 08, which have
14 top chains of 803 or 804 flops and 18 chains a slice of 833 or 834 flops.

The ECO stage of run 08 moved the output latch of every top chain
(``scan_lockup_N_out``) to the south margin beside its ``scan_out`` port, at
x 212.5 to 236.7 um, with a buffer of its own (``scan_out_buf_N``) between
the latch and the port. The 14 latches are clocked through one clock buffer
(``scan_lockup_clkbuf``) from the ungated core_clk leaf nearest the ports
(``clknet_leaf_7_core_clk``). The buffers that stood between the last flop
and the port now stand ahead of the latch. The latches still launch on the
falling edge, so the shift behaviour at the ports is unchanged.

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
Slice power                     Workload activity without cell delays        54.05 mW and the block power
Block drop at 1.25 times power  Scaled from the workload run                 About 3.6%
Top timing, power and drop      Route of run 10 after its ECO stage, 0       Clock arrivals, top power, drop
                                router markers, not signed off
Slice clock-pin lead            Balanced at SS only                          Hold across the slice boundary
                                                                             at FF
=============================== ============================================ ==================================
