Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-25 19:03 UTC from
build/eco4/layout/results/asap7/dibber_udc/base/6_final.def. The timer read
the routed DEF, parasitics extracted from it as sign-off extracts them (the
kit's rules with the platform's via resistances, one set for every corner),
the constraints of the func mode with propagated clocks and on-chip variation,
and the ASAP7 Liberty of the corner with the SRAMs' single view. Setup is
timed at SS and hold at FF, each in a run of its own, with one path for each
endpoint.

Setup at SS, func mode, 10 worst endpoints
------------------------------------------

== =============== ========== ====================================================================================== ===========================================================================
#  Class           Slack (ps) Start                                                                                  End
== =============== ========== ====================================================================================== ===========================================================================
1  other           +18.1      ``u_pixel_path.u_correct.s9_difference[5][0]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.result_pixels[91]$_DFFE_PP_/D``
2  other           +21.5      ``u_pixel_path.u_correct.s9_difference[5][0]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.result_pixels[90]$_DFFE_PP_/D``
3  kernel multiply +23.0      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.operand_tap[21]$_DFFE_PP_/QN``       ``u_correction.u_kernel_engine.gen_lane[7].u_lane.low_q[41]$_DFFE_PP_/D``
4  kernel multiply +23.2      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.high_q[38]$_DFFE_PP_/QN``            ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[53]$_DFFE_PP_/D``
5  kernel multiply +23.8      ``u_correction.u_kernel_engine.gen_lane[1].u_lane.operand_intensity[14]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[1].u_lane.high_q[37]$_DFFE_PP_/D``
6  other           +24.8      ``u_core_ctrl.cfg_blend_weight[3]$_DFFE_PP_/QN``                                       ``u_pixel_path.u_correct.s9_blend[1][28]$_DFFE_PP_/D``
7  other           +25.1      ``u_pixel_path.u_shading.s2_lower[3][3]$_DFFE_PP_/QN``                                 ``u_pixel_path.u_shading.shade_pixels[69]$_DFFE_PP_/D``
8  kernel multiply +25.1      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.operand_tap[21]$_DFFE_PP_/QN``       ``u_correction.u_kernel_engine.gen_lane[7].u_lane.low_q[39]$_DFFE_PP_/D``
9  other           +25.7      ``u_correction.u_corr_banks.sample_q[20]$_DFFE_PP_/QN``                                ``u_pixel_path.u_correct.s7_difference[4][2]$_DFFE_PP_/D``
10 port            +26.0      ``m_axis_tready``                                                                      ``u_pixel_path.u_axis_out.skid_valid$_DFFE_PP_/D``
== =============== ========== ====================================================================================== ===========================================================================

Hold at FF, func mode, 5 worst endpoints
----------------------------------------

= ===== ========== ================================================================================ ================================================================================
# Class Slack (ps) Start                                                                            End
= ===== ========== ================================================================================ ================================================================================
1 other +9.2       ``u_regs.rdata_q[9]$_DFFE_PP_/QN``                                               ``u_regs.hl_dropped_q[13]$_DFF_P_/SI``
2 other +9.9       ``u_correction.u_kernel_engine.gen_lane[0].u_lane.operand_tap[18]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[0].u_lane.operand_tap[29]$_DFFE_PP_/SI``
3 other +10.1      ``spare_c008_flop1/QN``                                                          ``u_pixel_path.u_shading.s2_upper[3][16]$_DFFE_PP_/SI``
4 other +10.1      ``u_pixel_path.u_axis_in.row_kind[1]$_DFFE_PP_/QN``                              ``u_pixel_path.u_axis_in.row_kind[0]$_DFFE_PP_/SI``
5 other +10.2      ``u_correction.u_kernel_engine.gen_lane[5].u_lane.low_q[14]$_DFFE_PP_/QN``       ``u_correction.u_kernel_engine.gen_lane[5].u_lane.low_q[15]$_DFFE_PP_/SI``
= ===== ========== ================================================================================ ================================================================================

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

