.. ===========================================================================
.. 12_release.rst : slice abstract, flat timing, make signoff and release 1.1
.. ===========================================================================

=========================================================
Run 12: the top's drop, make signoff and release 1.1
=========================================================

Run 11 left the top open on its static drop at the slices' supply pins
(``signoff run --only ir`` with the slices' recorded power, layout of commit
cc380eb)::

    OPEN  ir  drop/VDD: 1.909 % (at most 1.6), 13.4 mV at u_slice1
              drop/VSS: 1.7267 % (at most 1.6), 12.1 mV at u_slice5

with flat timing 0.47 ps short of hold at FF at one AXI input, no whole
``make signoff`` from a clean checkout and no release run. This run took the
drop change that the specification planned (section 8.1, change 5), mended
the flat timing check, ran ``make signoff`` from a clean checkout twice and
made the release runs of release 1.1. The RTL, the constraints and both
layouts are those of run 11: the final DEFs of both levels built in this run
equal run 11's.

Static drop at the slices' pins
===============================

The check feeds a block's current at the middle of each of its supply pin
shapes. Each slice M6 strap was one shape, so every middle lay on the
slice's centre line and each slice's 77 mA entered the top's mesh along one
line. The slice draws that current along the whole strap, and the top's M7
straps of each net cross the strap every 9.4 um, so the abstract now gives
each strap as 11 abutting shapes of 9.504 um, one to each crossing
(``flow/abstract.tcl``, ``SUPPLY_PIN_PIECES`` in ``flow/slice/config.mk``;
commit 5f1e3c0). No pair of the top's M7 straps stands over a boundary
between two shapes. The slice's database, DEF and GDS keep whole straps, and
no metal changed.

