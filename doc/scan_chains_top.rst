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

The 7 chains of the level's own flops hold 5456 flops, 779 to 780 a chain, as
listed below.

===== ========== =========== ===== ======== ======= ========================================= =========================================
Chain Scan in    Scan out    Flops Inverted Latches First flop                                Last flop
===== ========== =========== ===== ======== ======= ========================================= =========================================
0     scan_in[0] scan_out[0] 779   yes      1       u_clk_div.cfg_phase$_DFF_P_               u_ingress0.head_data[195]$_DFFE_PP_
1     scan_in[1] scan_out[1] 780   no       1       u_ingress0.head_data[197]$_DFFE_PP_       u_ingress1.head_data[74]$_DFFE_PP_
2     scan_in[2] scan_out[2] 779   yes      1       u_ingress1.head_data[75]$_DFFE_PP_        u_axi.rdata_return[4][13]$_DFF_P_
3     scan_in[3] scan_out[3] 780   no       1       u_axi.rdata_return[4][14]$_DFF_P_         u_egress.u_arb.stage_row[3]$_DFF_P_
4     scan_in[4] scan_out[4] 779   yes      1       u_egress.u_arb.stage_valid[2]$_DFF_P_     u_egress.u_fifo.entries[6][108]$_DFFE_PP_
5     scan_in[5] scan_out[5] 780   no       1       u_egress.u_fifo.entries[6][109]$_DFFE_PP_ u_egress.u_fifo.entries[6][20]$_DFFE_PP_
6     scan_in[6] scan_out[6] 779   yes      2       u_egress.u_fifo.entries[6][19]$_DFFE_PP_  u_axi.result_data[13]$_DFFE_PP_
===== ========== =========== ===== ======== ======= ========================================= =========================================

3 Slice chains
==============

The chains of the slices pass through the top to ports of their own, as listed
below.

