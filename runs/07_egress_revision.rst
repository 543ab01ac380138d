.. ===========================================================================
.. 07_egress_revision.rst : egress chain through the slices, both levels
.. ===========================================================================

==============================================
Run 07: egress chain through the slices
==============================================

The top's route of run 06 could not finish, because the 288-bit egress heads
and the middle channel's merge chain overflowed the channels by 71,044
tracks. The egress chain now runs through the slices, with an arbiter,
row merge, seven-entry FIFO, global slot and output register in the east
margin (the specification, section 3.3). This run rebuilt both levels on the
revised RTL (commits 558b822 to 04773e5) and searched the top's floorplan at
placement and global route.

Slice
=====

The slice gained the chain stage and four output-buffer entries, and its pins
moved: the chain on the west and east edges at the same heights, every
control, BIST and scan pin on the north edge. Its outline stays frozen. The
static drop of run 06 (0.88%) sat at the row ends beside the macros, which
the core grid's M5 straps fed from 5.4 um away. With the straps every 2.7 um
the drop fell to 0.48% on VDD and 0.49% on VSS.

=========== ========== ======== ========== ======== ========== =========
Stage       WNS (ps)   TNS      Hold (ps)  Cells    Area (um2) Markers
=========== ========== ======== ========== ======== ========== =========
Placed      +18.3      0        +3.3       54,727   9,707.7    n/a
Routed      +0.2       0        +2.0       56,728   10,091.6   0
=========== ========== ======== ========== ======== ========== =========

The slice's whole sign-off run with ``--record`` (commit fe1fcf5, -j 6, 37
minutes) ended SIGNOFF PASS with 28 checks, among them ir (0.49%), slack
(setup +0.5 ps at SS, hold +1.8 ps at FF), mutants (28 of 30, control 20 of
20) and gatesim (24 of 24). Its figures stand in ``runs/signoff.csv``. The
hold margin is under the 4 to 6 ps that flat timing at the top may take
from it, which the top's flat timing will show.

The routed scan shift passes all 18 chains (135,312 bits).

Top floorplan
=============

Each change below was judged by the global route that the placement report
runs (tracks over capacity summed over the overflowing gcell edges,
horizontal and vertical). The first placement of the revision already took
the figure from 75,303 (run 06) to about 18,000, with the egress FIFO stacked
by bit beside its pins along the east edge.

===== ================================================== ========== ========
Step  Change                                             Overflow   Kept
===== ================================================== ========== ========
P1    revision, control units in the middle channel      17,950     yes
P2    ingress units fenced to the west margin            58,270     no
P3    control region 120 um long                         19,776     yes
P4    ingress pins in bit order, skid and head stacked   32,263     no
P5    ingress pins in the edge's outer quarters          36,049     no
P6    head register in column 0's stream band            48,181     yes
P7    skid read multiplexer beside the skid entries      18,260     yes
P8    10% reserve on M4 to M7 instead of 25%             4,833      yes
P9    south pins on M7                                   7,517      yes
P10   no port buffers                                    7,361      yes
P11   repair-buffer chains spread along their channels   7,856      yes
P12   slice scan ports straight below the slice pins     6,698      yes
P13   column 2's stream registers in the middle channel  32,772     no
P14   all across entries in the middle channel           31,325     no
P15   control units above u_slice1                       27,332     yes
P16   across entries in the middle channel, columns 0, 2 4,596      yes
P17   column 1's across entries there too                64,710     no
===== ================================================== ========== ========

