.. ===========================================================================
.. 09_top_grid_and_eco.rst : top grid over the slices, margin stacks and ECO
.. ===========================================================================

=========================================================
Run 09: top grid over the slices, margin stacks and ECO
=========================================================

The release run of run 08 (commit cf55b44) left the top open on static
drop, setup, slew and clock slew. This run read the causes from the release
run's reports, tried each fix on a copy of run 08's route where only the ECO
stage changed, and took the grid change through a whole new top route. The
RTL, the slice and its views are those of run 08.

Causes read
===========

Static drop (release run's ir reports). The drop analysis feeds a hardened
block's current into each of its supply pins at the pin's middle. Every M6
strap of a slice spans the slice, so all of a slice's current entered at its
vertical centre line, 4.7 mA a strap, and ran along M6 (1.32 ohm/um at 0.288
um) to the nearest M7 strap of its net. That strap stood 0.1 to 4.6 um away
(0.1 um for u_slice0's VDD, 4.6 um for its VSS), and the slices' pins read
9.6 to 21.5 mV, about 4.9 mV more for each um. Apart from the slices, the
drop over 11.2 mV lay in the margins' rows: 10 to 14 mV along the south and
north margins where each rail was fed every 18.8 um (pdn_thin.tcl), and up to
29.7 mV beside the 12 rail stacks that the ECO had dropped to clear router
markers. The top grid from M7 up, elsewhere, read 2 to 4 mV.

Clock slew (release run, and a trial on run 08's route). Chain 13's output
latch had been stitched among the middle channel's control region and stayed
that region's member after the ECO's hook moved it beside its port; every
legalization pulled it back into the region, 172 um from the latches' clock
buffer. Holding the hook's cells untouched (ECO_KEEP_INSTS) through both ECO
sessions left the latch in the region: sign-off's clock check read 163.9 ps
at TT against 60 on that trial.

Setup and slew (release run). The timing repair buffered by the estimated
wires of its new nets; the router then sent some of them over the slices on
M7, round the full south margin, and a BUFx2 drove 94.8 fF into a 511 ps
stage. The ingress inputs ing0_valid and ing1_valid reach the ready and count
registers of their skid buffers through the count's adder, and those
registers take the clock about 100 ps before the registers' mean arrival,
from which the port budget counts.

Changes
=======

- Grid (flow/top/pdn.tcl): the slices' own grid draws M7 straps in VSS and
  VDD pairs 0.3 um apart every 9.4 um, one pair astride each slice's centre
  line, joined to the slices' M6 straps and to the M8 straps; they take the
  place of the mesh's M7 straps over the slices.
- Margin stacks (flow/top/pdn_thin.tcl, TOP_PDN_THIN_BOXES): every strap
  feeds every rail of its net again, except in the south margin from x 100
  to 240 um, where the global route overflowed on horizontal edges in run 08.
- ECO (flow/eco_repair.tcl, flow/top.mk): ECO_KEEP_INSTS holds the moved
  scan-output cells; the hook takes a moved latch out of its placement
  region; ECO_REPAIR_ROUNDS = 2 repeats slew, setup and hold repair on the
  first round's own route; flow/top/eco_skew.tcl puts three BUFx2 before the
  clock pins of the ingress ready and count registers.

Judged at global route
======================

Both grid variants were taken from the netlist to global route after the
tree (4 threads), against run 08's 2,178 tracks of overflow on 1,825 edges:

========================================  ================  ========================
Variant                                   Overflow          Congestion, H / V units
========================================  ================  ========================
slice pairs, margins thinned as run 08    2,115 on 1,856    1,261 / 1,981
slice pairs, thinned only x 100 to 240    2,297 on 2,018    1,928 / 702
========================================  ================  ========================

Keeping the stacks moved horizontal congestion to the north and south
margins at x 240 to 250 (203 and 164 units) and the south-west corner (132),
with no new region above 300 units; the second variant went on, since the
first leaves the margins' drop as it was.

Trials on run 08's route
========================

The ECO stage alone, on a copy of run 08's routed top (8 threads), each
judged by ``signoff run --only``:

- Two repair rounds with the kept cells: setup -67.8 ps at SS (from -178.0;
  7 endpoints, now ing1_valid to u_ingress1.ing_ready), 15 slew pins at SS
  (worst 0.508 ns; from 26), no capacitance miss; clock slew 163.9 ps at TT
  (chain 13's latch back in the control region, above).
- The same with the latch taken out of its region (6 threads): both latches
  that stitching had put in the region (chains 3 and 13) stayed beside their
  ports; flow setup -72.7 ps at SS. Its clock check was stopped unfinished
  to free the cores for the whole run below, whose clock check stands for
  it.

Whole top route (commit ee429d7)
================================

From the netlist: global route after the tree 2,297 tracks of
overflow on 2,018 edges; the detailed router's four calls left 904, 466, 117
and then 0 markers (16 in run 08), with no rail stack dropped. The flow's
report on the extracted route: setup +8.2 ps at SS, hold +2.1 ps at SS and
-2.7 ps at FF, 44,448 cells, 7,632.6 um2, hold buffers 461.9 um2. Placement
and global route of this run ran at 4 threads; built again at the
Makefile's 8, every stage's database from synthesis through global route
had the same hash, so ``make`` at its default rebuilds this route.

The ECO stage (``make eco-top``) then moved the 14 output latches (chains 3
and 13 out of the control region), put three BUFx2 before the clock pins of
the six ingress ready and count registers, repaired in two rounds (746 and
163 nets routed again, 0 markers after each) and in the fast-corner hold
session, and ended with the flow's report at setup -7.6 ps at SS
(ing0_ready, whose register the skew buffers now clock later), hold +7.8 ps
at SS and +10.1 ps at FF, 45,208 cells by the flow's count and 0 markers. The ECO's own timing,
which reads the layout SDC again on the extracted tree, showed -377.6 ps at
SS on two of the slices' scan outputs that pass through the top
(scan_out[102] and [45]); the whole run below found them too, in shift.

At commit 2c695da, ``make eco-top`` on the same route wrote the same final
netlist and DEF, byte for byte, so the later commits keep this layout.

Sign-off of the whole run
=========================

``signoff run signoff/ars_top.toml`` on that layout (8 cores) ended SIGNOFF
OPEN with 25 checks passed (among them routing, DRC, LVS, grid, crossings,
power and gatesim) and ir, slack, clocks, electrical and record open, each in
``signoff/pending``::

    slack       setup -29.8 ps at SS in func, capture and bist (3 endpoints,
                stream 0's hop into column 1 and stream 1's into column 2);
                shift -281.6 ps at scan_out[102] and -251.7 ps at
                scan_out[45]; hold met (+3.7 ps at FF)
    electrical  22 slew pins at SS (worst 0.871 ns), no capacitance miss
    ir          2.39% on VDD (16.7 mV at rebuffer13488, 119.8, 2.7 um),
                1.94% on VSS (13.6 mV in the middle channel); slices' pins
                8.8 to 13.0 mV
    clocks      clock slew met; port skew 74.5 ps on core_clk (the skew
                buffers' registers) and 109.3 ps on cfg_clk (12 u_axi
                registers behind a BUFx3 on a 9.8 fF wire)
    figures     power 346.7 mW, placed cells 45,799, all levels 312,695,
                clock latency 633.2 ps, wire 1,233 mm, 638,761 vias

The verdict lines of that run's log, as printed (8 cores, 44 minutes)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  crossings    15 of 15 items passed, 256 s
    PASS  macros       7 of 7 items passed, 496 s
    PASS  parasitics   3 of 3 items passed, 532 s
    OPEN  electrical   13 of 25 items passed, 538 s
    OPEN  slack        79 of 84 items passed, 542 s
    PASS  corners      17 of 17 items passed, 542 s
    PASS  coverage     3 of 3 items passed, 619 s
    PASS  routing      6 of 6 items passed, 631 s
    PASS  bench        16 of 16 items passed, 685 s
    PASS  power        4 of 4 items passed, 693 s
    OPEN  ir           0 of 2 items passed, 871 s
    PASS  lvs          7 of 7 items passed, 905 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  exceptions   3 of 3 items passed, 1554 s
    OPEN  clocks       38 of 44 items passed, 1555 s
    PASS  constrained  33 of 33 items passed, 1555 s
    PASS  sdc          43 of 43 items passed, 1557 s
    PASS  mutants      2 of 2 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 2638 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN ars_top (not signed off): 25 passed; open: ir, slack,
      clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
      faults

Against the release run, static drop fell from 4.24% to 2.39%, setup from
-178.0 to -29.8 ps at SS in func, slew misses from 26 pins to 22 with no
capacitance miss, clock slew passed, and the route needs no dropped stack.
The shift outputs, which passed in the release run, now fail: the slices'
scan outputs at the middle channel drive their top wire to a buffer placed
40 to 70 um away, which placement and the ECO left as they were.

``make signoff`` on the same layout passed every project check but flat
timing (setup -16.2 ps at SS in func, -333.8 ps in shift; hold -23.3 ps at
SS and -20.9 ps at FF at the ports); top hold buffers 6.43% of its cell area
against 7%, SLVT 1.6%.

Trials after the whole run
==========================

Each on a copy of the whole run's route before its ECO stage, with one skew
stage:

- Two more hooks: ``eco_pin_buffers.tcl`` put a BUFx4 at 52 of the slices'
  108 scan outputs whose first load stood over 20 um away, and
  ``eco_clock_buffers.tcl`` made the two BUFx3 on cfg_clk's longest wires
  BUFx12f. With two repair rounds the whole sign-off run read shift -60.6 ps
  at scan_out[102], core_clk port skew met, but setup -474.9 ps at SS (31
  endpoints; the second round's 2,258 rerouted nets left rebuffer22749
  driving 110.7 fF over the slices), 41 slew pins and 3 capacitance misses,
  cfg_clk port skew 122.0 ps and clock slew 64.8 ps at TT; with one repair
  round, setup -364.5 ps and 36 slew pins.
- The clock hook in a second form: it takes out each buffer that drives one
  far clock gate alone in cfg_clk's tree (two BUFx3, 55.1 and 41.3 um from
  their gates) and connects the gate to the buffer's input net, with one
  skew stage and two repair rounds, without the pin buffers. Sign-off
  (``--only clocks,slack``): port skew met on both clocks, clock slew 62.8 ps
  at TT at the 12 result registers against 60, setup -212.4 ps at SS on one
  of stream 0's hops (a new detour).
- The same, with the bypassed gate made an ICGx4: the whole sign-off run,
  stopped before drc, mutants and the record, passed clocks (its pending row
  then had nothing to hold), read setup -17.0 ps at SS (1 endpoint), shift
  -281.0 ps, 17 slew pins and no capacitance miss, but drop 4.23% on VDD
  (29.6 mV at rebuffer13514) and 2.75% on VSS: the repair route had left 5
  router markers, and clearing them dropped ten rail stacks at x 127.9 and
  132.6 um in the south margin and at x 226.6 um in the middle channel.
- The same again with the marker rounds routing the markers' nets once with
  every stack in place before dropping any (flow/eco_repair.tcl now does
  so): the 5 markers cleared with no stack dropped, but one of stream 0's
  hops into column 1 detoured, a BUFx2 driving 86.5 fF, and the flow read
  setup -220.5 ps at SS; no sign-off run was made on it.

- The router's own routed-timing repair (its command is named in tools/):
  on the whole run's ECO result it inserted 7,698 buffers in 5,553 nets for
  297 slew misses and 1,162 long wires, and its first detailed-routing pass
  had 208,464 markers; it was stopped after two minutes and is not used.

Both hooks stay in the flow, off (``TOP_ECO_PIN_BUFFERS``,
``TOP_ECO_CLOCK_BYPASS``), and the top keeps the whole run's settings: the
trials closed the clock check only where the crowded south margin cost
either rail stacks or a detour, and each ECO reroute in that margin moves
the detours from net to net.

Three well-founded attempts each have now been made on the top's drop (run
07's mesh, run 08's straps and thinning, this run's slice pairs and margin
stacks) and on its setup and slew (run 08's ECO slew step, this run's
repair rounds and grid, the hooks above); what remains is listed in
``signoff/pending`` with its cause.