A trial first split the straps of run 11's LEF by script and ran the top's
IR check on run 11's layout with it (``--only ir``, 6 minutes)::

    FAIL  ir  drop/VDD: 1.0514 % (at most 1.6), 7.36 mV at input1062 (0.405, 132.84)
              drop/VSS: 1.1573 % (at most 1.6), 8.1 mV at clkbuf_leaf_32_core_clk (8.748, 157.95)
              pending/*: nothing fails under the pending row ars_top:ir: remove the row

Both worst cells stand in the west margin beside the chain band of
``u_slice0``. The check's voltage report gives each slice instance's supply
terminal at most 2.1 mV on VDD (``u_slice0``) and 1.9 mV on VSS
(``u_slice3``). The grid, macros and levels checks passed on the split
abstract, and the abstract that the flow then wrote was the same file as the
trial's. The whole top run below read the same drop.

Flat timing
===========

The flat check read 0.47 ps of hold missed at FF at ``s_axi_araddr[10]``
on the top built at 6 threads in run 11. A first attempt gave the top ECO's
fast-corner session 12 ps of hold margin instead of 10 (commit 5f1e3c0): the
first ``make signoff`` from a clean checkout of that commit built a top whose
hold buffers came to 7.66% of its cell area against the 7% limit (check
``hold-top``), and the run was stopped; the margin went back to 10 ps
(commit 9308d72). On the top built at 8 threads with 10 ps (the same DEF as
run 11's final one) the check as it stood read hold +1.96 ps at FF.

Reading the paths showed why the check and the ECO stage differed by about
8 ps at the AXI inputs: each SDC picks its port budgets' reference register,
the one nearest the mean clock arrival, as it is read, and the check read
the parasitics after the SDCs. Its cfg_clk budgets at FF counted from
``u_axi.access_wdata[0]``, chosen on arrivals without wires (116.7 ps), 7.7
ps ahead of ``u_axi.result_data[30]`` at 228.4 ps, which sign-off's effective
SDC and the ECO stage both name. Read before the SDCs in one session with
the four modes as scenes, the scenes after the first timed without
parasitics (hold -22.8 ps in shift at SS, a failing run that is kept in this
record). The check now runs one session for each corner and mode, four side
by side, with the parasitics read first, and logs each clock's reference
register (commit 4ed897c)::

    func     slow        -0.00         0.00      21.02         0.00
    shift    slow        63.14         0.00      21.02         0.00
    func     fast        71.00         0.00       6.86         0.00
    shift    fast       203.58         0.00       6.86         0.00
    flat timing: PASS: 4 modes at 2 corners, no negative slack

(capture and bist read as func; 103 s in all, against 300 s before). At FF
every mode's cfg_clk budgets count from ``u_axi.result_data[30]``, as in
sign-off; at SS the check picks ``u_axi.result_data[11]`` and sign-off
``u_axi.result_data[30]``, both beside the mean. The ``flat_timing`` row was
removed.

make signoff from a clean checkout
==================================

``make signoff SIGNOFF_RUN_ARGS=--record`` (commit c6a753c added the
variable) ran from a clean clone of commit 263391f with an empty build
folder and an empty HOME, at 8 threads, in 71 minutes: the layout of both
levels in 7 minutes (the slice with its ECO stage and views, then the top
through its ECO stage), the slice's whole run (25 minutes), the top's (33
minutes, drc last), then the project's checks.

The slice ended ``SIGNOFF PASS ars_slice: 28 passed`` (frozen, antenna,
rebuilt, levels, faults and record not applicable; its 19 figures equal
those recorded in run 11). The top ended::

    PASS  slack        84 of 84 items passed
    PASS  electrical   25 of 25 items passed
    PASS  clocks       44 of 44 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ars_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures  power 346.4 mW, placed cells 22,729, all levels 309,318,
             setup slack 0.0 ps, hold slack +1.1 ps (FF), static drop
             1.05% on VDD and 1.16% on VSS, register clock arrival 447.4 ps
             (core_clk) and 451.5 ps (cfg_clk) at SS, port-register skew
             15.5 ps (core_clk) and 28.6 ps (cfg_clk) at SS, clock slew
             40.4 ps at TT

Of the project's checks, SLVT share (11.4% and 5.3%), hold-buffer area
(3.54% and 6.35%), utilization and channels, chain lengths (18 chains of 865
to 866 flops and 7 of 782), routed scan shift through every chain (140,573
and 145,816 bits), flat timing and clock slew passed, and the views were
built (23 of 23). The reset and BIST checks failed: the gate-level bench
still read the slice's ``in_credit``, which revision 2 had replaced by
``in_credit_row`` and ``in_credit_cross``, so it did not compile, and these
four checks had not run on revision 2 since commit 8b77428. The bench now
judges both credits, the exchange output's valid and the chain stage's
destinations after reset (commit e9abfbe); on run 11's final netlists
reset-rtl, reset-netlist, bist and bist-fault then passed (3,756 cycles
judged, the planted macro fault read as fail bits 040000).

A second ``make signoff`` from a clean clone of commit e9abfbe, without
``--record``, ran in 76 minutes, alongside the release runs below for its
first 20, and exited 0::

    SIGNOFF PASS ars_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ars_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (record 21 of 21 and 22 of 22 items, the figures as recorded above)
    reset-rtl, reset-netlist, bist, bist-fault: PASS
    flat timing: PASS: 4 modes at 2 corners, no negative slack
    views: wrote build/views/MANIFEST.rst with 23 of 23 views

and every other project check as in the first run. Its clock-slew check
passes with nothing to judge: it holds the clock-path transition limits that
the SDCs set, and they set none, so the figure that holds clock slew is
sign-off's clocks check (40.4 ps at TT against 60 ps).

Release runs
============

The first release runs were made in the clone of commit 263391f, side by
side with the second ``make signoff``. The slice's (at 263391f, -j 6, 68
minutes) ended ``SIGNOFF PASS ars_slice: 29 passed`` with the record's 21
items compared. The top's (at commit c52b4dc, once its figures had been
recorded) was killed by the kernel's out-of-memory killer after 19 minutes,
with three sign-off runs on the machine and 7.5 GB in its own process, and
gave no verdict.

In the clone of commit e9abfbe, on the build of its ``make signoff`` run,
the top's release run (-j 8, 18 minutes) ended ``SIGNOFF FAIL ars_top (not
signed off): 28 passed; failed: mutants, drc``: both stopped on "No space
left on device" when the disk filled with the build folders of earlier runs'
experiments, and the slice's release run beside it stopped at its third
check for the same reason. Those folders were removed, and both release runs
were made again side by side (-j 7 each)::

    SIGNOFF PASS ars_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
             (56 minutes; record 21 of 21 items, mutants 2 of 2, drc 3 of 3)
    SIGNOFF PASS ars_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
             (53 minutes; record 22 of 22 items, ir 2 of 2, drc 3 of 3)

Both reports carry ``"release": true`` and the verdict PASS. Release 1.1 is
commit e9abfbe; the commits after it change documents and the pending
list's reasons only.

Clock-pin lead
==============

Measured on the final top with its SPEF, one corner a session, against the
mean clock arrival of the top's registers (5,474 on core_clk):

====== ============== ============== ==================== =================
Corner Top registers  Slice pins     Lead                 Slice insertion
====== ============== ============== ==================== =================
SS     467.4 ps       171.5-194.5 ps 272.9 to 295.9 ps    297.2 ps
FF     226.9 ps       87.5-106.1 ps  120.8 to 139.4 ps    164.2 ps
====== ============== ============== ==================== =================

The lead is balanced at SS; at FF the slices' registers are clocked 25 to 43
ps after the top's, which sign-off's slack checks hold at every corner.

CI
==

Replays of ``.ci/run`` on a clean clone with an empty HOME passed at commit
c6a753c in 17 minutes and at commit bf86424 in 20.5 minutes (alongside a
sign-off run); the later commits change documents only.

Not run or not checked
======================

The slice's own IR check feeds its grid over all its M6 pins and is
unaffected by the abstract; the top's figure rests on the abstract's pin
shapes, fed at their middles, and no analysis of the two grids as one was
made. The cause of the difference between the check's 2.1 mV at the slices'
terminals and the specification's estimate of 6.5 mV at the west end of
``u_slice0`` was not traced. The global route's 2 tracks over the adjusted
capacity were not worked on in this run.
