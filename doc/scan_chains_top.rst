.. ===========================================================================
.. scan_chains_top.rst : top scan chains, written by scripts/scan_chains.py
.. ===========================================================================

======================
Scan chains of ars_top
======================

1 Shift
=======

The chains were traced from ``build/top/final/ars_top.v``. They shift on
core_clk with ``scan_en`` and ``test_mode`` at 1. Every chain ends in a lockup
latch that is transparent while its clock is low, so the bit that entered
``scan_in`` before rising edge 1 is seen at ``scan_out`` after the falling edge
of cycle N, where N is the chain's flop count. The scan flops have only an
inverted output, so a chain of odd length, or one with an inverter on its path,
returns the bit inverted.

The ordered flop list of every chain, with the parity before each flop, is
written to ``doc/scan/ars_top_chains.json``.

2 Chains
========

The 14 chains of the level's own flops hold 11250 flops, 803 to 804 a chain, as
listed below.

===== =========== ============ ===== ======== ======= ================================================= =================================================
Chain Scan in     Scan out     Flops Inverted Latches First flop                                        Last flop
===== =========== ============ ===== ======== ======= ================================================= =================================================
0     scan_in[0]  scan_out[0]  804   no       1       u_axi.response_data[19]$_DFFE_PP_                 u_ingress0.entries[1][279]$_DFFE_PP_
1     scan_in[1]  scan_out[1]  803   yes      1       u_xbar.u_merge3.entry_slot[2]$_DFFE_PP_           u_xbar.u_merge3.slice_in_data[1]$_DFFE_PP_
2     scan_in[2]  scan_out[2]  804   no       1       u_xbar.u_merge3.slice_in_data[8]$_DFFE_PP_        u_xbar.u_merge3.entry_data[545]$_DFFE_PP_
3     scan_in[3]  scan_out[3]  803   yes      1       u_xbar.u_merge3.entry_data[539]$_DFFE_PP_         u_mbist_ctrl.cleared[3]$_DFF_P_
4     scan_in[4]  scan_out[4]  804   no       1       u_mbist_ctrl.done_return[1]$_DFF_P_               u_xbar.u_merge4.entry_data[242]$_DFFE_PP_
5     scan_in[5]  scan_out[5]  803   yes      1       u_xbar.u_merge4.entry_data[243]$_DFFE_PP_         u_xbar.u_stream1_column2.flit_data[230]$_DFFE_PP_
6     scan_in[6]  scan_out[6]  804   no       1       u_xbar.u_stream1_column2.flit_data[231]$_DFFE_PP_ u_egress.u_fifo.entries[1][205]$_DFFE_PP_
7     scan_in[7]  scan_out[7]  804   no       1       u_egress.u_fifo.entries[5][205]$_DFFE_PP_         u_egress.u_fifo.entries[3][135]$_DFFE_PP_
8     scan_in[8]  scan_out[8]  803   yes      1       u_egress.u_output.egr_block[135]$_DFFE_PP_        u_xbar.u_merge2.entry_data[318]$_DFFE_PP_
9     scan_in[9]  scan_out[9]  804   no       1       u_xbar.u_merge2.entry_data[319]$_DFFE_PP_         u_xbar.u_merge2.slice_in_data[15]$_DFFE_PP_
10    scan_in[10] scan_out[10] 803   yes      1       u_xbar.u_merge2.slice_in_data[14]$_DFFE_PP_       u_egress.u_fifo.entries[4][39]$_DFFE_PP_
11    scan_in[11] scan_out[11] 804   no       1       u_egress.u_fifo.entries[0][39]$_DFFE_PP_          u_xbar.u_merge0.slice_in_data[48]$_DFFE_PP_
12    scan_in[12] scan_out[12] 803   yes      1       u_xbar.u_merge0.slice_in_data[47]$_DFFE_PP_       u_xbar.u_merge0.entry_data[226]$_DFFE_PP_
13    scan_in[13] scan_out[13] 804   no       2       u_ingress0.head_data[223]$_DFFE_PP_               u_axi.result_data[5]$_DFFE_PP_
===== =========== ============ ===== ======== ======= ================================================= =================================================

3 Slice chains
==============

The chains of the slices pass through the top to ports of their own, as listed
below.

