.. ===========================================================================
.. 04_slice_back_end.rst : slice scan, clock tree, routing and GDS
.. ===========================================================================

================================================
Run 04: slice scan, clock tree, routing and GDS
================================================

The slice of the reworked RTL (ten-entry output buffer) was synthesized,
placed with its scan chains stitched, and taken through clock tree, routing
and GDS with the flow of commit 3d35148. The slice RTL is that of commit
b71b01d, which later commits leave unchanged.

Scan
====

The scan swap moves the test enable of all 700 clock gates to ``scan_en``,
which then gets a tree of 683 buffers. After the first global placement the
13,589 flops form 16 chains of 849 or 850 flops along a space-filling curve,
each ending in a lockup latch before its ``scan_out``. The early sign-off run
on the placed DEF passed lock, placement, exceptions, constrained and sdc, so
the pending row on the scan false paths was removed. A shift of 122,579 bits
through every chain of the routed netlist matched, and the same bench failed
with two flops swapped (8 bits wrong).

Back end
========

The figures below are the flow's own, at SS for setup and FF for hold.

=========== ========== ======== ========== ======== ========== ==================
Stage       WNS (ps)   TNS      Hold (ps)  Cells    Area (um2) Note
=========== ========== ======== ========== ======== ========== ==================
Synthesis   -58 (est.) n/a      n/a        46,104   8,790.8    13,589 registers
Placed      +31.9      0        +0.5       51,923   9,056.1    no overflow
Routed      +5.6       0        +9.2       53,391   9,378.6    0 router markers
=========== ========== ======== ========== ======== ========== ==================

Detailed routing moved the input-port paths by up to 14 ps against the
global-route estimate, where setup and hold leave them a window of about
12 ps, and 23 ``in_data`` endpoints first missed hold at FF by 1.6 ps. Raising
the hold margin to 12 and 20 ps left -2.4 and -1.9 ps and cost up to 5,400
cells. A repair on extracted wires after detailed routing, setup first and
then hold, with the touched nets routed again, closed both. Its hold pass adds
436 to 685 buffers for about 50 endpoints, which is more than the endpoints
need and stays to be looked at.

Sign-off's slack, electrical, placement and routing checks then passed on the
routed slice (func SS setup +4.1 ps at ``in_data[265]``, FF hold +8.9 ps at
``u_accum.values_q[20]``, shift SS setup +267.5 ps). The clocks check was not
run here: the input registers' clock arrivals lie up to 50 ps before and 27 ps
after the mean arrival that the port budgets count from, against the kit's
limit of 30 ps, and are expected to fail it. Metal fill was not added, because
the platform has no fill rules; filler cells are placed. No equivalence proof
was run on the stitched netlist.

Whole sign-off run
==================

A whole sign-off run of the slice on this database (all four modes, 93
minutes at four jobs) gave the verdicts below, from its log.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  grid         7 of 7 items passed, 83 s
    FAIL  structure    4 of 6 items passed, 92 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 422 s
    PASS  crossings    8 of 8 items passed, 927 s
    PASS  routing      6 of 6 items passed, 1332 s
    PASS  macros       7 of 7 items passed, 1809 s
    PASS  parasitics   3 of 3 items passed, 2133 s
    PASS  electrical   25 of 25 items passed, 2134 s
    PASS  slack        72 of 72 items passed, 2148 s
    PASS  corners      17 of 17 items passed, 2148 s
    PASS  bench        15 of 15 items passed, 2475 s
    PASS  coverage     3 of 3 items passed, 2642 s
    PASS  rtl          7 of 7 items passed, 2825 s
    PASS  power        3 of 3 items passed, 4094 s
    FAIL  ir           0 of 2 items passed, 4371 s
    PASS  drc          3 of 3 items passed, 4639 s
    PASS  exceptions   3 of 3 items passed, 4754 s
    PASS  constrained  33 of 33 items passed, 4758 s
    FAIL  clocks       13 of 20 items passed, 4758 s
    PASS  sdc          42 of 42 items passed, 4761 s
    FAIL  gatesim      0 of 24 items passed, 5382 s
    PASS  mutants      2 of 2 items passed, 5561 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        the design's goal.claimed (48) is not judged; this run gives 47.88; no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL ars_slice (not signed off): 23 passed; failed: gatesim, structure, ir, clocks, record; not applic

The misses and their figures:

* structure: the 16 lockup latches and the seven block bits that are always
  0 were not listed as allowed. Both are intended and are now listed in the
  slice configuration.
* ir: static drop 0.86% on VDD and 0.82% on VSS against 0.8%, at the macros'
  supply pins.
* clocks: the register of ``bist_fail[3]`` is clocked 47.9 ps after the mean
  of the port registers (limit 45.0 ps), and 46 of 13,605 clock pins reach
  104.8 ps of slew at TT (limit 60 ps).
* gatesim: every run from the all-ones start stopped on a top-level
  assertion (``u_ingress1.no_overflow``) that fired before the first reset.
  The reworked top units now arm their assertions at the first reset, as the
  other units do. A gatesim rerun then passed 22 of 24 runs. ``bist_fault``
  still fails on both netlists (fail bits 000000 against 002000), because the
  planted macro fault is named by its RTL path, which the flat slice netlist
  does not have.
* record: no run has been recorded yet.
