.. ===========================================================================
.. 02_first_placement.rst : first placement of both levels
.. ===========================================================================

=======================================
Run 02: first placement of both levels
=======================================

The slice outline was computed from the synthesized area: 7,587.5 um2 of
cells, 970.1 um2 more for the scan flops, and 15% for the tree, repair and
taps give 9,841 um2. With 1,123.6 um2 of macros at 66% the core needs
16,613 um2, and the slice height was chosen so that the die is square. The
slice is 103.680 by 160.920 um and the die 350.784 by 351.810 um, larger than
the plan's 95 by 136 um, because the synthesized area is above its estimate.

Slice
=====

The slice placed with +21.1 ps of setup slack and no overflow left after
global routing (970 tracks at the first pass). The worst path is the
dequantize multiply, from ``u_accum.zero_point_q`` to a lane's product
register. Utilization after repair is 60.7% of the core, which the tree and
routing repair will raise.

Top
===

The top missed by 169.9 ps and global routing stopped with 777,854 tracks of
overflow. Three causes were read from the paths and the congestion report.

* The round-robin choice between the streams was central, so each stream's pop
  depended on the other stream's head across about 200 um of the west edge
  (``u_ingress1.read_pointer`` to ``u_ingress0.entry_count``).
* The first egress merge stage was a 4:1 multiplexer over slices 0, 1, 3 and 4,
  which brings about 1,100 bits into the middle channel of about 450 tracks.
* The choice registers of the west column took both ingress heads, about 570
  bits, up the 10 um west margin.

Fix
===

The crossbar is to be rebuilt so that each stream dispatches along its own
margin channel with two credits per slice and a merge point beside each slice,
and the egress merge is to become a skewed chain of one stage per column. Until
that lands, the top's placed timing and overflow above stand as the latest
figures.
