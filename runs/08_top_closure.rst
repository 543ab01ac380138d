.. ===========================================================================
.. 08_top_closure.rst : top grid, floorplan and route closure
.. ===========================================================================

==============================================
Run 08: top grid, floorplan and route closure
==============================================

Run 07 left the top with 8.35% of static drop against 1.6%, 4,673 units of
global-route congestion after the clock tree and 158 router markers. This
run redrew the top's grid above M7, searched the placement of the control
units and the egress pins at global route, and took the best floorplan
through detailed routing. The RTL and the slice are those of run 07.

Grid
====

Each bump fed its M9 strap at one point, and the slices' 324 mW reached their
M6 pins through M7 straps that ran up to 25 um to an M8 strap of their net.
M8 and M9 now carry straps of 1.76 um with 1.04 um between them, VDD and VSS
alternating, each net every 5.6 um (the deck allows 2.0 um at most). Each
bump has a 16 um pad, which feeds every strap of its net wholly under it at
points 2 um apart: 1,080 points under the 49 VDD bumps and 1,120 under the
49 VSS bumps.

The M7 straps meet every rail of their net with a stack of vias, whose pads
on M4 and M6 took the horizontal tracks beside the rail: the strap columns of
the margins kept 17 to 24 tracks of a cell where 29 stand between them. In
the margins that run east to west, each strap now meets every other rail of
its net, alternating from strap to strap, so that every rail is still fed
every 18.8 um. A first version also thinned the rails of the rows next to the
slices, which end at the slices' halo in pieces as short as a channel; the
sign-off's grid check then found 1,220 pins cut off on VDD and 1,252 on VSS.
Those rows now keep every stack.

The grid's drop is measured on the routed top below (sign-off's ir check).

Floorplan at global route
=========================

Each variant was placed, given its clock tree and routed globally; the
figure is the router's total congestion after the tree (GRT-0096), and the
hot spots are read from its congestion report in 20 um bins.

===== ================================================== ========= ===============
Trial Change                                             Overflow  Outcome
===== ================================================== ========= ===============
P16   run 07's floorplan                                 4,673     (run 07)
P18   new grid with thinned rail stacks                  3,901     base of P28
P19   control units in the channel between columns 1     5,155     dropped
      and 2, 65 um either side of the middle channel;
      column 1's entries for the other row's stream in
      the middle channel
P20   P19 with the control pins at that channel's foot   4,747     dropped
      on M5 and M7
P21   P20 with the egress pins following the chains      3,890     base of P25
P22   control units in the south half of that channel    8,032     dropped
P23   control units in a cross: that channel 65 um       3,079     1,033 markers
      either side, and the middle channel 30 um either
      side of it
P24   P23 with its arm 12 um west and 48 um east         29,140    dropped
P25   P21 with the clock tree aimed at 55 ps             4,151     router slow
P26   P25 with no cone rebuilt by the repairs            1,821     router stalled
P27   P26 with the stock tree                            9,410     router stalled
P28   P18 with the grid's fix, run 07's egress pin       3,235     routed
      order and the stock tree
===== ================================================== ========= ===============

With run 07's floorplan, the south margin's worst cells moved along column 1
but did not shrink: 233 of the 460 wires that crossed the margin at x = 130
um were ingress stream 0's hop into column 1, and the cells there stood 76%
full with four register bands. With the control units in the channel between
columns 1 and 2, column 1 keeps three bands like the other columns. Their
pins under ``u_slice1`` then ran along the south margin to the channel (P19)
until they stood at its foot (P20). In the east margin the two rows' chain
wires of each bit cross the middle once at least; with the egress pins in
bit order along the whole edge, the north half's bits ran against their
north-chain pins, and counted from the pins 343 bits crossed the margin 20
um above the middle, 268 in the new order (P21). In the channel alone, the
control units drew every slice's read data into its vertical tracks (P22: 3,770
units in the channel); the cross (P23) spreads them, and routed to 1,033
markers, most in the middle channel west of the cross, where 447 wires
crossed a channel whose cells stood 56 to 67% full.

