.. ===========================================================================
.. 03_crossbar_rework.rst : margin dispatch, merge chain and output depth
.. ===========================================================================

==================================================
Run 03: margin dispatch, merge chain and top place
==================================================

The faults of run 02 were fixed in the RTL. Each ingress stream dispatches
from its own decoded head register with two credits per slice, moves east one
column a cycle along its margin, and drops to a merge point beside each slice.
The egress merge became a chain of one register per column under a control-only
arbiter. Top synthesis then gave 29,440 cells and 15,479 registers, against
25,323 and 11,934 before, with 67 ps of estimated slack.

Throughput
==========

The bench's sustained figure first fell to 46.52. Counting stalls showed that
the egress ran at one block a cycle through every completion sweep and that
slices stopped at issue with a full output buffer. About 98 blocks are in the
engine at the end of a second sweep, 16 a slice, and each slice held 13 or 14.
The output buffer grew from nine to ten entries, its boundary register now
holds the next block while no credit is held, and a returned credit is used in
the cycle it arrives. A third top entry per slice gave the same figure, but
puts about 1,700 flops into the channels, so the entry was placed in the slice.

========================================== ======== ========
Bench figure                               Before   After
========================================== ======== ========
fp32_accumulations_per_cycle (goal 47.5)   46.64    47.88
fp32_accumulations_per_cycle_fanin1        32.00    32.34
========================================== ======== ========

Top placement
=============

Two placements of the top were made on the reworked top netlist with two
egress entries per slice, before the output-buffer change, which does not
touch the top. In 03a every slice signal pin faces the middle channel and the
merge points are left unfenced. In 03b the ingress pins stand on the slice's
outer edge and the merge points are fenced into the margin of their row, the
arrangement that the architecture's floorplan section names for a congested
middle channel.

========= ========== =========== =========== ============== ==================
Run       WNS (ps)   TNS (ps)    Hold (ps)   Overflow       Die above 100%
========= ========== =========== =========== ============== ==================
02        -169.9     -5,756      +0.1        777,854        not reported
03a       -136.9     -3,141      +2.2        661,408        47.5%
03b       -137.0     -3,338      +10.6       896,751        65.3%
========= ========== =========== =========== ============== ==================

The router's usage table of 03b shows the horizontal layers at 96% (M2), 102%
(M4) and 123% (M6) of their capacity, with M7 at 58%. Horizontal tracks exist
only in the channels, about 430 in each 10 um channel. An estimate from the
placed DEF counts 300 to 600 nets across each 9 um stretch of a horizontal
channel from nets wholly inside that channel. The placer spreads the bits of
each 285- and 288-bit bus over up to 100 um at every stage, and the
configuration bus, the slice scan chains and the BIST signals turn the corners
between channels, where 03b's worst gcells lie (for example (340, 10) um, where
the south margin meets the east margin).

The top's placed timing and overflow stay open. The next step is a placement
that aligns the bits of each bus stage under the slice pins that it serves.