===== ============ ============= ======== =========== ===== ========
Chain Scan in      Scan out      Slice    Slice chain Flops Inverted
===== ============ ============= ======== =========== ===== ========
14    scan_in[14]  scan_out[14]  u_slice0 0           833   yes
15    scan_in[15]  scan_out[15]  u_slice0 1           834   no
16    scan_in[16]  scan_out[16]  u_slice0 2           833   yes
17    scan_in[17]  scan_out[17]  u_slice0 3           833   yes
18    scan_in[18]  scan_out[18]  u_slice0 4           834   no
19    scan_in[19]  scan_out[19]  u_slice0 5           833   yes
20    scan_in[20]  scan_out[20]  u_slice0 6           833   yes
21    scan_in[21]  scan_out[21]  u_slice0 7           834   no
22    scan_in[22]  scan_out[22]  u_slice0 8           833   yes
23    scan_in[23]  scan_out[23]  u_slice0 9           833   yes
24    scan_in[24]  scan_out[24]  u_slice0 10          834   no
25    scan_in[25]  scan_out[25]  u_slice0 11          833   yes
26    scan_in[26]  scan_out[26]  u_slice0 12          833   yes
27    scan_in[27]  scan_out[27]  u_slice0 13          834   no
28    scan_in[28]  scan_out[28]  u_slice0 14          833   yes
29    scan_in[29]  scan_out[29]  u_slice0 15          833   yes
30    scan_in[30]  scan_out[30]  u_slice0 16          834   no
31    scan_in[31]  scan_out[31]  u_slice0 17          833   yes
32    scan_in[32]  scan_out[32]  u_slice1 0           833   yes
33    scan_in[33]  scan_out[33]  u_slice1 1           834   no
34    scan_in[34]  scan_out[34]  u_slice1 2           833   yes
35    scan_in[35]  scan_out[35]  u_slice1 3           833   yes
36    scan_in[36]  scan_out[36]  u_slice1 4           834   no
37    scan_in[37]  scan_out[37]  u_slice1 5           833   yes
38    scan_in[38]  scan_out[38]  u_slice1 6           833   yes
39    scan_in[39]  scan_out[39]  u_slice1 7           834   no
40    scan_in[40]  scan_out[40]  u_slice1 8           833   yes
41    scan_in[41]  scan_out[41]  u_slice1 9           833   yes
42    scan_in[42]  scan_out[42]  u_slice1 10          834   no
43    scan_in[43]  scan_out[43]  u_slice1 11          833   yes
44    scan_in[44]  scan_out[44]  u_slice1 12          833   yes
45    scan_in[45]  scan_out[45]  u_slice1 13          834   no
46    scan_in[46]  scan_out[46]  u_slice1 14          833   yes
47    scan_in[47]  scan_out[47]  u_slice1 15          833   yes
48    scan_in[48]  scan_out[48]  u_slice1 16          834   no
49    scan_in[49]  scan_out[49]  u_slice1 17          833   yes
50    scan_in[50]  scan_out[50]  u_slice2 0           833   yes
51    scan_in[51]  scan_out[51]  u_slice2 1           834   no
52    scan_in[52]  scan_out[52]  u_slice2 2           833   yes
53    scan_in[53]  scan_out[53]  u_slice2 3           833   yes
54    scan_in[54]  scan_out[54]  u_slice2 4           834   no
55    scan_in[55]  scan_out[55]  u_slice2 5           833   yes
56    scan_in[56]  scan_out[56]  u_slice2 6           833   yes
57    scan_in[57]  scan_out[57]  u_slice2 7           834   no
58    scan_in[58]  scan_out[58]  u_slice2 8           833   yes
59    scan_in[59]  scan_out[59]  u_slice2 9           833   yes
60    scan_in[60]  scan_out[60]  u_slice2 10          834   no
61    scan_in[61]  scan_out[61]  u_slice2 11          833   yes
62    scan_in[62]  scan_out[62]  u_slice2 12          833   yes
63    scan_in[63]  scan_out[63]  u_slice2 13          834   no
64    scan_in[64]  scan_out[64]  u_slice2 14          833   yes
65    scan_in[65]  scan_out[65]  u_slice2 15          833   yes
66    scan_in[66]  scan_out[66]  u_slice2 16          834   no
67    scan_in[67]  scan_out[67]  u_slice2 17          833   yes
68    scan_in[68]  scan_out[68]  u_slice3 0           833   yes
69    scan_in[69]  scan_out[69]  u_slice3 1           834   no
70    scan_in[70]  scan_out[70]  u_slice3 2           833   yes
71    scan_in[71]  scan_out[71]  u_slice3 3           833   yes
72    scan_in[72]  scan_out[72]  u_slice3 4           834   no
73    scan_in[73]  scan_out[73]  u_slice3 5           833   yes
74    scan_in[74]  scan_out[74]  u_slice3 6           833   yes
75    scan_in[75]  scan_out[75]  u_slice3 7           834   no
76    scan_in[76]  scan_out[76]  u_slice3 8           833   yes
77    scan_in[77]  scan_out[77]  u_slice3 9           833   yes
78    scan_in[78]  scan_out[78]  u_slice3 10          834   no
79    scan_in[79]  scan_out[79]  u_slice3 11          833   yes
80    scan_in[80]  scan_out[80]  u_slice3 12          833   yes
81    scan_in[81]  scan_out[81]  u_slice3 13          834   no
82    scan_in[82]  scan_out[82]  u_slice3 14          833   yes
83    scan_in[83]  scan_out[83]  u_slice3 15          833   yes
84    scan_in[84]  scan_out[84]  u_slice3 16          834   no
85    scan_in[85]  scan_out[85]  u_slice3 17          833   yes
86    scan_in[86]  scan_out[86]  u_slice4 0           833   yes
87    scan_in[87]  scan_out[87]  u_slice4 1           834   no
88    scan_in[88]  scan_out[88]  u_slice4 2           833   yes
89    scan_in[89]  scan_out[89]  u_slice4 3           833   yes
90    scan_in[90]  scan_out[90]  u_slice4 4           834   no
91    scan_in[91]  scan_out[91]  u_slice4 5           833   yes
92    scan_in[92]  scan_out[92]  u_slice4 6           833   yes
93    scan_in[93]  scan_out[93]  u_slice4 7           834   no
94    scan_in[94]  scan_out[94]  u_slice4 8           833   yes
95    scan_in[95]  scan_out[95]  u_slice4 9           833   yes
96    scan_in[96]  scan_out[96]  u_slice4 10          834   no
97    scan_in[97]  scan_out[97]  u_slice4 11          833   yes
98    scan_in[98]  scan_out[98]  u_slice4 12          833   yes
99    scan_in[99]  scan_out[99]  u_slice4 13          834   no
100   scan_in[100] scan_out[100] u_slice4 14          833   yes
101   scan_in[101] scan_out[101] u_slice4 15          833   yes
102   scan_in[102] scan_out[102] u_slice4 16          834   no
103   scan_in[103] scan_out[103] u_slice4 17          833   yes
104   scan_in[104] scan_out[104] u_slice5 0           833   yes
105   scan_in[105] scan_out[105] u_slice5 1           834   no
106   scan_in[106] scan_out[106] u_slice5 2           833   yes
107   scan_in[107] scan_out[107] u_slice5 3           833   yes
108   scan_in[108] scan_out[108] u_slice5 4           834   no
109   scan_in[109] scan_out[109] u_slice5 5           833   yes
110   scan_in[110] scan_out[110] u_slice5 6           833   yes
111   scan_in[111] scan_out[111] u_slice5 7           834   no
112   scan_in[112] scan_out[112] u_slice5 8           833   yes
113   scan_in[113] scan_out[113] u_slice5 9           833   yes
114   scan_in[114] scan_out[114] u_slice5 10          834   no
115   scan_in[115] scan_out[115] u_slice5 11          833   yes
116   scan_in[116] scan_out[116] u_slice5 12          833   yes
117   scan_in[117] scan_out[117] u_slice5 13          834   no
118   scan_in[118] scan_out[118] u_slice5 14          833   yes
119   scan_in[119] scan_out[119] u_slice5 15          833   yes
120   scan_in[120] scan_out[120] u_slice5 16          834   no
121   scan_in[121] scan_out[121] u_slice5 17          833   yes
===== ============ ============= ======== =========== ===== ========

4 Clock crossings
=================

The chains below pass from one clock's registers to another's through a lockup
latch clocked by the first.

===== ================================
Chain Clocks, in chain order
===== ================================
13    core_clk, u_clk_div.u_gate.u_icg
===== ================================
