.. ===========================================================================
.. 10_scan_wires.rst : one buffer on each slice scan wire across its slice
.. ===========================================================================

================================================================
Run 10: one buffer on each slice scan wire across its slice
================================================================

Run 09's whole sign-off run left the top's shift outputs 281.6 ps short at
SS (``scan_out[102]`` and ``[45]``), and its global route overflowed most at
the west ends of columns 1 and 2 in the south margin. This run read the
cause of both in the placement, changed the placement hook, and took the
top from the netlist through a new route, ECO stage and whole sign-off run.
The RTL, the slice and its views are those of run 08.

Cause read
==========

The 216 slice scan wires (``scan_in[121:14]`` and ``scan_out[121:14]``)
each join a slice scan pin, which faces the middle channel on every slice,
to a port on the south edge straight below it, so each crosses a south
slice on M7. Traced from the ports in run 09's final database, these wires
carried 624 buffers (up to eleven BUFx2 on one wire), and about 170 of the
216 had buffers in the channels between columns (x about 9, 123 and 238 um)
or at the margins' far ends: the wire ran from the slice pin along the
middle channel to the channel between columns, down that channel, and back
east along the south margin to its port. Each column's scan wires thus added
tens of horizontal wires to the south margin from x 123 to 155 um and from
x 238 to 270 um, the two places where run 09's global route overflowed
most, and ``scan_out[102]`` ran through eleven BUFx2 (0.55 ns) after the
slice had driven 32.7 fF itself.

The placement's detour hook (flow/top/detours.tcl) did not move these
buffers: it finds a net's channel from the y of its driver, and a slice pin
stands 0.04 um inside the slice's halo, so no channel was found; and a
buffer counts as beside its tree when it lies within the box of the tree's
pins, which includes the buffers' own outputs. Both rules stay as they are
for the other nets; this run changes only the scan wires.

Change
======

``flow/top/scan_ports.tcl`` (sourced by detours.tcl before its
legalization, in both of its calls) takes every buffer off each slice scan
wire and puts one BUFx12f on it: beside the slice pin in the middle channel
for a scan output, whose buffer and nets it keeps from later repair, and
beside the port in the south margin for a scan input, whose wire stays open
to hold repair. Each BUFx12f drives the straight M7 wire across the slice.

Judged at placement and global route
====================================

From the netlist (8 threads, commit db4c64b with this change):

==================================  ==================  ==================
Figure                              Run 09              Run 10
==================================  ==================  ==================
Buffers on the slice scan wires     624                 216
Cells after placement (flow)        49,508              49,101
Setup at placement, SS (flow)       +91.6 ps            +66.5 ps
Overflow after the tree             2,297 on 2,018      2,055 on 1,770
South margin x 120-140, H units     380                 221
North margin x 240-260, H units     348                 443
East margin x 340-360, y 180-220    473 + 187 (V)       403 + 294 (V)
==================================  ==================  ==================

The hot spot at the west end of column 1 in the south margin fell by 42%;
the one at the west end of column 2 in the north margin, where stream 1's
hop passes column 2's register band (256 of the 405 nets crossing x = 247
um there are the hop's inputs to ``u_xbar.u_stream1_column2.flit_data``),
grew by 27%.

Route, ECO stage and sign-off
=============================

The detailed router's five calls left 831, 215, 119, 15 and then 0 markers,
with no rail stack dropped. The flow's report on the extracted route: setup
-206.3 ps at SS (three paths, each on a net that the router sent round a
congested margin, such as ``u_egress.u_arb.out_grant[3]`` behind a BUFx5
driving 100.7 fF), hold -3.6 ps at SS and -5.0 ps at FF.

The ECO stage (``make eco-top``) repaired in two rounds (682 and 108 nets
routed again; 16 markers after the first, cleared by dropping four VSS rail
stacks at x 226.6 um in the middle channel) and in the fast-corner session, and ended with the flow's report at setup -32.6 ps at SS (a top chain's
output latch on a shift path, which sign-off times at 5 ns) and -8.4 ps on
stream 0's hop into column 1, hold +22.8 ps at SS and +8.4 ps at FF, 45,055
cells and 0 markers. ``make equiv-top-final`` proved the final netlist equal
to the RTL. The ECO's repairs buffered four scan input wires again along
the channels between columns (three or four buffers each); the other 212
scan wires kept their one buffer.

At commit cd9080b, ``make eco-top`` on the same route wrote the same final
netlist and DEF, byte for byte. The route itself was made from a checkout of
commit db4c64b with the change that commit cc882c0 holds.

``signoff run signoff/ars_top.toml`` on that layout (8 cores, 45 minutes,
flow of commit cc882c0) ended SIGNOFF OPEN with 25 checks passed and ir,
slack, clocks, electrical and record open::

    slack       setup -69.0 ps at SS in func, capture and bist (5 of 26,360
                endpoints; u_ingress0.head_data[276] to
                u_xbar.u_stream0_column1.flit_data[276]); shift met at all
                three corners (+115.5 ps at SS); hold -0.3 ps at FF on one
                endpoint (u_slice3/cfg_rdata[5] to u_axi.rdata_return[3][5])
    electrical  40 slew pins at SS (worst 1.097 ns at
                u_xbar.u_stream1_column2.flit_data[262]/D), one
                capacitance miss (rebuffer13571/Y, 96.3 fF against 92.2)
    ir          2.32% on VDD (16.2 mV at rebuffer21659, 117.6, 3.8 um),
                1.84% on VSS (12.9 mV at rebuffer12995, 121.4, 2.4 um);
                slices' pins 8.8 to 13.0 mV
    clocks      port skew 130.2 ps on core_clk (u_ingress0.entry_count[1],
                0.732 ns against the mean 0.602) and 106.7 ps on cfg_clk
                (u_axi.result_code[0]); clock slew 62.3 ps at TT on 23 pins
                (u_ingress1.error_count[1]/CLK)
    figures     power 346.3 mW, placed cells 45,646, all levels 312,695,
                register clock arrival 602.0 ps (core_clk) and 681.8 ps
                (cfg_clk) at SS, wire 1,233 mm, 626,961 vias

