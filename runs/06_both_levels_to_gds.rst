.. ===========================================================================
.. 06_both_levels_to_gds.rst : slice sign-off and the top's first GDS
.. ===========================================================================

===============================================
Run 06: slice sign-off and the top's first GDS
===============================================

The slice was rebuilt from synthesis to GDS with the flow of commit 6b5a7e5
and signed off in all four modes. The top was taken through placement, clock
tree, routing and GDS with the flow of commit 60b6e13, on the RTL of commit
55e11cd, and a whole sign-off run was made on it. The slice's RTL is that of
commit b71b01d apart from assertion code. The top's channels still overflow,
so its route is not finished.

Slice
=====

Two changes came from the run-04 sign-off misses. Each macro's clock pins now
hang on a clock buffer of their own beside the macro, where they had slowed a
leaf of the tree to 250 ps of slew, and the M5 straps over the macros stand
every 0.54 um instead of every 1.08 um. The flow's figures are at SS for setup
and FF for hold.

=========== ========== ======== ========== ======== ========== =========
Stage       WNS (ps)   TNS      Hold (ps)  Cells    Area (um2) Markers
=========== ========== ======== ========== ======== ========== =========
Placed      +21.2      0        +2.0       51,604   9,018.6    n/a
Routed      +4.0       0        +4.6       52,617   9,324.7    0
=========== ========== ======== ========== ======== ========== =========

The setup miss of run 05 (-32.9 ps to the BIST fail outputs) is gone with the
new tree. The routed netlist was proved equal to the RTL (scan_en at
0). The ECO stage (``make eco-slice``) was tried on a copy of this database
with 10 ps margins: it touched 2,301 nets, took fast hold from +4.6 to +6.8 ps
and slow setup from +4.0 to +1.8 ps, and left 0 router markers. The main
slice needs no ECO.

