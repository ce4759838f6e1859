Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-23 04:49 UTC from the routed layout of
the frozen RTL that passed the whole sign-off run (Frozen RTL to GDS, and the
whole sign-off run). The timer read the routed DEF, the flow's extracted SPEF
of each corner, the functional mode's constraints with propagated clocks and
on-chip variation, and the ASAP7 Liberty of the corner with the SRAMs' single
view. Setup is timed at SS and hold at FF, each in a run of its own, with one
path for each endpoint.

Setup at SS, 10 worst endpoints
-------------------------------

== ==================== ========== ===================================================================================== ===========================================================================
#  Class                Slack (ps) Start                                                                                 End
== ==================== ========== ===================================================================================== ===========================================================================
1  other                +16.9      ``u_pixel_path.u_shading.s1_gain[1][16]$_DFFE_PP_/QN``                                ``u_pixel_path.u_shading.s2_upper[4][15]$_DFFE_PP_/D``
2  other                +17.2      ``u_pixel_path.u_shading.s1_gain[1][16]$_DFFE_PP_/QN``                                ``u_pixel_path.u_shading.s2_upper[4][20]$_DFFE_PP_/D``
3  kernel multiply      +19.3      ``u_correction.u_kernel_engine.gen_lane[1].u_lane.high_q[19]$_DFFE_PP_/QN``           ``u_correction.u_corr_banks.gen_bank[1].u_pipe.product2_q[37]$_DFFE_PP_/D``
4  kernel multiply      +19.6      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.operand_tap[12]$_DFFE_PP_/QN``      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.low_q[27]$_DFFE_PP_/D``
5  kernel multiply      +19.7      ``u_correction.u_kernel_engine.gen_lane[2].u_lane.operand_tap[11]$_DFFE_PP_/QN``      ``u_correction.u_kernel_engine.gen_lane[2].u_lane.low_q[25]$_DFFE_PP_/D``
6  kernel multiply      +19.9      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[38]$_DFFE_PP_/QN``           ``u_correction.u_corr_banks.gen_bank[3].u_pipe.product2_q[56]$_DFFE_PP_/D``
7  kernel multiply      +20.1      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[38]$_DFFE_PP_/QN``           ``u_correction.u_corr_banks.gen_bank[2].u_pipe.product2_q[56]$_DFFE_PP_/D``
8  bank forwarding loop +21.2      ``u_correction.u_corr_banks.gen_bank[5].u_pipe.forward2_q[1]$_DFFE_PP_/QN``           ``u_correction.u_corr_banks.gen_bank[5].u_pipe.sum3_q[34]$_DFFE_PP_/D``
9  kernel multiply      +21.3      ``u_correction.u_kernel_engine.gen_lane[2].u_lane.operand_intensity[2]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[2].u_lane.high_q[18]$_DFFE_PP_/D``
10 other                +21.3      ``u_pixel_path.u_shading.s1_gain[1][16]$_DFFE_PP_/QN``                                ``u_pixel_path.u_shading.s2_upper[4][11]$_DFFE_PP_/D``
== ==================== ========== ===================================================================================== ===========================================================================

Hold at FF, 5 worst endpoints
-----------------------------

= ===== ========== ================================================================================ =============================================================
# Class Slack (ps) Start                                                                            End
= ===== ========== ================================================================================ =============================================================
1 port  +5.4       ``scan_in[11]``                                                                  ``u_pixel_path.u_correct.s8_difference[4][17]$_DFFE_PP_/SI``
2 other +7.8       ``u_pixel_path.u_luma_window.write_address[7]$_DFFE_PP_/QN``                     ``u_pixel_path.u_luma_window.u_line_ram1.u_macro/addr_in[7]``
3 other +8.6       ``u_correction.u_kernel_engine.gen_lane[6].u_lane.operand_tap[18]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.taps_q[379]$_DFFE_PP_/SI``
4 other +8.7       ``u_pixel_path.u_luma_window.write_address[4]$_DFFE_PP_/QN``                     ``u_pixel_path.u_luma_window.u_line_ram1.u_macro/addr_in[4]``
5 other +8.8       ``u_correction.u_kernel_engine.gen_lane[7].u_lane.operand_tap[28]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.record_q[25]$_DFFE_PP_/SI``
= ===== ========== ================================================================================ =============================================================

Against sign-off
----------------

===================== ========== ======== ==========
Figure (ps)           This table Sign-off Difference
===================== ========== ======== ==========
Worst setup slack, SS +16.9      +19.3    -2.4
Worst hold slack, FF  +5.4       +8.3     -2.9
===================== ========== ======== ==========

The sign-off column holds the figures of the last recorded sign-off run
(setup_slack_ns and hold_slack_ns). Sign-off extracts its own parasitics from
the layout and takes hold as the worst over both modes and all corners, so the
two can part by a few ps. A negative difference means that this table is the
more pessimistic.

Classes
-------

Each path takes the first class whose rule it meets, by its start and end
names:

#. port: the start or the end is a port
#. SRAM read: the start is a pin of an SRAM macro (the wrappers' u_macro)
#. clock-gate enable: the end is the enable (ENA) of a clock gate
#. kernel multiply: the start is in a kernel lane (u_kernel_engine.gen_lane)
   and the end is a data pin
#. bank forwarding loop: start and end are in the same correction bank
   (u_corr_banks.gen_bank) and the end is a data pin
#. other: anything else, scan inputs (SI) and SRAM inputs among them
