Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-25 19:27 UTC from
build/grade21/layout/results/asap7/dibber_udc/base/6_final.def. The timer read
the routed DEF, parasitics extracted from it as sign-off extracts them (the
kit's rules with the platform's via resistances, one set for every corner),
the constraints of the func mode with propagated clocks and on-chip variation,
and the ASAP7 Liberty of the corner with the SRAMs' single view. Setup is
timed at SS and hold at FF, each in a run of its own, with one path for each
endpoint.

Setup at SS, func mode, 10 worst endpoints
------------------------------------------

== =============== ========== ================================================================================ =============================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ =============================================================================
1  port            +11.5      ``scan_in[5]``                                                                   ``u_pixel_path.u_row_delay.s5_pixels[42]$_DFFE_PP_/SI``
2  port            +13.1      ``scan_in[9]``                                                                   ``u_pixel_path.u_row_delay.centre_pixels[43]$_DFFE_PP_/SI``
3  port            +13.6      ``scan_in[8]``                                                                   ``u_pixel_path.u_row_delay.centre_pixels[40]$_DFFE_PP_/SI``
4  port            +14.9      ``scan_in[6]``                                                                   ``u_pixel_path.u_row_delay.previous_pixels[43]$_DFFE_PP_/SI``
5  kernel multiply +18.7      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[11]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_low_q[13]$_DFFE_PP_/D``
6  port            +19.8      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.skid_valid$_DFFE_PP_/D``
7  other           +21.7      ``u_pixel_path.u_correct.blend_weight[5]$_DFFE_PP_/QN``                          ``u_pixel_path.u_correct.s9_blend[0][22]$_DFFE_PP_/D``
8  other           +21.9      ``u_pixel_path.u_correct.blend_weight[5]$_DFFE_PP_/QN``                          ``u_pixel_path.u_correct.s9_blend[1][13]$_DFFE_PP_/D``
9  kernel multiply +22.0      ``u_correction.u_kernel_engine.gen_lane[5].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[5].u_lane.low_low_q[20]$_DFFE_PP_/D``
10 other           +22.5      ``u_pixel_path.u_shading.s1_gain[1][24]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.s2_middle[5][18]$_DFFE_PP_/D``
== =============== ========== ================================================================================ =============================================================================

Hold at FF, func mode, 5 worst endpoints
----------------------------------------

= ===== ========== =========================================================================== ===========================================================================
# Class Slack (ps) Start                                                                       End
= ===== ========== =========================================================================== ===========================================================================
1 other +8.8       ``u_regs.kernel_stage[1][0]$_DFFE_PP_/QN``                                  ``u_regs.centre_y[3]$_DFFE_PP_/SI``
2 other +8.9       ``u_regs.commit_low[31]$_DFFE_PP_/QN``                                      ``u_regs.centre_x[1]$_DFFE_PP_/SI``
3 other +9.0       ``spare_c022_flop3/QN``                                                     ``u_correction.u_corr_banks.gen_bank[3].u_pipe.address1_q[3]$_DFFE_PP_/SI``
4 other +10.0      ``u_correction.u_corr_banks.gen_bank[1].u_pipe.memory2_q[21]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[1].u_pipe.loop2_q[0]$_DFFE_PP_/SI``
5 other +10.0      ``u_regs.kernel_stage[1][1]$_DFFE_PP_/QN``                                  ``u_regs.height[5]$_DFFE_PP_/SI``
= ===== ========== =========================================================================== ===========================================================================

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

== =============== ========== ================================================================================ ===============================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ ===============================================================================
1  kernel multiply +18.7      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[11]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_low_q[13]$_DFFE_PP_/D``
2  port            +19.8      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.skid_valid$_DFFE_PP_/D``
3  other           +21.7      ``u_pixel_path.u_correct.blend_weight[5]$_DFFE_PP_/QN``                          ``u_pixel_path.u_correct.s9_blend[0][22]$_DFFE_PP_/D``
4  other           +21.9      ``u_pixel_path.u_correct.blend_weight[5]$_DFFE_PP_/QN``                          ``u_pixel_path.u_correct.s9_blend[1][13]$_DFFE_PP_/D``
5  kernel multiply +22.0      ``u_correction.u_kernel_engine.gen_lane[5].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[5].u_lane.low_low_q[20]$_DFFE_PP_/D``
6  other           +22.5      ``u_pixel_path.u_shading.s1_gain[1][24]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.s2_middle[5][18]$_DFFE_PP_/D``
7  kernel multiply +22.6      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.operand_tap[6]$_DFFE_PP_/QN``  ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_high_q[11]$_DFFE_PP_/D``
8  other           +23.5      ``u_pixel_path.u_correct.blend_weight[5]$_DFFE_PP_/QN``                          ``u_pixel_path.u_correct.s9_blend[0][28]$_DFFE_PP_/D``
9  kernel multiply +23.5      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.high_low_q[35]$_DFFE_PP_/D``
10 other           +23.8      ``u_pixel_path.u_correct.blend_weight[5]$_DFFE_PP_/QN``                          ``u_pixel_path.u_correct.s9_blend[0][23]$_DFFE_PP_/D``
== =============== ========== ================================================================================ ===============================================================================

Functional hold at FF, func mode, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== ============================================ =================================================================
# Class Slack (ps) Start                                        End
= ===== ========== ============================================ =================================================================
1 port  +10.7      ``m_axis_tready``                            ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
2 other +11.4      ``u_core_ctrl.table_word[118]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[118]``
3 other +11.6      ``u_core_ctrl.table_addr[1]$_DFFE_PP_/QN``   ``u_pixel_path.u_shading.u_tile_ram0.u_macro/addr_in[1]``
4 other +11.8      ``u_core_ctrl.table_word[91]$_DFFE_PP_/QN``  ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[91]``
5 other +11.9      ``u_core_ctrl.table_word[151]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[151]``
= ===== ========== ============================================ =================================================================

Against sign-off
----------------

The sign-off run (build/signoff/grade21/report.json, configuration
dibber_udc_grade21) read the same DEF. Its figures below are those of the
table's own mode and corner, and each of the table's figures must come within
1 ps of them.

================= ==== ====== ========== ======== ========== =========== =========
Figure (ps)       Mode Corner This table Sign-off Difference Within 1 ps Same path
================= ==== ====== ========== ======== ========== =========== =========
Worst setup slack func SS     +11.5      +11.5    +0.0       yes         yes
Worst hold slack  func FF     +8.8       +8.8     +0.0       yes         yes
================= ==== ====== ========== ======== ========== =========== =========

====================================== ======== ================= ============== ==========
Recorded figure (ps)                   Recorded Met at            This table     Difference
====================================== ======== ================= ============== ==========
Worst setup slack (``setup_slack_ns``) +11.5    func SS           +11.5, func SS +0.0
Worst hold slack (``hold_slack_ns``)   +8.8     func FF, shift FF +8.8, func FF  +0.0
====================================== ======== ================= ============== ==========

The recorded figures are the last recorded sign-off run's for
dibber_udc_grade21. Each is the worst over both modes (func, shift) and all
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