The lowest overflow, P26, did not route: the router stalled near 10,000
markers, 8,675 of them M7 shorts between signal wires over the slices, and
P27, which differs from it only in the tree, stalled near 27,000 with 213 ps
of skew in the tree. Both have the new egress pin order, which P28 leaves
out. P28 keeps the control units and pins of P16 and carries the new grid,
so that its congestion (3,235 units, and 2,178 tracks of overflow against
run 07's 3,885) is the grid's gain on run 07's floorplan. Of it, 1,834 units are vertical in the east margin 0 to 60 um above the middle
channel, where both rows' chain wires of every bit pass the middle on their
way to the egress registers, and 824 horizontal at the west end of column 1
in the south margin. By layer, M3 holds 1,596 and M2 732.

Repairs
=======

After the tree, the timing repair once placed the whole top again for the
margin that it keeps in hand with 9.6 ps of setup slack, inserted 15,382
buffers and undid the stacked buses: the global route then overflowed on 29%
of the die (206,514 units). With cell moves and new placement barred it still
rebuilt cones of logic for one output port (``ing0_ready``, 96 ps short),
removing 13,767 buffers and inserting 15,619. With that barred too, it
inserts about 100 buffers and resizes about 2,000 cells. The repair after
global route was put back for one run: on 3,890 units of overflow it resized
86,924 cells and inserted 132,808 buffers in 104,302 nets, most for the
margin that it keeps for wires still to be routed, and was stopped. It stays
out, and the repairs after detailed routing work on extracted wires.

The tree aimed at 55 ps at the register pins in place of the libraries'
37.5 ps has 455 to 578 ps of insertion against 512 to 599 ps, and its
repair inserts 4,374 hold buffers against 5,369 (P25 against P21).

Route
=====

The slice was built again from the committed files on a new machine (commit
df25fc8) and came out as recorded: routed setup +0.5 ps at SS and hold
+1.8 ps at FF on the sign-off's extraction, 0 router markers, and its whole
sign-off run SIGNOFF PASS with 29 checks, its record row among them.

P28 was placed, given its tree and routed globally (3,235 units of
congestion, 2,178 tracks of overflow on 1,825 gcell edges, tightest at
(126.5, 9.1) um at 132% of what detailed routing can fill), and detailed routing was called until it stopped gaining: 287
markers after the first call, 22, 17 and 16 after the next three, with no
net left open. The 16 markers stood in two spots of the south margin at the
west end of column 1, x 127.3 to 128.3 um and 132.2 to 133.3 um, each
beside the rail via stacks of one M7 strap (VDD at x 127.9 um and VSS at
132.6 um): shorts and end-of-line spacing on M2, M4 and M6, the layers whose
tracks the stacks' pads take.

ECO stage
=========

The routed top goes through a scripted ECO stage (``make eco-top``), which
the run took through these versions:

=== ======================================================== ==================
ECO Change                                                   Result
=== ======================================================== ==================
1   markers' nets routed again on their old guides            16 to 21 markers
2   the stacks beside the markers dropped (12 stacks), new    0 markers; setup
    global routes for the markers' nets                       +5.4 ps at SS,
                                                              hold -3.5 ps at FF
3   2, then repair_design, setup and hold on extracted wires  8,186 buffers;
                                                              152,255 markers
4   2, then setup and hold at 3 ps of margin                  1,809 hold buffers
                                                              for 6 endpoints;
                                                              7 markers
5   4 with hold at 1 ps                                       1,522 hold buffers
6   5 with hold kept to the endpoints that miss it            4 buffers; 0
                                                              markers; setup
                                                              +5.4, hold +2.6
                                                              and +2.9 ps
=== ======================================================== ==================

The hold repair of versions 4 and 5 went on inserting buffers after every
endpoint met its margin (178 buffers met them), which the option of version
6 stops. The whole sign-off run on version 6 (``so_top_08``) read:

::

    PASS  lock, placement, size, structure, design, grid, equiv, bench,
          parasitics, corners, macros, crossings, coverage, rtl, power,
          gatesim, exceptions, constrained, sdc, mutants, levels, goals
          (22 checks)
    PASS  in substance, failed only on pending rows that nothing failed
          under any more: routing, drc (260 of 1,296 windows), lvs, clocks
    OPEN  slack       setup -37.5 ps at SS in func (ing0_valid to
                      u_ingress0.ing_ready, 2 endpoints), -299.5 ps in shift
                      at scan_out[1] (19 endpoints); hold -2.3 ps at FF
                      (u_axi.response_data[4] to u_axi.result_data[4])
    OPEN  electrical  121 pins over the slew limit at SS, worst 1.094 ns at
                      u_xbar.u_stream0_column1.flit_data[258]
    OPEN  ir          4.29% on VDD at the south margin's cells beside the
                      dropped stacks (x 123.8 um), 3.08% on VSS at u_slice3
    OPEN  record      no row of the top yet

Its three misses had causes in the layout. Chain 1's output latch stood at
its last flop in the north-west corner and reached scan_out[1] 555 um away
through nine buffers, on the falling edge that a lockup latch launches on.
The slew misses were bus wires that the global route had sent over the
slices on M7 to get round the south margin, up to 340 um of M7 on a hop of
114 um, behind buffers of two or six times the unit drive. The hold miss was
a core_clk to cfg_clk path that the ECO, with both corners loaded, read at
+2.9 ps. The ECO stage took a fix for each (commit 021938c): the top's hook
moves every chain's output latch beside its port and puts the buffers in
front of it, with the scan outputs held to the shift mode's window
(``constraints/ars_top_eco.sdc``); the drivers of the nets over a limit take
the strongest buffer and only those nets are repaired for slew; and hold is
repaired once more in a session with the fast corner alone, at 10 ps of
margin.

The whole sign-off run on this version (version 7, flow of commit 021938c,
run at commit 01d1b3a) read:

::

    PASS  lock, placement, size, structure, design, grid, crossings, equiv,
          parasitics, corners, macros, bench, power, coverage, rtl,
          routing, lvs, gatesim, exceptions, constrained, sdc, mutants
    FAIL  clocks      clock slew 130.2 ps at TT against 60 at the 14 moved
                      output latches' clock pins, all on one leaf
    OPEN  slack       setup -101.9 ps at SS in func, capture and bist (20 of
                      26,360 endpoints, stream 0's hop into column 1); hold
                      and the shift outputs met
    OPEN  electrical  30 pins over the slew limit at SS, worst 1.324 ns at
                      u_xbar.u_stream0_column1.flit_data[264]
    OPEN  ir          4.89% on VDD (34.2 mV at rebuffer13539, 123.0, 1.6 um),
                      3.08% on VSS at u_slice3's pins

DRC passed in the 260 of 1,296 windows that the deck ran on, and the
verdict was SIGNOFF FAIL with 25 checks passed, the failure being clocks.

The hook's latches all took the nearest leaf of the core_clk tree, so one
leaf drove 14 more pins across the margin. Version 8 (the hook of the
following commit) puts one buffer among the latches, driven from that leaf.
Its flow figures after the ECO are setup -92.5 ps at SS, hold +11.1 ps at SS
and +6.6 ps at FF on extracted wires, with 0 router markers and no open
net; the routed top netlist was proved equal to the RTL again.

Sign-off's port_buffers item then failed on scan_out[13:0], which the moved
latches drove with no buffer between, and the legalizer had put the latches
of chains 3 and 13 in the middle channel, 180 um from their ports. Version 9
(commit cf55b44) puts a buffer between each latch and its port, places both
in the nearest free sites of the south margin (x 212.5 to 236.7 um), and
clears markers with the same rounds after every route of the ECO: the
repair's route had left one marker at the same hot spot, which one round
cleared by dropping two more stacks. Its flow figures are setup -139.5 ps at
SS (TNS -385 ps) and hold +11.9 and +5.3 ps on extracted wires, with 0
markers; the routed netlist is equal to the RTL and the routed scan shift
passes all 122 chains. Version 9 is the release's layout; its figures are
those of the release run below.

Release runs
============

``make signoff`` ran from a clean checkout of commit cf55b44 and passed
every project check but flat timing (setup -139.5 ps at SS on the same hop,
-12.7 ps in shift; hold -9.4 ps at SS at the egress outputs and -27.4 ps at
FF at the configuration inputs, where the flat port budgets count from the
slices' registers too). The release runs then read::

    ars_slice (commit 7fa8410)  SIGNOFF PASS, 28 checks
    ars_top   (commit cf55b44)  SIGNOFF FAIL, 24 checks passed
      FAIL  slack       setup -178.0 ps at SS (9 of 26,360 endpoints, stream
                        0's hop into column 1); hold and shift met
      FAIL  electrical  26 pins over the slew limit at SS (worst 1.198 ns),
                        one over capacitance (rebuffer22915, 94.8 fF)
      FAIL  ir          4.24% on VDD (29.7 mV at rebuffer13130), 3.08% on VSS
                        at u_slice3's pins
      FAIL  clocks      clock slew 173.5 ps at TT at the 14 output latches
      FAIL  record      no row of the top
      figures: power_mw=346.7 placed_cells=46,314 all_levels_cells=312,695

The clock slew comes from chain 13's latch: the ECO's timing repair resized
it after the hook had placed it, and legalization moved it into the middle
channel, 172 um from the latches' clock buffer. A trial after the release,
on a copy of the routed top, held the hook's cells untouched through the
first session's repairs: setup then read -56.8 ps at SS in the flow, but the
fast-corner hold session still resized the latches (DLLx3 to DLLx1 and
DLLx2) and moved chain 13's latch into the middle channel again. Holding
them through that session as well is the next step; it was neither run nor
committed, and no sign-off check was run on the trial.

A replay of ``.ci/run`` on a clean clone of commit cf55b44 with an empty HOME
passed in 48 minutes, side by side with the two release runs; the top's
router, called twice there, left 22 markers, which ``top_routed_drc``
holds.

The setup and slew misses that remain are all on ingress stream 0's hop
into column 1: its wires were sent by the global route over the slices on
M7 round the full south margin, and no repair at the wires' ends can make a
340 um detour a 114 um hop. The drop in the margins follows the thinned and
dropped rail stacks, and the slices' pins read 9.1 to 21.5 mV, whose share
between the grid above M7 and the slices' M6 pins was not found in this run.


