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

The 16 chains of the level's own flops hold 13589 flops, 849 to 850 a chain, as
listed below.

===== =========== ============ ===== ======== ======= ========================================================== ===========================================================
Chain Scan in     Scan out     Flops Inverted Latches First flop                                                 Last flop
===== =========== ============ ===== ======== ======= ========================================================== ===========================================================
0     scan_in[0]  scan_out[0]  849   yes      1       u_accum.operand_q[33]$_DFF_P_                              in_data_q[21]$_DFF_P_
1     scan_in[1]  scan_out[1]  850   no       1       u_accum.values_q[216]$_DFF_P_                              u_accum.lane_gen[3].u_dequant.result[11]$_DFF_P_
2     scan_in[2]  scan_out[2]  849   yes      1       u_accum.lane_gen[3].u_dequant.result[10]$_DFF_P_           u_complete.buffer_data[1][52]$_DFFE_PP_
3     scan_in[3]  scan_out[3]  849   yes      1       u_complete.buffer_data[1][46]$_DFFE_PP_                    u_complete.buffer_data[1][573]$_DFFE_PP_
4     scan_in[4]  scan_out[4]  850   no       1       u_complete.buffer_data[1][829]$_DFFE_PP_                   u_regs.fanin[28][5]$_DFFE_PP_
5     scan_in[5]  scan_out[5]  849   yes      1       u_regs.fanin[28][6]$_DFFE_PP_                              u_out_buf.entries[2][140]$_DFFE_PP_
6     scan_in[6]  scan_out[6]  849   yes      1       u_out_buf.entries[1][140]$_DFFE_PP_                        u_complete.lane_gen[3].u_lane.s1_product_high_q[18]$_DFF_P_
7     scan_in[7]  scan_out[7]  850   no       1       u_complete.lane_gen[3].u_lane.s1_product_low_q[26]$_DFF_P_ u_complete.info_scale[2][4]$_DFFE_PP_
8     scan_in[8]  scan_out[8]  849   yes      1       u_complete.info_scale[0][4]$_DFFE_PP_                      u_out_buf.entries[7][22]$_DFFE_PP_
9     scan_in[9]  scan_out[9]  849   yes      1       u_out_buf.entries[9][22]$_DFFE_PP_                         u_out_buf.entries[6][276]$_DFFE_PP_
10    scan_in[10] scan_out[10] 849   yes      1       u_out_buf.entries[9][276]$_DFFE_PP_                        u_out_buf.entries[1][109]$_DFFE_PP_
11    scan_in[11] scan_out[11] 850   no       1       u_out_buf.entries[2][109]$_DFFE_PP_                        u_complete.lane_sum_q[195]$_DFFE_PP_
12    scan_in[12] scan_out[12] 849   yes      1       u_complete.lane_sum_q[210]$_DFFE_PP_                       u_complete.buffer_data[0][251]$_DFFE_PP_
13    scan_in[13] scan_out[13] 849   yes      1       u_complete.buffer_data[1][763]$_DFFE_PP_                   u_complete.buffer_data[2][901]$_DFFE_PP_
14    scan_in[14] scan_out[14] 850   no       1       u_complete.buffer_data[0][386]$_DFFE_PP_                   u_fifo.data_q[0][159]$_DFFE_PP_
15    scan_in[15] scan_out[15] 849   yes      1       in_data_q[119]$_DFF_P_                                     u_mbist.fail_q[2]$_DFF_P_
===== =========== ============ ===== ======== ======= ========================================================== ===========================================================
