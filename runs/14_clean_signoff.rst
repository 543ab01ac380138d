.. ===========================================================================
.. 14_clean_signoff.rst : make signoff from a clean checkout of release 1.2
.. ===========================================================================

===================================================
Run 14: make signoff from a clean checkout, 1.2
===================================================

Release 1.2 (commit 1cd52de) had passed its release runs on run 13's build,
which was made stage by stage, but ``make signoff`` had not been run from a
clean checkout of it. This run made that run, on commit a906f2e, and
changed no design, layout or check file.

Commit
======

Commit a906f2e differs from 1cd52de in documents and comments only: the
README, the run records, the integration notes, and the comments of the
top's power-grid script (``flow/top/pdn.tcl``), whose commands are
unchanged. The comment above the two margin straps now gives their reason
in the grid as it stands; the drop that the layout read before them is in
run 13's record.

make signoff
============

``make signoff`` (no ``SIGNOFF_RUN_ARGS``, so the record is compared) ran
from a fresh clone of commit a906f2e in a new folder, with an empty build
folder, an empty HOME and an environment of PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE only, at the Makefile's 8 threads. It started at 04:26:55 and
exited 0 at 06:11:11 (104 minutes): the layout of both levels in 9 minutes
(synthesis and equivalence, the slice through its ECO stage and views, the
top through its ECO stage), the scan chain definitions, the slice's whole
run (2,737 s), the feed points, the top's whole run (2,281 s, drc last), then
the project's checks (about 11 minutes)::

    SIGNOFF PASS ars_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
             (record 23 of 23 items compared)
    SIGNOFF PASS ars_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
             (record 24 of 24 items compared; mutants 30 of 30 and 20 of 20 caught)

For its first 25 minutes a release run of the slice (``signoff run
--release -j 7``, into a folder of its own) ran beside it. While both slice
runs compiled their gate-level simulations the machine had 7 GB of its 47
GB free, so the release run was stopped, with no verdict, to keep the
``make signoff`` run from the out-of-memory killer. It slowed the slice's
whole run, which took 25 minutes alone in run 12.

Both levels' final DEF and netlist equal those of run 13's build, leaving
out comment and date lines, and so do the routed summaries of both ECO
stages (slice -0.5 ps setup at SS, +1.0 ps hold at FF, 0 markers; top
-0.0 ps, +7.8 ps, 0 markers), so the layout of run 13 was rebuilt exactly.
The 21 figures of the slice's whole run and the 22 of the top's equal
those that run 13 recorded in ``runs/signoff.csv``, to the file's rounding:
at the top, power 346.56 mW, setup slack 0.0 ps, hold
slack +4.3 ps, drop 1.419% on VDD (9.93 mV) and 0.863% on VSS (6.04 mV),
port-register skew 30.7 ps (core_clk) and 10.2 ps (cfg_clk) at SS, clock
slew 31.9 ps at TT. The worst VDD cell is named ``hold13611`` at (0.297,
29.16) um, where run 13's report named ``FILLER_107_7`` at (0.405, 29.16)
um with the same 9.93 mV.

The project's checks all passed::

    slvt-slice: PASS: 6967 of 61214 standard cells SLVT (11.4%, limit 32%)
    slvt-top: PASS: 950 of 22792 standard cells SLVT (4.2%, limit 32%)
    hold-slice: PASS: 377.1 um2 of hold buffers in 10658.1 um2 (3.54%, limit 7%)
    hold-top: PASS: 236.0 um2 of hold buffers in 3581.7 um2 (6.59%, limit 7%)
    PASS slice.utilization  70.2% of the core (target 66% +- 6 points)
    PASS top.channels       9.936 to 9.984 um (limit 10)
    chains-slice: PASS: 18 chains of 865 to 866 flops
    chains-top: PASS: 7 chains of 779 to 780 flops, 108 through slices
    scan shift: PASS: 140573 bits over 18 chains
    scan shift: PASS: 145690 bits over 115 chains
    reset-rtl, reset-netlist, bist, bist-fault: PASS (fail bits 000000; 040000 with the planted fault)
    flat timing: PASS: 4 modes at 2 corners, no negative slack (hold +16.85 ps SS, +6.86 ps FF)
    clock slew: PASS, with nothing to hold (the SDCs set no clock-path transition limit)
    power sources: PASS: VSS 568 points under 25 bumps, VDD 408 points under 24 bumps
    views: wrote build/views/MANIFEST.rst with 23 of 23 views

The feed points written by the run equal the committed
``signoff/ars_top.sources.toml``: the clone's tree was clean after the run.

CI
==

A replay of ``.ci/run`` on a clean clone of commit 14a325a with an empty
HOME, after the ``make signoff`` run and alone on the machine, passed in
18.7 minutes. Its routed check read the slice at -0.5 ps of setup at SS,
within the pending row's bound, and the top with no negative slack. The
commits after 14a325a change documents only.

Not run or not checked
======================

No release run was made on this build; release 1.2's release runs are
those of run 13 on commit 1cd52de, whose layout this run rebuilt. The
routed check (``check_routed.py``) is not part of ``make signoff`` and did
not run here; it runs in CI's ``make test`` and passed in the CI replay above. The clock-slew check still
passes with nothing to judge, as before. The other items of run 13's list
(the slice clock-pin lead measured by hand, the launch-on-shift boundary of
cfg_clk, the random-order figure's dependence on the seed, the tie winner
seen only by the monitor) stand as they were.
