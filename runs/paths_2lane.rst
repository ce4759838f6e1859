Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-25 04:15 UTC from
build/lanes2/layout/results/asap7/dibber_udc/base/6_final.def. The timer read
the routed DEF, parasitics extracted from it as sign-off extracts them (the
kit's rules with the platform's via resistances, one set for every corner),
the constraints of the func mode with propagated clocks and on-chip variation,
and the ASAP7 Liberty of the corner with the SRAMs' single view. Setup is
timed at SS and hold at FF, each in a run of its own, with one path for each
endpoint.

Setup at SS, func mode, 10 worst endpoints
------------------------------------------

== ==================== ========== =========================================================================== =======================================================================
#  Class                Slack (ps) Start                                                                       End
== ==================== ========== =========================================================================== =======================================================================
1  port                 +18.5      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
2  other                +20.9      ``u_correction.u_corr_banks.sample_q[40]$_DFFE_PP_/QN``                     ``u_pixel_path.u_correct.s7_difference[2][0]$_DFFE_PP_/D``
3  other                +23.7      ``u_pixel_path.u_luma_window.window_luma[96]$_DFFE_PP_/QN``                 ``u_pixel_path.u_detector.s7_peak[1]$_DFFE_PP_/D``
4  bank forwarding loop +24.5      ``u_correction.u_corr_banks.gen_bank[1].u_pipe.forward2_q[0]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[1].u_pipe.sum3_q[29]$_DFFE_PP_/D``
5  port                 +24.9      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.m_axis_tvalid$_DFFE_PP_/D``
6  other                +26.2      ``u_core_ctrl.cfg_blend_weight[3]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.s9_blend[0][28]$_DFFE_PP_/D``
7  port                 +26.2      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.skid_valid$_DFFE_PP_/D``
8  other                +27.1      ``u_pixel_path.u_shading.shade_pixels[105]$_DFFE_PP_/QN``                   ``u_pixel_path.u_luma_window.s4_luma[1][15]$_DFFE_PP_/D``
9  other                +28.0      ``u_core_ctrl.cfg_blend_weight[3]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.s9_blend[0][16]$_DFFE_PP_/D``
10 other                +28.4      ``u_pixel_path.u_shading.s1_gain[1][5]$_DFFE_PP_/QN``                       ``u_pixel_path.u_shading.s2_upper[3][20]$_DFFE_PP_/D``
== ==================== ========== =========================================================================== =======================================================================

Hold at FF, func mode, 5 worst endpoints
----------------------------------------

= ===== ========== =========================================================================== ============================================================================
# Class Slack (ps) Start                                                                       End
= ===== ========== =========================================================================== ============================================================================
1 other +9.9       ``spare_c023_flop3/QN``                                                     ``u_correction.u_corr_banks.gen_bank[5].u_pipe.address3_q[0]$_DFFE_PP_/SI``
2 other +10.6      ``u_correction.u_corr_banks.sample_q[23]$_DFFE_PP_/QN``                     ``u_correction.u_corr_banks.sample_q[26]$_DFFE_PP_/SI``
3 other +10.9      ``u_correction.u_corr_banks.gen_bank[7].u_pipe.forward2_q[2]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[51]$_DFFE_PP_/SI``
4 other +10.9      ``u_pixel_path.u_correct.s9_difference[3][2]$_DFFE_PP_/QN``                 ``u_pixel_path.u_correct.s9_difference[4][14]$_DFFE_PP_/SI``
5 other +11.0      ``u_pixel_path.u_axis_out.m_axis_tdata[56]$_DFFE_PP_/QN``                   ``u_pixel_path.u_axis_out.skid_data[51]$_DFFE_PP_/SI``
= ===== ========== =========================================================================== ============================================================================

Functional paths
----------------

The lists above take every path that the functional mode times. The scan ports
have input and output budgets in that mode, and a scan flop's SI pin keeps its
setup and hold checks while scan_en is held at 0, so paths that only scan
shift uses stand among them. The lists below leave out every endpoint at a
scan flop's SI or SE pin or at a scan port, and every path from a scan port,
which leaves the paths that a functional transfer takes.