The ingress units, left free, gathered at the west end of the middle
channel between their pins (P1); fenced to the west margin, their flits for
the other row went up the margin instead of over column 0 (P2, P4, P5). With
the head register in the stream band under the slice pins and the skid's
read multiplexer beside the skid entries, one wire a bit turns into the
margin (P7). The GRT's stock reserve of 25% on every layer left the margins'
strap columns short of tracks for the straight bus wires on M4 and M6 (P8).
The south pins on M5 had run along the south margin to the channels between
columns (P9 to P12). The entries for the other row's stream in columns 0 and
2 moved to the middle channel, where those flits pass anyway, leaving the
margins three register bands (P16); above column 1 the control units take the
middle channel, and sharing it jammed it (P17, and again with only
``u_slice1``'s entries there: 29,834 tracks after the clock tree). Keeping the
slice scan ports' nets free of buffers left 4,144 tracks after the clock tree
against 3,885 and was not kept.

After the clock tree the global route of P16 leaves 3,885 tracks of
overflow on 3,205 gcell edges, tightest at the west end of column 1 in the
south margin (133% of what detailed routing can fill), where the M7 straps'
via stacks to the rails cut the margin's horizontal tracks and column 1
still holds four register bands.

Top clock tree and route
========================

The slices' clock pins now face the middle channel, and with core_clk at
the south edge under ``u_slice0`` the tree builder's root net fed the
far column's pins 196.5 ps ahead of the top's registers against the slices'
244.3 ps, which the delay buffers cannot mend. core_clk now enters near the
middle of the south edge, and one BUFx16f at the centroid of the six pins
feeds them: the pins lead by 237.1 to 243.5 ps at SS after 40 delay buffers.
The top's registers are clocked 636.2 ps after the port on average, more
than run 06's 562 ps; the tree is the stock builder's, not one drawn from
the floorplan, and the lead is balanced at SS only.

The global route after the tree left 3,885 tracks of overflow. The router
stops each call when its rounds stop gaining, so it is called again on its
own result:

====== ========= =========
Call   Markers   Minutes
====== ========= =========
0      2,105     4.3
1      1,494     1.1
2      1,109     1.3
3      522       1.5
4      170       5.0
5      158       7.1
====== ========= =========

A sixth call would gain less than a tenth, so the route stops at 158 markers
and no open net. Destroying the marker nets' wires before a call took them to
666 and then 1,344 instead. The markers lie where the global route
overflows. The extractor keeps no parasitics of a layout with markers, so the
flow's routed timing is on global-route parasitics: setup -108.0 ps at SS,
hold -86.5 ps at FF. The hold buffers take 7.05% of the top's cell area
(529.8 of 7,512.9 um2), over the 7% limit, and the top places 49,707 cells
against about 30,000 planned, most of the difference hold and repair buffers
on the channel buses and the ports' and slices' boundaries.

The routed top and slice netlists were proved equal to the RTL, and the
routed scan shift passes all 122 chains (194,198 bits).

Top sign-off
============

A whole sign-off run on this route (-j 8, 41 minutes) could read its own
extraction, unlike run 06's, so the top's timing, power and drop were
measured for the first time::

    PASS  lock, placement, size, design, crossings, equiv, grid, rtl, bench,
          coverage, macros, gatesim, mutants, goals (14 checks)
    FAIL  structure, parasitics, corners, power, exceptions, constrained,
          sdc, levels: stale allow entries and pending rows, since removed
    OPEN  routing   181 violations where the route leaves markers
    OPEN  drc       7 markers in the 260 windows read (M4.S.2, M3.S.6)
    OPEN  lvs       67 shorts
    OPEN  slack     setup -309.8 ps at SS (core reset synchronizer to
                    u_xbar.u_merge2.slice_in_valid), -312.0 ps at the scan
                    outputs in shift; hold passes
    OPEN  electrical 114 slew misses, worst 1.272 ns on the stream's hop
                    into column 1
    OPEN  clocks    clock slew 62.1 ps against 60 at TT on 4 pins
    OPEN  ir        8.35% on VDD at u_slice1's pins against 1.6%
    figures: power_mw=346.3 placed_cells=46,383 all_levels_cells=312,695
             clock_arrival_core_clk_func_SS_ns=0.583

The drop comes from the grid above M7: the slices' 324 mW reach their M6
pins through M7 straps 0.544 um wide every 9.4 um, from M8 and M9 straps 50
um apart fed at one point a bump. The setup and slew misses are on nets that
no repair has seen since the clock tree, because the repair after global route
is left out while the route overflows. An ECO on global-route parasitics
(``make eco-top``, repair_design and repair_timing) touched 62,822 nets, which
would have routed nearly the whole top again, and was stopped.

The project's own checks (``make signoff``) pass on both levels' SLVT share,
the slice's hold buffers, floorplan, chains, resets, the routed BIST with and
without a planted fault and the feed points; they fail on the top's hold
buffers (7.03%), flat timing (no top SPEF) and the top's SPEF and Liberty
views. A replay of ``.ci/run`` on a clean clone of commit 04554c3 with an
empty HOME passed in 20 minutes.

The slice's release run (``--release``, commit 9d2b860, -j 8, 32 minutes)
ended SIGNOFF PASS with 29 checks, its record row among them.
