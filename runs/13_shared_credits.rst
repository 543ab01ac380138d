.. ===========================================================================
.. 13_shared_credits.rst : shared credits, capture reset, bump array, release
.. ===========================================================================

==============================================================
Run 13: shared ingress credits, capture reset and bump array
==============================================================

Release 1.1 (commit e9abfbe) had two defects in the RTL, and two of the
project's checks were weaker than the requirements. With each stream
feeding the three slices of its own row, the engine did 29.5 FP32
accumulations a cycle against 48. A configuration reset in scan capture
left the AXI4-Lite slave half reset. The top's IR check was fed from two
offset bump grids whose neighbouring bumps stood 35.4 um apart, and CI's
routed check let any negative slack pass once a pending row of its kind
existed. This run mended the RTL of the top, added the tests, fed the IR
check from a 50 um bump array, changed the top grid where that array then
missed, tightened the routed check, corrected three written reasons, and
laid out and signed off both levels again. The slice's RTL is that of release 1.1, and
its whole run's figures equal those recorded in run 12, but for the two new
bench figures.

Ingress credits
===============

Each stream held two credits for each slice (``CREDITS = 2`` in
``ars_ingress``), and the credit loop is 9, 11 and 13 cycles in columns 0,
1 and 2, so one stream alone fed a slice at one flit per 4.5, 5.5 and 6.5
cycles. A stream's head blocks, so the whole stream ran at the rate of its
slowest slice. The four credits of each slice are now shared by both
streams (commit 5dfa319). The credit return joins a slice's two credit pins,
of which at most one is 1 in a cycle, brings the credit west through the
same registers as before and keeps one count per slice. A dispatcher's
request comes from its head and pacing registers only, and the shared count
opens each stream's dispatch from the count, the other stream's request and
a last-taker bit, so that neither decision waits for the other. A tie at one
credit goes to the stream that did not take the most recent credit. The
slice is unchanged, so its staging FIFO still holds four entries and the
merge point still records the stream of each entry.

The testbench's rates run measures both cases of the issue in its
single-stream and random-order phases (commits 5dfa319 and 03d7be1):

=================================== ============== ============== ===========
Figure (accumulations a cycle)      Before (HEAD   After          Bar
                                    of release)
=================================== ============== ============== ===========
Each stream on the three slices of  29.53, FAIL    48.00          47.5
its own row (simulator, seed 1)
Each child's sweep in a random      28.69          32.92, and     printed
order, fan-in 2 (simulator, seed 1)                34.3 in
                                                   sign-off's
                                                   bench