Functional setup at SS, func mode, 10 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

== ==================== ========== =========================================================================== =======================================================================
#  Class                Slack (ps) Start                                                                       End
== ==================== ========== =========================================================================== =======================================================================
1  port                 +18.5      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
2  other                +20.9      ``u_correction.u_corr_banks.sample_q[40]$_DFFE_PP_/QN``                     ``u_pixel_path.u_correct.s7_difference[2][0]$_DFFE_PP_/D``
3  other                +23.7      ``u_pixel_path.u_luma_window.window_luma[96]$_DFFE_PP_/QN``                 ``u_pixel_path.u_detector.s7_peak[1]$_DFFE_PP_/D``
4  bank forwarding loop +24.5      ``u_correction.u_corr_banks.gen_bank[1].u_pipe.forward2_q[0]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[1].u_pipe.sum3_q[29]$_DFFE_PP_/D``
5  port                 +24.9      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.m_axis_tvalid$_DFFE_PP_/D``
6  other                +26.2      ``u_core_ctrl.cfg_blend_weight[3]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.s9_blend[0][28]$_DFFE_PP_/D``
7  port                 +26.2      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.skid_valid$_DFFE_PP_/D``
8  other                +27.1      ``u_pixel_path.u_shading.shade_pixels[105]$_DFFE_PP_/QN``                   ``u_pixel_path.u_luma_window.s4_luma[1][15]$_DFFE_PP_/D``
9  other                +28.0      ``u_core_ctrl.cfg_blend_weight[3]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.s9_blend[0][16]$_DFFE_PP_/D``
10 other                +28.4      ``u_pixel_path.u_shading.s1_gain[1][5]$_DFFE_PP_/QN``                       ``u_pixel_path.u_shading.s2_upper[3][20]$_DFFE_PP_/D``
== ==================== ========== =========================================================================== =======================================================================

Functional hold at FF, func mode, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== ======================================================== =======================================================
# Class Slack (ps) Start                                                    End
= ===== ========== ======================================================== =======================================================
1 port  +11.7      ``m_axis_tready``                                        ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
2 port  +13.1      ``m_axis_tready``                                        ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
3 other +14.3      ``u_correction.u_corr_banks.b_data_q[67]$_DFFE_PP_/QN``  ``u_correction.u_corr_banks.a_data_q[67]$_DFFE_PP_/D``
4 port  +14.6      ``m_axis_tready``                                        ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
5 other +15.2      ``u_correction.u_corr_banks.b_data_q[286]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.a_data_q[286]$_DFFE_PP_/D``
= ===== ========== ======================================================== =======================================================

Against sign-off
----------------

The sign-off run (build/signoff/2lane/report.json, configuration
dibber_udc_2lane) read the same DEF. Its figures below are those of the
table's own mode and corner, and each of the table's figures must come within
1 ps of them.

================= ==== ====== ========== ======== ========== =========== =========
Figure (ps)       Mode Corner This table Sign-off Difference Within 1 ps Same path
================= ==== ====== ========== ======== ========== =========== =========
Worst setup slack func SS     +18.5      +18.5    +0.0       yes         yes
Worst hold slack  func FF     +9.9       +9.9     +0.0       yes         yes
================= ==== ====== ========== ======== ========== =========== =========

====================================== ======== ================= ============== ==========
Recorded figure (ps)                   Recorded Met at            This table     Difference
====================================== ======== ================= ============== ==========
Worst setup slack (``setup_slack_ns``) +18.5    func SS           +18.5, func SS +0.0
Worst hold slack (``hold_slack_ns``)   +9.9     func FF, shift FF +9.9, func FF  +0.0
====================================== ======== ================= ============== ==========

The recorded figures are the last recorded sign-off run's for
dibber_udc_2lane. Each is the worst over both modes (func, shift) and all
three corners, where the table times one mode and one corner for each check,
so a table figure above the recorded one can be true of its own mode and
corner. The met-at column gives the modes and corners at which the sign-off
run above reaches the recorded figure. A negative difference means that this
table is the more pessimistic.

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