The verdict lines of that run's log, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  bench        16 of 16 items passed, 339 s
    PASS  parasitics   3 of 3 items passed, 389 s
    OPEN  electrical   1 of 25 items passed, 392 s
    PASS  corners      17 of 17 items passed, 399 s
    PASS  macros       7 of 7 items passed, 408 s
    OPEN  slack        77 of 84 items passed, 409 s
    PASS  coverage     3 of 3 items passed, 461 s
    PASS  crossings    15 of 15 items passed, 492 s
    PASS  power        4 of 4 items passed, 609 s
    PASS  lvs          7 of 7 items passed, 746 s
    PASS  routing      6 of 6 items passed, 860 s
    OPEN  ir           0 of 2 items passed, 924 s
    PASS  rtl          6 of 6 items passed, 925 s
    PASS  gatesim      24 of 24 items passed, 992 s
    PASS  exceptions   3 of 3 items passed, 1491 s
    OPEN  clocks       28 of 44 items passed, 1492 s
    PASS  constrained  33 of 33 items passed, 1492 s
    PASS  sdc          43 of 43 items passed, 1494 s
    PASS  mutants      2 of 2 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2714 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN ars_top (not signed off): 25 passed; open: ir, slack,
      clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
      faults

Against run 09: the shift outputs now pass (from -281.6 ps), the drop fell
from 2.39% and 1.94% to 2.32% and 1.84%, and the top places 153 fewer cells;
setup at SS in func fell from -29.8 to -69.0 ps, slew misses rose from 22
pins to 40 with one capacitance miss, hold missed by 0.3 ps on one
endpoint, and the clock check lost its clock slew and read 130.2 ps of
port skew on core_clk (74.5 in run 09). The new misses lie on nets that the
router sent round the crowded margins: ``net13571`` runs 338.9 um on M7,
over ``u_slice1`` to the middle channel and back, for a 13 um hop in the
south margin, and ``net9462`` runs 337.0 um on M7 for stream 1's hop into
column 2's register band. The top keeps this run's layout, since its
shift outputs pass and the other misses move from net to net with each
route of the same crowded margins.

``make signoff`` on the same layout (commit 365f268) passed every project
check but flat timing: the routed scan shift through all 122 chains of the
top and slices (194,198 bits) and all 18 slice chains, the routed BIST
through the TAP with and without a planted fault, the four-state reset, the
chain lengths (14 top chains of 803 to 804 flops), SLVT 2.4% and top hold
buffers 6.77% of its cell area against 7%. Flat timing read setup -32.6 ps
at SS in func (a top chain's output latch, ``scan_lockup_1_out``) and
-22.5 ps at ``ing0_ready``, shift +66.4 ps (-333.8 ps on run 09's layout),
and hold -21.1 ps at SS and -21.2 ps at FF at the configuration inputs.
Run again from a clean checkout of commit 2718a92 (with ``build/`` holding
this run's databases), ``make signoff`` gave the same verdicts and figures,
built the 23 hand-off views with their manifest, and left the checkout
unchanged.

Two readings from this run bear on the ECO:

- On ``net13571``'s stage, the flow's extraction gave 497.6 ps (driver
  129.9, wire 218.3, load 149.4 with 0.785 ns of input slew) and sign-off's
  570.3 ps (81.6, 314.2, 174.5 with 0.995 ns), with nearly equal totals
  (5,075 against 5,097 ohm, 91.2 against 95.7 fF): on such long detours
  the ECO's own extraction reads 60 to 70 ps better than sign-off, which is
  why the flow's -8.4 ps on that path became -69.0 ps at sign-off.
- The four VSS rail stacks dropped at x 226.6 um lie at the middle
  channel's end of the control region; the VSS drop moved from there to the
  south margin.

Trials
======

- The clock-gate bypass of run 09 (``TOP_ECO_CLOCK_BYPASS = 1``, one skew
  stage) on this run's route (6 threads): its first repair route still had
  150 markers after 15 minutes of the router, and it was stopped.
- A late wire derate of 1.45 on data paths in the ECO's first session
  (``TOP_ECO_NET_DERATE``, after the reading above; 1.05 is the SDC's own),
  on this run's route: the repair saw 25 endpoints within 10 ps of setup
  (6 without it) and routed 676 nets again, and its second round's 66
  rerouted nets left the flow's derated setup at -503.8 ps at SS, on a new
  detour. Not kept; the option stays at the SDC's 1.05. A first form that
  derated clock wires too put 4,187 hold endpoints within 5 ps and was
  stopped at once.
- The scan wires with a non-default rule of double width and spacing on M7
  (to bring the 0.347 ns of slew at ``u_slice1/scan_in[13]``, on a
  straight 168.5 um M7 wire from a BUFx12f, under the slice pin's 0.305
  ns): from the netlist, the global route overflowed 4,257 tracks (959
  units at x 120 to 140 um in the south margin), and the detailed
  router's three calls left 3,971, 2,796 and 2,616 markers. The run was
  stopped before the ECO stage, and the rule is not used.