== =============== ========== ====================================================================================== ===========================================================================
#  Class           Slack (ps) Start                                                                                  End
== =============== ========== ====================================================================================== ===========================================================================
1  other           +18.1      ``u_pixel_path.u_correct.s9_difference[5][0]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.result_pixels[91]$_DFFE_PP_/D``
2  other           +21.5      ``u_pixel_path.u_correct.s9_difference[5][0]$_DFFE_PP_/QN``                            ``u_pixel_path.u_correct.result_pixels[90]$_DFFE_PP_/D``
3  kernel multiply +23.0      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.operand_tap[21]$_DFFE_PP_/QN``       ``u_correction.u_kernel_engine.gen_lane[7].u_lane.low_q[41]$_DFFE_PP_/D``
4  kernel multiply +23.2      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.high_q[38]$_DFFE_PP_/QN``            ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[53]$_DFFE_PP_/D``
5  kernel multiply +23.8      ``u_correction.u_kernel_engine.gen_lane[1].u_lane.operand_intensity[14]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[1].u_lane.high_q[37]$_DFFE_PP_/D``
6  other           +24.8      ``u_core_ctrl.cfg_blend_weight[3]$_DFFE_PP_/QN``                                       ``u_pixel_path.u_correct.s9_blend[1][28]$_DFFE_PP_/D``
7  other           +25.1      ``u_pixel_path.u_shading.s2_lower[3][3]$_DFFE_PP_/QN``                                 ``u_pixel_path.u_shading.shade_pixels[69]$_DFFE_PP_/D``
8  kernel multiply +25.1      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.operand_tap[21]$_DFFE_PP_/QN``       ``u_correction.u_kernel_engine.gen_lane[7].u_lane.low_q[39]$_DFFE_PP_/D``
9  other           +25.7      ``u_correction.u_corr_banks.sample_q[20]$_DFFE_PP_/QN``                                ``u_pixel_path.u_correct.s7_difference[4][2]$_DFFE_PP_/D``
10 port            +26.0      ``m_axis_tready``                                                                      ``u_pixel_path.u_axis_out.skid_valid$_DFFE_PP_/D``
== =============== ========== ====================================================================================== ===========================================================================

Functional hold at FF, func mode, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== ========================================================== =================================================================
# Class Slack (ps) Start                                                      End
= ===== ========== ========================================================== =================================================================
1 other +11.3      ``u_pixel_path.u_axis_in.buffer_data[0][10]$_DFFE_PP_/QN`` ``u_pixel_path.u_axis_in.slot_pixels[10]$_DFFE_PP_/D``
2 other +12.4      ``u_pixel_path.u_axis_in.buffer_data[0][9]$_DFFE_PP_/QN``  ``u_pixel_path.u_axis_in.slot_pixels[9]$_DFFE_PP_/D``
3 other +12.6      ``u_core_ctrl.table_word[147]$_DFFE_PP_/QN``               ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[147]``
4 other +12.7      ``u_core_ctrl.table_word[146]$_DFFE_PP_/QN``               ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[146]``
5 other +12.9      ``u_core_ctrl.table_word[167]$_DFFE_PP_/QN``               ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[167]``
= ===== ========== ========================================================== =================================================================

Against sign-off
----------------

The sign-off run (build/signoff/eco4/report.json, configuration
dibber_udc_eco4) read the same DEF. Its figures below are those of the table's
own mode and corner, and each of the table's figures must come within 1 ps of
them.

================= ==== ====== ========== ======== ========== =========== =========
Figure (ps)       Mode Corner This table Sign-off Difference Within 1 ps Same path
================= ==== ====== ========== ======== ========== =========== =========
Worst setup slack func SS     +18.1      +18.1    +0.0       yes         yes
Worst hold slack  func FF     +9.2       +9.2     +0.0       yes         yes
================= ==== ====== ========== ======== ========== =========== =========

====================================== ======== ================= ============== ==========
Recorded figure (ps)                   Recorded Met at            This table     Difference
====================================== ======== ================= ============== ==========
Worst setup slack (``setup_slack_ns``) +18.1    func SS           +18.1, func SS +0.0
Worst hold slack (``hold_slack_ns``)   +9.2     func FF, shift FF +9.2, func FF  +0.0
====================================== ======== ================= ============== ==========

The recorded figures are the last recorded sign-off run's for dibber_udc_eco4.
Each is the worst over both modes (func, shift) and all three corners, where
the table times one mode and one corner for each check, so a table figure
above the recorded one can be true of its own mode and corner. The met-at
column gives the modes and corners at which the sign-off run above reaches the
recorded figure. A negative difference means that this table is the more
pessimistic.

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