A whole sign-off run (-j 6, 34 minutes) gave these verdicts::

    PASS  lock, placement, size, grid, structure, design, lvs, crossings,
          equiv, macros, parasitics, electrical, corners, slack, coverage,
          routing, bench, drc, rtl, power, mutants, exceptions, constrained,
          sdc (24 checks)
    FAIL  clocks       20 of 21 items passed
          fail pending/*: nothing fails under the pending row ars_slice:clocks
    OPEN  gatesim      23 of 24 items passed
          fail final/test=reset_all: fails from seed2, seed3: Assertion failed
          in ars_tb.dut.u_ingress0.g_check[1].credit_not_over
    OPEN  ir           1 of 2 items passed
          fail drop/VDD: 0.88386 % (at most 0.8), 6.19 mV at clkbuf_macro_0
          (11.34, 34.02)
    OPEN  record       no row for ars_slice
    figures: setup_slack_ns=0.003126 hold_slack_ns=0.006619 power_mw=53.671
             cell_area_um2=9339.2

The clocks check now passes in full, so its pending row was removed. The
planted macro fault of ``bist_fault`` is found in the flat netlist since the
macro model matches its instance path by words. The ``reset_all`` miss came
from the random start state: a random reset synchronizer can give a one-cycle
pulse that resets the top and arms its checks while the slices, which take
their reset two cycles later, keep their random credits. The top's checks now
arm after four cycles of reset (commit 366319f), and a rerun of gatesim passed
24 of 24. The drop at the macros' own pins fell from 0.86% to 0.48%, but the
row ends beside the macros, where the new clock buffers stand, drop 0.88% on
VDD. A trial with a BUFx6f in place of each BUFx12f, routed at four threads,
still dropped 0.84% there, so the buffers' current is not the main cause: the
row ends at the macros' corners are weakly fed. That row stays open.

The project's own checks on the routed slice passed: 9.9% SLVT cells, hold
buffers 2.13% of cell area, 62.4% utilization, 16 chains of 849 to 850 flops,
and a shift of 122,579 bits through them.

Top
===

Three changes were made before the top's tree. Synthesis gives a clock gate
at most 16 bits, because a gate over a whole bus stack was clocked about
380 ps ahead of its registers and its enable paths missed after the tree. The
layout flow's constraints give test_mode a false path and the scan ports two
functional periods, since placement had spent about 10,000 buffers on paths
that sign-off times only in shift or not at all. The repair after global
route is left out: on the overflowing channels it added 120,190 buffers until
detailed placement found no room (DPL-0036).

=================== ========== ========== ========== ======== ========== ===========
Stage               WNS (ps)   TNS (ps)   Hold (ps)  Cells    Area (um2) Overflow
=================== ========== ========== ========== ======== ========== ===========
Placed, 1d04a65     -88.4      -239.8     +2.2       62,355   9,366.3    80,102
Placed, 55e11cd     +86.8      0          +2.9       61,578   9,373.6    75,303
Global route        n/a        n/a        n/a        n/a      n/a        71,044
Routed (estimate)   -382.1     -195,561   -76.8      58,242   9,808.6    106,959 markers
=================== ========== ========== ========== ======== ========== ===========

The routed figures come from the global routes, because the extractor keeps
no parasitics of a layout with shorts (RCX-0577). Detailed routing stopped
with 106,959 markers and 25 nets without wires.

The tree meets finding R13 at SS: the top's registers are clocked at 562.5 ps
on average, and 24 BUFx2 cells ahead of the slices' clock pins leave each pin
leading them by 223.0 to 245.8 ps against the slice's 238.0 ps. A BUFx2 step
is 20 to 25 ps, so the north row stays 15 ps short. At FF a sampled boundary
path showed the top's register 9 ps later than the slice's. Hold repair after
the tree added 5,742 buffers for 2,364 endpoints, most of them on the slices'
egress outputs into the top's arrival registers, which is 4.76% of the top's
cell area.

The overflow lies where 288-bit buses meet. The table below is summed from
the placement's congestion report in 20 um bins.

=============================================== ===============================
Region                                          Cause
=============================================== ===============================
East end of the middle channel (x 320 to 353)   heads of slices 2 and 5 turn
                                                west into the last chain block,
                                                whose output turns east again
Middle channel at each column junction          288 heads from each row, 288
                                                chain wires in and 288 out
Channel between columns 0 and 1, vertical       configuration read data, heads
                                                of slices 0 and 3, scan
South margin, horizontal                        ingress stream 0 and the
                                                control units at x 100 to 124
=============================================== ===============================

Two other floorplans were placed and set aside.

* Egress pins on each slice's outer edge, with the arrival registers in the
  margin and both buffer entries and the chain registers in the middle channel
  at the x of their bit, took the junctions away but filled the middle channel
  to 95% under column 1. Its 0.57 um routing cells then had 10 to 26
  horizontal tracks, against about 450 wires at a cut, and the overflow rose to
  248,596 tracks (62.0% of the die above capacity).
* The chain multiplexers of columns 0 and 1 placed in the junction, with
  their registers east of it, halved the overflow at the junction of columns 1
  and 2, but the east end grew by the same amount (75,144 against 75,303).

Sign-off of the top
===================

A whole sign-off run of the top (-j 8, 40 minutes) was made on this GDS.
Its verdicts were these::

    PASS  lock, placement, size, design, grid, macros, bench, coverage, rtl,
          equiv, mutants, goals (12 checks)
    FAIL  structure    3 of 6 items passed (lockup latches, reserved bits)
    FAIL  crossings    9 of 13 items passed (reset synchronizers in the test
                       modes, scan data into the slices)
    FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed3: Assertion failed in
          ars_tb.dut.u_u_slice1.u_out_buf.credit_in_range
    FAIL  routing      3 of 44 items passed
          opens: 97 of 61191 signal nets open
    FAIL  drc          3 of 14 items passed (11,208 markers in the windows
                       read, 3,868 of them M4.S.2)
    FAIL  lvs          5 of 7 items passed (431 shorts, 91 opens)
    FAIL  parasitics, corners, slack, clocks, electrical, sdc, constrained,
          exceptions, power, ir: [ERROR STA-1670] parasitics/SS.spef line
          2764458, syntax error
    FAIL  levels       the slice's report says FAIL, but its RTL changed since
    FAIL  record       no row for ars_top
    figures: lines_percent=99.44 branches_percent=99.32 mutants_percent=93.33
             control_mutants_percent=95.0 synth_cells=31882 placed_cells=58255
             wire_length_um=1501021 wire_length_M7_um=704960

The structure and crossings misses were entries missing from the top's
configuration. With the lockup latches, the reserved bits and the test-mode
crossings listed, both pass (7 of 7 and 15 of 15). The gatesim misses came
from the same random start as the slice's: four random reset registers
between the top's port and a slice unit can hold its reset low for up to four
cycles, which armed the slice's checks against the top's random credits. The
slice units' checks now arm after six cycles of reset (commit 92c5d87), and
gatesim then passed 24 of 24. The routing, DRC and LVS misses are those of
the unfinished route, and the SPEF that sign-off extracts from it cannot be
read, so none of the timing, power or drop checks ran. About 705,000 um of
the 1.5 M um of wire lie on M7, most of it over the slices.

The channels cannot carry the egress path as it stands. Each column's
junction with the middle channel takes 288 wires from each side, and moving
the buffers into the middle channel fills it. Both ways out change the
architecture and are left for the next run: the top's two-entry buffers per
slice (5,184 registers in the channels) could give way to the slice's own
output buffer behind the credit return, or the chain could be split so that
no junction takes more than 288 wires in each direction.

A second whole slice run with ``--record``, on the same database and the RTL
of commit 92c5d87, passed 26 checks with gatesim at 24 of 24 and wrote 19
figures to ``runs/signoff.csv``. Its record check failed only on the pending
row that the record made stale, and ir stayed open at 0.88%.

A second whole run of the top on the same GDS, with these entries and the
pending rows in place, ended as below. Every miss is on the pending list.

::

    PASS  lock, placement, size, structure, design, grid, macros, bench,
          crossings, equiv, coverage, rtl, gatesim, mutants, goals (15 checks)
    OPEN  routing, drc, lvs (unfinished route)
    OPEN  parasitics, corners, slack, clocks, electrical, sdc, constrained,
          exceptions, power, ir (unreadable SPEF)
    OPEN  levels, record
    SIGNOFF OPEN ars_top (not signed off): 15 passed

What was not done
=================

Flat timing across the hierarchy did not run, because the top has no SPEF.
The top's route is not finished, so its timing, DRC and LVS figures are those
of an unfinished layout. The top was not recorded with ``--record``, since its route is unfinished.
