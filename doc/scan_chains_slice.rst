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

The 18 chains of the level's own flops hold 15000 flops, 833 to 834 a chain, as
listed below.

===== =========== ============ ===== ======== ======= ========================================================== ==========================================================
Chain Scan in     Scan out     Flops Inverted Latches First flop                                                 Last flop
===== =========== ============ ===== ======== ======= ========================================================== ==========================================================
0     scan_in[0]  scan_out[0]  833   yes      1       bist_fail[0]$_DFF_P_                                       u_fifo.data_q[3][151]$_DFFE_PP_
1     scan_in[1]  scan_out[1]  834   no       1       u_fifo.data_q[1][151]$_DFFE_PP_                            u_accum.adder_gen[3].u_add.s1_exponent_q[0]$_DFF_P_
2     scan_in[2]  scan_out[2]  833   yes      1       u_accum.adder_gen[3].u_add.s2_exponent_q[3]$_DFF_P_        u_complete.buffer_data[0][834]$_DFFE_PP_
3     scan_in[3]  scan_out[3]  833   yes      1       u_complete.buffer_data[0][327]$_DFFE_PP_                   u_out_buf.entries[7][265]$_DFFE_PP_
4     scan_in[4]  scan_out[4]  834   no       1       u_out_buf.entries[7][260]$_DFFE_PP_                        u_out_buf.launch_body[272]$_DFFE_PP_
5     scan_in[5]  scan_out[5]  833   yes      1       u_out_buf.launch_flags[0]$_DFFE_PP_                        u_out_buf.entries[12][85]$_DFFE_PP_
6     scan_in[6]  scan_out[6]  833   yes      1       u_out_buf.entries[13][83]$_DFFE_PP_                        u_out_buf.entries[7][1]$_DFFE_PP_
7     scan_in[7]  scan_out[7]  834   no       1       u_out_buf.entries[12][5]$_DFFE_PP_                         u_out_buf.entries[2][222]$_DFFE_PP_
8     scan_in[8]  scan_out[8]  833   yes      1       u_out_buf.entries[2][223]$_DFFE_PP_                        u_complete.lane_gen[0].u_lane.s1_product_high_q[6]$_DFF_P_
9     scan_in[9]  scan_out[9]  833   yes      1       u_complete.lane_gen[0].u_lane.s1_product_low_q[14]$_DFF_P_ u_complete.lane_gen[1].u_lane.s1_valid_q$_DFF_P_
10    scan_in[10] scan_out[10] 834   no       1       u_complete.lane_gen[4].u_lane.result_value[0]$_DFF_P_      u_out_buf.entries[1][231]$_DFFE_PP_
11    scan_in[11] scan_out[11] 833   yes      1       u_out_buf.entries[2][230]$_DFFE_PP_                        u_chain.chain_out_block[232]$_DFF_P_
12    scan_in[12] scan_out[12] 833   yes      1       u_chain.chain_out_block[233]$_DFF_P_                       u_accum.count_q[15][1]$_DFFE_PP_
13    scan_in[13] scan_out[13] 834   no       1       u_accum.count_q[15][6]$_DFFE_PP_                           u_complete.buffer_data[2][254]$_DFFE_PP_
14    scan_in[14] scan_out[14] 833   yes      1       u_complete.buffer_data[2][766]$_DFFE_PP_                   u_complete.buffer_data[1][935]$_DFFE_PP_
15    scan_in[15] scan_out[15] 833   yes      1       u_complete.buffer_data[1][938]$_DFFE_PP_                   u_complete.buffer_data[0][920]$_DFFE_PP_
16    scan_in[16] scan_out[16] 834   no       1       u_complete.buffer_data[0][918]$_DFFE_PP_                   u_fifo.data_q[0][163]$_DFFE_PP_
17    scan_in[17] scan_out[17] 833   yes      1       u_fifo.data_q[1][161]$_DFFE_PP_                            bist_fail[2]$_DFF_P_
===== =========== ============ ===== ======== ======= ========================================================== ==========================================================