===== ============ ============= ======== =========== ===== ========
Chain Scan in      Scan out      Slice    Slice chain Flops Inverted
===== ============ ============= ======== =========== ===== ========
7     scan_in[7]   scan_out[7]   u_slice0 0           866   no
8     scan_in[8]   scan_out[8]   u_slice0 1           866   no
9     scan_in[9]   scan_out[9]   u_slice0 2           866   no
10    scan_in[10]  scan_out[10]  u_slice0 3           866   no
11    scan_in[11]  scan_out[11]  u_slice0 4           866   no
12    scan_in[12]  scan_out[12]  u_slice0 5           866   no
13    scan_in[13]  scan_out[13]  u_slice0 6           866   no
14    scan_in[14]  scan_out[14]  u_slice0 7           866   no
15    scan_in[15]  scan_out[15]  u_slice0 8           866   no
16    scan_in[16]  scan_out[16]  u_slice0 9           865   yes
17    scan_in[17]  scan_out[17]  u_slice0 10          866   no
18    scan_in[18]  scan_out[18]  u_slice0 11          866   no
19    scan_in[19]  scan_out[19]  u_slice0 12          866   no
20    scan_in[20]  scan_out[20]  u_slice0 13          866   no
21    scan_in[21]  scan_out[21]  u_slice0 14          866   no
22    scan_in[22]  scan_out[22]  u_slice0 15          866   no
23    scan_in[23]  scan_out[23]  u_slice0 16          866   no
24    scan_in[24]  scan_out[24]  u_slice0 17          866   no
25    scan_in[25]  scan_out[25]  u_slice1 0           866   no
26    scan_in[26]  scan_out[26]  u_slice1 1           866   no
27    scan_in[27]  scan_out[27]  u_slice1 2           866   no
28    scan_in[28]  scan_out[28]  u_slice1 3           866   no
29    scan_in[29]  scan_out[29]  u_slice1 4           866   no
30    scan_in[30]  scan_out[30]  u_slice1 5           866   no
31    scan_in[31]  scan_out[31]  u_slice1 6           866   no
32    scan_in[32]  scan_out[32]  u_slice1 7           866   no
33    scan_in[33]  scan_out[33]  u_slice1 8           866   no
34    scan_in[34]  scan_out[34]  u_slice1 9           865   yes
35    scan_in[35]  scan_out[35]  u_slice1 10          866   no
36    scan_in[36]  scan_out[36]  u_slice1 11          866   no
37    scan_in[37]  scan_out[37]  u_slice1 12          866   no
38    scan_in[38]  scan_out[38]  u_slice1 13          866   no
39    scan_in[39]  scan_out[39]  u_slice1 14          866   no
40    scan_in[40]  scan_out[40]  u_slice1 15          866   no
41    scan_in[41]  scan_out[41]  u_slice1 16          866   no
42    scan_in[42]  scan_out[42]  u_slice1 17          866   no
43    scan_in[43]  scan_out[43]  u_slice2 0           866   no
44    scan_in[44]  scan_out[44]  u_slice2 1           866   no
45    scan_in[45]  scan_out[45]  u_slice2 2           866   no
46    scan_in[46]  scan_out[46]  u_slice2 3           866   no
47    scan_in[47]  scan_out[47]  u_slice2 4           866   no
48    scan_in[48]  scan_out[48]  u_slice2 5           866   no
49    scan_in[49]  scan_out[49]  u_slice2 6           866   no
50    scan_in[50]  scan_out[50]  u_slice2 7           866   no
51    scan_in[51]  scan_out[51]  u_slice2 8           866   no
52    scan_in[52]  scan_out[52]  u_slice2 9           865   yes
53    scan_in[53]  scan_out[53]  u_slice2 10          866   no
54    scan_in[54]  scan_out[54]  u_slice2 11          866   no
55    scan_in[55]  scan_out[55]  u_slice2 12          866   no
56    scan_in[56]  scan_out[56]  u_slice2 13          866   no
57    scan_in[57]  scan_out[57]  u_slice2 14          866   no
58    scan_in[58]  scan_out[58]  u_slice2 15          866   no
59    scan_in[59]  scan_out[59]  u_slice2 16          866   no
60    scan_in[60]  scan_out[60]  u_slice2 17          866   no
61    scan_in[61]  scan_out[61]  u_slice3 0           866   no
62    scan_in[62]  scan_out[62]  u_slice3 1           866   no
63    scan_in[63]  scan_out[63]  u_slice3 2           866   no
64    scan_in[64]  scan_out[64]  u_slice3 3           866   no
65    scan_in[65]  scan_out[65]  u_slice3 4           866   no
66    scan_in[66]  scan_out[66]  u_slice3 5           866   no
67    scan_in[67]  scan_out[67]  u_slice3 6           866   no
68    scan_in[68]  scan_out[68]  u_slice3 7           866   no
69    scan_in[69]  scan_out[69]  u_slice3 8           866   no
70    scan_in[70]  scan_out[70]  u_slice3 9           865   yes
71    scan_in[71]  scan_out[71]  u_slice3 10          866   no
72    scan_in[72]  scan_out[72]  u_slice3 11          866   no
73    scan_in[73]  scan_out[73]  u_slice3 12          866   no
74    scan_in[74]  scan_out[74]  u_slice3 13          866   no
75    scan_in[75]  scan_out[75]  u_slice3 14          866   no
76    scan_in[76]  scan_out[76]  u_slice3 15          866   no
77    scan_in[77]  scan_out[77]  u_slice3 16          866   no
78    scan_in[78]  scan_out[78]  u_slice3 17          866   no
79    scan_in[79]  scan_out[79]  u_slice4 0           866   no
80    scan_in[80]  scan_out[80]  u_slice4 1           866   no
81    scan_in[81]  scan_out[81]  u_slice4 2           866   no
82    scan_in[82]  scan_out[82]  u_slice4 3           866   no
83    scan_in[83]  scan_out[83]  u_slice4 4           866   no
84    scan_in[84]  scan_out[84]  u_slice4 5           866   no
85    scan_in[85]  scan_out[85]  u_slice4 6           866   no
86    scan_in[86]  scan_out[86]  u_slice4 7           866   no
87    scan_in[87]  scan_out[87]  u_slice4 8           866   no
88    scan_in[88]  scan_out[88]  u_slice4 9           865   yes
89    scan_in[89]  scan_out[89]  u_slice4 10          866   no
90    scan_in[90]  scan_out[90]  u_slice4 11          866   no
91    scan_in[91]  scan_out[91]  u_slice4 12          866   no
92    scan_in[92]  scan_out[92]  u_slice4 13          866   no
93    scan_in[93]  scan_out[93]  u_slice4 14          866   no
94    scan_in[94]  scan_out[94]  u_slice4 15          866   no
95    scan_in[95]  scan_out[95]  u_slice4 16          866   no
96    scan_in[96]  scan_out[96]  u_slice4 17          866   no
97    scan_in[97]  scan_out[97]  u_slice5 0           866   no
98    scan_in[98]  scan_out[98]  u_slice5 1           866   no
99    scan_in[99]  scan_out[99]  u_slice5 2           866   no
100   scan_in[100] scan_out[100] u_slice5 3           866   no
101   scan_in[101] scan_out[101] u_slice5 4           866   no
102   scan_in[102] scan_out[102] u_slice5 5           866   no
103   scan_in[103] scan_out[103] u_slice5 6           866   no
104   scan_in[104] scan_out[104] u_slice5 7           866   no
105   scan_in[105] scan_out[105] u_slice5 8           866   no
106   scan_in[106] scan_out[106] u_slice5 9           865   yes
107   scan_in[107] scan_out[107] u_slice5 10          866   no
108   scan_in[108] scan_out[108] u_slice5 11          866   no
109   scan_in[109] scan_out[109] u_slice5 12          866   no
110   scan_in[110] scan_out[110] u_slice5 13          866   no
111   scan_in[111] scan_out[111] u_slice5 14          866   no
112   scan_in[112] scan_out[112] u_slice5 15          866   no
113   scan_in[113] scan_out[113] u_slice5 16          866   no
114   scan_in[114] scan_out[114] u_slice5 17          866   no
===== ============ ============= ======== =========== ===== ========

4 Clock crossings
=================

The chains below pass from one clock's registers to another's through a lockup
latch clocked by the first.

===== ================================
Chain Clocks, in chain order
===== ================================
6     core_clk, u_clk_div.u_gate.u_icg
===== ================================
