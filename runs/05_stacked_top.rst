.. ===========================================================================
.. 05_stacked_top.rst : bit-aligned bus stacks and stitched top placement
.. ===========================================================================

=====================================================
Run 05: bit-aligned bus stacks and the stitched top
=====================================================

Run 03 left the top at -137 ps with 0.66 to 0.90 M tracks of overflow. Three
causes were read from the placed database, the congestion report and the
paths.

* The scan swap replaces every flop by a new instance, so the SDC exceptions
  that name flops were dropped. The worst path of run 03, from the BIST fail
  bits to ``u_tap.data_shift``, is such a path. The synthesis constraints are
  now read again after the swap.
* The fences made detailed placement push free repair buffers up to 180 um
  out of the channels they served. Placed wirelength in x was 0.71 M um,
  against about 0.27 M um that the buses need.
* The bits of each bus stage were not aligned, so every stage spread its bits
  over up to 100 um of a 10 um channel.

The slice's ingress bus now stands in bit order on its south edge and the
egress bus on its east edge. A hook stacks the merge-point, boundary and
stream-column registers under the ingress pins in the margin of their row,
and each egress bit's buffer entries and chain register in a two-row group in
the channel east of the column, with each register's gates beside it. Repair
buffers of nets that cross the slices are moved onto their M7 track. Only the
control units keep a fence. Thirteen placements were made on the way, with
the chains unstitched; the table gives the start, the best of them, and the
committed flow of commit ff1d7af, which also stitches the top's 20 chains
after global placement and keeps every test pin on the south edge.

=============== ========== ========== ========== ========== ===============
Top placement   WNS (ps)   TNS (ps)   Hold (ps)  Overflow   Die above 100%
=============== ========== ========== ========== ========== ===============
03b             -137.0     -3,338     +10.6      896,751    65.3%
Best unstitched +30.1      0          +4.5       98,823     34.2%
05 (ff1d7af)    -43.7      -165.1     +3.0       112,185    35.1%
=============== ========== ========== ========== ========== ===============

Setup is within the 45 ps allowed at placement. The remaining overflow is
vertical, in the channels between columns and the east margin beside the
middle channel, where about 410 egress wires of each column must reach the
chain against about 475 vertical tracks, and M7 does not reach these
channels over a slice. Synthesis merges each buffer's head multiplexer with
the chain multiplexer, so all entries of a bit feed one gate. Keeping the two
apart in the RTL, or wider columns of egress pins, is the next step. The top
was not taken further.

The slice of the new pin edges was routed in the same run with 0 router
markers, but setup at SS is -32.9 ps (TNS -54.2 ps), from the BIST fail
registers to their outputs, which now stand on the west edge away from the
BIST engine. Three ``in_data`` inputs miss by up to 4.2 ps. Hold is met at
both corners. No sign-off run was made on this slice.

============ ========== ========== ========== ======== ========== ========
Slice        WNS (ps)   TNS (ps)   Hold (ps)  Cells    Area (um2) Markers
============ ========== ========== ========== ======== ========== ========
Placed       +21.2      0          +2.0       51,604   9,018.6    n/a
Routed       -32.9      -54.2      +9.3       54,025   9,446.0    0
============ ========== ========== ========== ======== ========== ========

The slice outline grew to 104.544 by 162.000 um from the synthesized area of
the ten-entry output buffer, and the die to 353.376 by 353.970 um, with every
channel still 9.936 or 9.990 um. The floorplan check passes on both placed
levels.
