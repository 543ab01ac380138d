.. ===========================================================================
.. scan_chains_slice.rst : slice scan chains, written by scripts/scan_chains.py
.. ===========================================================================

========================
Scan chains of ars_slice
========================

1 Shift
=======

The chains were traced from ``build/slice/final/ars_slice.v``. They shift on
core_clk with ``scan_en`` and ``test_mode`` at 1. Every chain ends in a lockup
latch that is transparent while its clock is low, so the bit that entered
``scan_in`` before rising edge 1 is seen at ``scan_out`` after the falling edge
of cycle N, where N is the chain's flop count. The scan flops have only an
inverted output, so a chain of odd length, or one with an inverter on its path,
returns the bit inverted.

The ordered flop list of every chain, with the parity before each flop, is
written to ``doc/scan/ars_slice_chains.json``.

2 Chains
========

The 18 chains of the level's own flops hold 15587 flops, 865 to 866 a chain, as
listed below.

===== =========== ============ ===== ======== ======= ======================================================== ========================================================
Chain Scan in     Scan out     Flops Inverted Latches First flop                                               Last flop
===== =========== ============ ===== ======== ======= ======================================================== ========================================================
0     scan_in[0]  scan_out[0]  866   no       1       u_mbist.fail_q[0]$_DFF_P_                                u_accum.adder_gen[2].u_add.s1_small_q[19]$_DFF_P_
1     scan_in[1]  scan_out[1]  866   no       1       u_accum.adder_gen[2].u_add.s1_small_q[12]$_DFF_P_        u_complete.fill_index[0]$_DFFE_PP_
2     scan_in[2]  scan_out[2]  866   no       1       u_complete.fill_index[1]$_DFFE_PP_                       u_complete.buffer_data[1][814]$_DFFE_PP_
3     scan_in[3]  scan_out[3]  866   no       1       u_complete.buffer_data[2][821]$_DFFE_PP_                 u_merge.entry_data[10]$_DFF_P_
4     scan_in[4]  scan_out[4]  866   no       1       u_merge.entry_data[124]$_DFF_P_                          u_complete.lane_gen[1].u_lane.s2_valid_q$_DFF_P_
5     scan_in[5]  scan_out[5]  866   no       1       u_complete.lane_gen[1].u_lane.state[10]$_DFFE_PP_        u_merge.entry_data[228]$_DFF_P_
6     scan_in[6]  scan_out[6]  866   no       1       u_merge.entry_data[229]$_DFF_P_                          u_out_buf.entries[6][204]$_DFFE_PP_
7     scan_in[7]  scan_out[7]  866   no       1       u_out_buf.entries[7][202]$_DFFE_PP_                      u_out_buf.entries[10][146]$_DFFE_PP_
8     scan_in[8]  scan_out[8]  866   no       1       u_out_buf.entries[1][146]$_DFFE_PP_                      u_complete.lane_gen[0].u_lane.s4_integer_q[6]$_DFF_P_
9     scan_in[9]  scan_out[9]  865   yes      1       u_complete.lane_gen[0].u_lane.s4_integer_q[7]$_DFF_P_    u_complete.lane_gen[3].u_lane.s3_magnitude_q[22]$_DFF_P_
10    scan_in[10] scan_out[10] 866   no       1       u_complete.lane_gen[3].u_lane.s3_magnitude_q[21]$_DFF_P_ u_out_buf.entries[5][218]$_DFFE_PP_
11    scan_in[11] scan_out[11] 866   no       1       u_out_buf.entries[3][218]$_DFFE_PP_                      u_out_buf.entries[9][42]$_DFFE_PP_
12    scan_in[12] scan_out[12] 866   no       1       u_out_buf.entries[11][42]$_DFFE_PP_                      u_out_buf.entries[3][172]$_DFFE_PP_
13    scan_in[13] scan_out[13] 866   no       1       u_out_buf.entries[6][168]$_DFFE_PP_                      u_out_buf.entries[1][51]$_DFFE_PP_
14    scan_in[14] scan_out[14] 866   no       1       u_out_buf.entries[13][55]$_DFFE_PP_                      u_complete.buffer_data[2][680]$_DFFE_PP_
15    scan_in[15] scan_out[15] 866   no       1       u_complete.lane_sum_q[150]$_DFFE_PP_                     u_complete.p2_quotient_q[31]$_DFFE_PP_
16    scan_in[16] scan_out[16] 866   no       1       u_complete.p2_quotient_q[28]$_DFFE_PP_                   u_accum.lane_gen[7].u_dequant.s1_exponent_q[7]$_DFF_P_
17    scan_in[17] scan_out[17] 866   no       1       u_accum.lane_gen[7].u_dequant.s1_inf_q$_DFF_P_           u_accum.operand_q[134]$_DFF_P_
===== =========== ============ ===== ======== ======= ======================================================== ========================================================
