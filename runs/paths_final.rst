Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-23 19:17 UTC from
build/flow/results/asap7/dibber_udc/base/6_final.def. The timer read the
routed DEF, the flow's extracted SPEF of each corner, the functional mode's
constraints with propagated clocks and on-chip variation, and the ASAP7
Liberty of the corner with the SRAMs' single view. Setup is timed at SS and
hold at FF, each in a run of its own, with one path for each endpoint.

Setup at SS, 10 worst endpoints
-------------------------------

== =============== ========== ================================================================================ =========================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ =========================================================================
1  port            +12.5      ``scan_in[10]``                                                                  ``u_pixel_path.u_axis_out.skid_data[58]$_DFFE_PP_/SI``
2  port            +14.9      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
3  port            +17.3      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
4  other           +17.9      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][11]$_DFFE_PP_/D``
5  port            +18.2      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
6  port            +18.6      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
7  other           +21.3      ``u_pixel_path.u_shading.s1_gain[0][11]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.s2_lower[1][15]$_DFFE_PP_/D``
8  kernel multiply +21.5      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_q[41]$_DFFE_PP_/D``
9  other           +21.8      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][19]$_DFFE_PP_/D``
10 other           +23.0      ``u_pixel_path.u_shading.s2_lower[2][3]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.shade_pixels[40]$_DFFE_PP_/D``
== =============== ========== ================================================================================ =========================================================================

Hold at FF, 5 worst endpoints
-----------------------------

= ===== ========== =========================================================================== ===========================================================================
# Class Slack (ps) Start                                                                       End
= ===== ========== =========================================================================== ===========================================================================
1 other +10.3      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[38]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[39]$_DFFE_PP_/SI``
2 other +10.5      ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[38]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[39]$_DFFE_PP_/SI``
3 other +10.5      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.high_q[0]$_DFFE_PP_/QN``  ``u_correction.u_kernel_engine.gen_lane[4].u_lane.high_q[1]$_DFFE_PP_/SI``
4 other +10.6      ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[25]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[26]$_DFFE_PP_/SI``
5 other +10.7      ``u_correction.u_kernel_engine.gen_lane[3].u_lane.low_q[28]$_DFFE_PP_/QN``  ``u_correction.u_kernel_engine.gen_lane[3].u_lane.low_q[29]$_DFFE_PP_/SI``
= ===== ========== =========================================================================== ===========================================================================

Functional paths
----------------

The lists above take every path that the functional mode times. The scan ports
have input and output budgets in that mode, and a scan flop's SI pin keeps its
setup and hold checks while scan_en is held at 0, so paths that only scan
shift uses stand among them. The lists below leave out every endpoint at a
scan flop's SI or SE pin or at a scan port, and every path from a scan port,
which leaves the paths that a functional transfer takes.

Functional setup at SS, 10 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

== =============== ========== ================================================================================ =========================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ =========================================================================
1  port            +14.9      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
2  port            +17.3      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
3  other           +17.9      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][11]$_DFFE_PP_/D``
4  port            +18.2      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
5  port            +18.6      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
6  other           +21.3      ``u_pixel_path.u_shading.s1_gain[0][11]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.s2_lower[1][15]$_DFFE_PP_/D``
7  kernel multiply +21.5      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_q[41]$_DFFE_PP_/D``
8  other           +21.8      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][19]$_DFFE_PP_/D``
9  other           +23.0      ``u_pixel_path.u_shading.s2_lower[2][3]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.shade_pixels[40]$_DFFE_PP_/D``
10 other           +23.0      ``u_pixel_path.u_shading.shade_pixels[65]$_DFFE_PP_/QN``                         ``u_pixel_path.u_luma_window.s4_luma[1][13]$_DFFE_PP_/D``
== =============== ========== ================================================================================ =========================================================================

Functional hold at FF, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== =========================================================== =================================================================
# Class Slack (ps) Start                                                       End
= ===== ========== =========================================================== =================================================================
1 other +13.2      ``u_pixel_path.u_correct.s8_difference[3][3]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_difference[3][3]$_DFFE_PP_/D``
2 other +14.2      ``u_pixel_path.u_correct.s8_difference[4][3]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_difference[4][3]$_DFFE_PP_/D``
3 other +14.4      ``u_core_ctrl.table_word[61]$_DFFE_PP_/QN``                 ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[61]``
4 other +14.7      ``u_pixel_path.u_correct.s8_difference[1][3]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_difference[1][3]$_DFFE_PP_/D``
5 other +14.8      ``u_core_ctrl.table_word[176]$_DFFE_PP_/QN``                ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[176]``
= ===== ========== =========================================================== =================================================================

Against sign-off
----------------

===================== ========== ======== ==========
Figure (ps)           This table Sign-off Difference
===================== ========== ======== ==========
Worst setup slack, SS +12.5      +7.0     +5.5
Worst hold slack, FF  +10.3      +10.3    +0.1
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
