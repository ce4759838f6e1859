Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-24 21:58 UTC from
build/grade1500/layout/results/asap7/dibber_udc/base/6_final.def. The timer
read the routed DEF, parasitics extracted from it as sign-off extracts them
(the kit's rules with the platform's via resistances, one set for every
corner), the constraints of the func mode with propagated clocks and on-chip
variation, and the ASAP7 Liberty of the corner with the SRAMs' single view.
Setup is timed at SS and hold at FF, each in a run of its own, with one path
for each endpoint.

Setup at SS, func mode, 10 worst endpoints
------------------------------------------

== ===== ========== ======================================================= =======================================================
#  Class Slack (ps) Start                                                   End
== ===== ========== ======================================================= =======================================================
1  port  +14.8      ``m_axis_tready``                                       ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
2  port  +16.5      ``scan_in[9]``                                          ``u_pixel_path.u_shading.s2_upper[0][8]$_DFFE_PP_/SI``
3  other +18.0      ``u_pixel_path.u_shading.s1_gain[1][0]$_DFFE_PP_/QN``   ``u_pixel_path.u_shading.s2_lower[3][17]$_DFFE_PP_/D``
4  port  +19.1      ``scan_in[5]``                                          ``u_pixel_path.u_shading.s2_lower[0][10]$_DFFE_PP_/SI``
5  other +19.6      ``u_pixel_path.u_correct.blend_weight[4]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[0][21]$_DFFE_PP_/D``
6  other +19.9      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[0][27]$_DFFE_PP_/D``
7  port  +19.9      ``m_axis_tready``                                       ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
8  other +20.0      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[0][29]$_DFFE_PP_/D``
9  other +20.1      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[1][18]$_DFFE_PP_/D``
10 port  +20.7      ``scan_in[6]``                                          ``u_pixel_path.u_shading.s2_upper[0][6]$_DFFE_PP_/SI``
== ===== ========== ======================================================= =======================================================

Hold at FF, func mode, 5 worst endpoints
----------------------------------------

= ===== ========== ============================================================================== ================================================================================
# Class Slack (ps) Start                                                                          End
= ===== ========== ============================================================================== ================================================================================
1 other +6.5       ``u_regs.kernel_stage[1][9]$_DFFE_PP_/QN``                                     ``u_regs.aw_addr[2]$_DFFE_PP_/SI``
2 other +8.0       ``u_core_ctrl.table_word[67]$_DFFE_PP_/QN``                                    ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[67]``
3 other +8.2       ``u_core_ctrl.table_word[76]$_DFFE_PP_/QN``                                    ``u_correction.u_kernel_engine.u_kernel_ram1.u_macro/wd_in[76]``
4 other +8.7       ``u_correction.u_kernel_engine.queue_q[217]$_DFFE_PP_/QN``                     ``u_correction.u_kernel_engine.gen_lane[6].u_lane.product_q[38]$_DFFE_PP_/SI``
5 other +9.5       ``u_correction.u_kernel_engine.gen_lane[6].u_lane.low_low_q[14]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[6].u_lane.operand_tap[28]$_DFFE_PP_/SI``
= ===== ========== ============================================================================== ================================================================================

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

== ===== ========== ======================================================= ======================================================
#  Class Slack (ps) Start                                                   End
== ===== ========== ======================================================= ======================================================
1  port  +14.8      ``m_axis_tready``                                       ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
2  other +18.0      ``u_pixel_path.u_shading.s1_gain[1][0]$_DFFE_PP_/QN``   ``u_pixel_path.u_shading.s2_lower[3][17]$_DFFE_PP_/D``
3  other +19.6      ``u_pixel_path.u_correct.blend_weight[4]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[0][21]$_DFFE_PP_/D``
4  other +19.9      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[0][27]$_DFFE_PP_/D``
5  port  +19.9      ``m_axis_tready``                                       ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
6  other +20.0      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[0][29]$_DFFE_PP_/D``
7  other +20.1      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[1][18]$_DFFE_PP_/D``
8  other +20.8      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[1][24]$_DFFE_PP_/D``
9  port  +20.9      ``m_axis_tready``                                       ``u_pixel_path.u_axis_out.skid_valid$_DFFE_PP_/D``
10 other +21.6      ``u_pixel_path.u_correct.blend_weight[2]$_DFFE_PP_/QN`` ``u_pixel_path.u_correct.s9_blend[1][21]$_DFFE_PP_/D``
== ===== ========== ======================================================= ======================================================

Functional hold at FF, func mode, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== =========================================== ================================================================
# Class Slack (ps) Start                                       End
= ===== ========== =========================================== ================================================================
1 other +8.0       ``u_core_ctrl.table_word[67]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[67]``
2 other +8.2       ``u_core_ctrl.table_word[76]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram1.u_macro/wd_in[76]``
3 other +10.3      ``u_core_ctrl.table_word[86]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram1.u_macro/wd_in[86]``
4 other +10.8      ``u_core_ctrl.table_word[85]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram1.u_macro/wd_in[85]``
5 other +11.2      ``u_core_ctrl.table_word[81]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram1.u_macro/wd_in[81]``
= ===== ========== =========================================== ================================================================

Against sign-off
----------------

The sign-off run (build/signoff/1500/report.json, configuration
dibber_udc_1500) read the same DEF. Its figures below are those of the table's
own mode and corner, and each of the table's figures must come within 1 ps of
them.

================= ==== ====== ========== ======== ========== =========== =========
Figure (ps)       Mode Corner This table Sign-off Difference Within 1 ps Same path
================= ==== ====== ========== ======== ========== =========== =========
Worst setup slack func SS     +14.8      +14.8    +0.0       yes         yes
Worst hold slack  func FF     +6.5       +6.5     +0.0       yes         yes
================= ==== ====== ========== ======== ========== =========== =========

====================================== ======== ================= ============== ==========
Recorded figure (ps)                   Recorded Met at            This table     Difference
====================================== ======== ================= ============== ==========
Worst setup slack (``setup_slack_ns``) +14.8    func SS           +14.8, func SS +0.0
Worst hold slack (``hold_slack_ns``)   +6.5     func FF, shift FF +6.5, func FF  +0.0
====================================== ======== ================= ============== ==========

The recorded figures are the last recorded sign-off run's for dibber_udc_1500.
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