Workload (sign-off's bench)         47.99          47.99          47.5
=================================== ============== ============== ===========

The change got the review that an architecture change needs (design review
rows R25 to R29). Its cycle model matched the RTL on the seven slot orders
run in both and showed that the interface's claim of 48 for any order with
equal shares was false: a pair of 12-flit orders that give each slice one
flit in every six of each stream transfers 1.41 flits a cycle, and pairs of
repeated slices 1.33. The interface now claims the rate where each stream
repeats a fixed order of the slices that it feeds, gives the pacing limit
and the random-order figure, and states the tie rule exactly. The top's
worst path through the shared counts has +126.6 ps of setup slack at SS
(layout of commit 5dfa319, flow's own report).

Sign-off's mutation run on this RTL left a survivor in the new unit, line
77 of ``ars_credit_return.sv``: ``plenty[1]`` stuck at 0, with which two
heads waiting for slice 1 with two or more credits free go one cycle apart
and the block order stays the same. Two tests answer it (commit 47f1cb4).
The slice-pin monitor of ``make bench-monitor`` now models both dispatchers
cycle by cycle from the documents and checks the dispatch registers and both
ready outputs every cycle; copies of the RTL with that mutant, with the tie
rule inverted, or with stream 1 winning after both took, fail 9, 9 and 6 of
its 12 runs. Sign-off's own mutation run uses the bench without the monitor,
which reaches inside the design, so the plain bench's reset_core run now
ends with twelve flits of each stream back to back after a core reset, both
heads wanting each slice twice in the same cycle with credits free, and
requires ready to stay 1 for 13 cycles; copies with ``plenty[k]`` stuck at 0
fail for every k. The mutation figures of the whole runs are in the table at
the end.

Configuration reset in scan capture
===================================

The divider cleared its toggle on the configuration reset in every mode,
and test mode masked the gate's hold-open term, so in capture cfg_clk had
no edge for the whole reset. The slave's cfg_clk registers, whose resets are
synchronous, kept their state while its core_clk registers were cleared, and
the request and response toggles fell out of step. The toggle is now cleared
only outside test mode, so cfg_clk goes on dividing by two through the reset
and keeps its phase (commit 5dfa319). The configuration reset run ends with
sixteen resets in capture, at both cfg_clk phases, each followed by an ID
read and a FANIN write presented together and a read-back, and the bench
fails when cfg_clk stops in capture. On the RTL of release 1.1 that run
stops at the bench's limit of ten failures, all from cfg_clk stopping in the
run's capture resets; with that check taken out of a copy of the bench, the
slave's assertion ``one_access_at_a_time`` fired in round 7 and every later
slice access ended with SLVERR.

Testbench runs
==============

Sign-off's design check allows twelve bench runs. The first whole slice run
of this RTL, with the three new runs of their own, failed it (``bench/runs:
15 runs (at most 12)``) and was stopped. The fan-in 1 run became the rates
run, and the capture rounds close the configuration reset run (commit
03d7be1), with the checks unchanged.

Bump array and top grid
=======================

The power-sources step now places one bump grid of 50 um pitch from
(24.2, 24.47) um with VSS and VDD alternating along every row and column:
25 VSS and 24 VDD bumps with 568 and 408 feed points, every pad inside the
die (commit 01b8f43). Its script fails when two bumps of either net stand
closer than the pitch; with ``--pitch 25 --min-pitch 50`` it failed.

The first whole top run on this map (layout of commit 5dfa319) failed the
drop::

    FAIL  ir  drop/VSS: 1.8419 % (at most 1.6), 12.9 mV at
              u_ingress0.flit_data[263]$_DFF_P_ (8.613, 164.97)

The voltage map rose by 6 to 7 mV across the 10 um west margin at every
height from 140 to 240 um, from about 4 mV at x = 0 to 10 to 12 mV at x =
8 um. The mesh leaves one strap of each net in each vertical margin, VSS at
x = 1.0 um and VDD at 5.7 um in the west margin, so the ingress registers
on the margin's east side drew up to 9 um of M1 and M2 rail from their VSS
strap. The east margin showed the same on VDD (10.3 mV at x = 352.6 um,
beside the VSS strap at 348.8 um). Two trials with the slices' power moved
the array to an 8 by 8 alignment from (1.7, 2.0) um, so that bump columns
stand over both margins, with either net first: VSS read 1.78% and 1.76%, so
the distance to the bumps was not the cause.

The top grid now has one more VSS strap at x = 9.2 um in the west margin
and one more VDD strap at x = 352.6 um in the east margin (commit 2e1b410).
On that layout the check, with the slices at their whole run's 55.8 mW,
read 1.42% on VDD and 0.86% on VSS (``--only ir``); the whole run below
gives the figures of record.

Routed check and written reasons
================================

``scripts/check_routed.py`` looked a miss up by the key
``<level>_routed_<kind>`` alone. A row now begins with its bounds (commit
76d3719), and ``slice_routed_setup`` reads ``at slow down to -0.5 ps on
flit_out_data[134]``. The issue's case, a slice summary with setup WNS -85.0
ps at slow and -40.0 ps at fast against that row, failed with exit 1, as did
the old row's text, a worst endpoint renamed in the path report and a TNS of
-3.5 ps; the routed slice of this run passes. Three exception reasons were
corrected (commit 4a2d2f8): hold on trst_n, the BIST start crossing and the
layout's scan multicycles.

Layout
======

Both levels were built at 8 threads. The slice's flow reads the same as in
run 12 after its ECO stage (setup -0.5 ps at SS on ``flit_out_data[134]``,
the pending row ``slice_routed_setup``, 0 markers), and its sign-off figures
equal those recorded in run 12. The top's figures before and after this
run are listed below, from the whole sign-off runs of run 12 and of this run
(layout of commit 2e1b410) and the flow's own reports.

=================================== ================ ================
Item                                Run 12           Run 13
=================================== ================ ================
Synthesized cells of the top        11,160           11,196
Placed cells (sign-off count)       22,729           22,792
Cells of all levels                 309,318          309,354
Scan flops of the top, chains       5,474, 7 of 782  5,456, 7 of 779
                                                     to 780
Setup, hold (sign-off, SS and FF)   0.0, +1.1 ps     0.0, +4.3 ps
Flat timing hold, SS and FF         +21.0, +6.86 ps  +16.85, +6.86 ps
Static drop, VDD and VSS            1.05%, 1.16%     1.42%, 0.86%
                                    (two offset      (one 50 um
                                    grids)           array)
Power of the block                  346.4 mW         346.6 mW
Port-register skew, SS, core; cfg   15.5; 28.6 ps    30.7; 10.2 ps
Register clock arrival, SS, mean    447.4; 451.5 ps  404.8; 430.6 ps
Clock slew, TT                      40.4 ps          31.9 ps
Hold buffers (project check)        6.35%            6.59%
SLVT share (project check)          5.3%             4.2%
Global route after the tree         2 edges flagged  2 edges flagged
Router markers, first call          0                0
=================================== ================ ================

The global route after the tree and its repairs flags the same two places as
in run 12 (row ``top_global_route``), and the detailed router left 0 markers.
The picture in ``doc/images/top_routed.png`` is of this layout.

Sign-off runs
=============

The whole runs ran in the build folder of this run, the slice's first at
commit 47f1cb4 and then the top's at commit 79ed0db, which adds only the
generated chain definitions and pictures, both with ``--record``::

    SIGNOFF PASS ars_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
             (mutants 93.3% of all and 100% of control; survivors 17 and 20, the two of run 07)
    SIGNOFF PASS ars_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
             (ir 1.4190% on VDD, 9.93 mV at FILLER_107_7 (0.405, 29.16), and 0.86271% on VSS;
              mutants 100% of all and 95% of control, survivor 111)

Survivor 111 is ``write && hit_fanin0`` stuck at 1 in ``u_slice0``'s
ERR_FANIN0 counter, which no run had reached, since no run dropped a flit at
fan-in 0 in ``u_slice0``. The configuration run now drops two flits at
fan-in 0 in every slice and reads each ERR_FANIN0 (commit 8f8458c); with the
mutant in ``u_slice0`` alone the earlier bench passes and the new one fails.
The project's checks ran on this build and passed: SLVT share, hold-buffer
area, utilization and channels, chain lengths, routed scan shift through
every chain (140,573 and 145,690 bits), reset and BIST benches on the final
netlists, flat timing and clock slew (with nothing to judge, as before).

The release runs were made on the same build at commit 1cd52de, which adds
the configuration run's fan-in 0 drops, the record and documents. Run side
by side at full width, the top's was killed by the kernel's out-of-memory
killer after 18 minutes (7.6 GB in its own process) and gave no verdict; it
was made again alone at ``-j 8`` once the slice's had ended::

    SIGNOFF PASS ars_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
             (52 minutes; record 23 of 23 items)
    SIGNOFF PASS ars_top: 30 passed
             (63 minutes; record compared; mutants 100%, 100% of all and control, no survivor
              in its draw)

Both reports carry ``"release": true`` and the verdict PASS. Release 1.2 is
commit 1cd52de; the commits after it change documents only.

Not run or not checked
======================

``make signoff`` was not run from a clean checkout in this run; the build
folder was made anew at the start of the run and every stage was built in
it, but the whole runs and the checks were started stage by stage. The
slice-pin lead was measured in a timing session of its own on the final
database (``report_arrival`` at each slice's clock pin against the mean late
arrival at the top's 5,374 core_clk registers), not by a committed check:
253.3 to 283.3 ps at SS and 140.4 to 147.9 ps at FF, against the slice's
297.2 and 164.2 ps. The shift-to-capture boundary of cfg_clk under a
launch-on-shift pattern, which the review named, was not analysed. The
random-order figure depends on the simulator's random numbers (32.9 in the
simulator and 34.3 in sign-off's bench at seed 1); no seed sweep was made
in sign-off's bench. A mend with more staging entries in the slice, which
would change the slice and could raise the random-order figure, was not
tried in this run. No
plain-bench check sees which stream wins a tie at one credit; the monitor's
dispatcher model does. The bench's helper for a configuration reset leaves
ERR_SLOT0 and ERR_SLOT1 unchecked after its resets, where the interface says
they are kept; the capture rounds of the configuration reset run read
ERR_SLOT0 after each of their resets.
