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
