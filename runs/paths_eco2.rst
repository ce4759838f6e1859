Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-24 00:52 UTC from
build/eco2/flow/results/asap7/dibber_udc/base/6_final.def. The timer read the
routed DEF, the flow's extracted SPEF of each corner, the functional mode's
constraints with propagated clocks and on-chip variation, and the ASAP7
Liberty of the corner with the SRAMs' single view. Setup is timed at SS and
hold at FF, each in a run of its own, with one path for each endpoint.

Setup at SS, 10 worst endpoints
-------------------------------

== =============== ========== ================================================================================ ===========================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ ===========================================================================
1  port            +9.9       ``scan_in[10]``                                                                  ``u_pixel_path.u_axis_out.skid_data[58]$_DFFE_PP_/SI``
2  port            +13.4      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
3  kernel multiply +15.5      ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[19]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[6].u_pipe.product2_q[35]$_DFFE_PP_/D``
4  port            +15.7      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
5  port            +16.6      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
6  port            +17.1      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
7  other           +17.3      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][11]$_DFFE_PP_/D``
8  kernel multiply +18.1      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_q[41]$_DFFE_PP_/D``
9  kernel multiply +18.7      ``u_correction.u_kernel_engine.gen_lane[3].u_lane.operand_tap[15]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[3].u_lane.high_q[37]$_DFFE_PP_/D``
10 other           +19.2      ``u_pixel_path.u_shading.s1_gain[0][11]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.s2_lower[1][15]$_DFFE_PP_/D``
== =============== ========== ================================================================================ ===========================================================================

Hold at FF, 5 worst endpoints
-----------------------------

= ===== ========== =========================================================== ===============================================================
# Class Slack (ps) Start                                                       End
= ===== ========== =========================================================== ===============================================================
1 other +8.0       ``u_regs.tile_stage[0][9]$_DFFE_PP_/QN``                    ``u_regs.kernel_stage[0][9]$_DFFE_PP_/SI``
2 other +8.2       ``u_correction.u_highlight_store.hl_count[2]$_DFFE_PP_/QN`` ``u_correction.u_highlight_store.stage_record[3]$_DFFE_PP_/SI``
3 other +8.9       ``u_regs.irq_enable[1]$_DFFE_PP_/QN``                       ``u_regs.frame_count[6]$_DFFE_PP_/SI``
4 other +9.2       ``u_regs.tile_stage[1][7]$_DFFE_PP_/QN``                    ``u_regs.kernel_stage[0][7]$_DFFE_PP_/SI``
5 other +9.4       ``u_regs.tile_stage[0][8]$_DFFE_PP_/QN``                    ``u_regs.kernel_stage[0][8]$_DFFE_PP_/SI``
= ===== ========== =========================================================== ===============================================================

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

== =============== ========== ================================================================================ ===========================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ ===========================================================================
1  port            +13.4      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
2  kernel multiply +15.5      ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[19]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[6].u_pipe.product2_q[35]$_DFFE_PP_/D``
3  port            +15.7      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
4  port            +16.6      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
5  port            +17.1      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
6  other           +17.3      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][11]$_DFFE_PP_/D``
7  kernel multiply +18.1      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_q[41]$_DFFE_PP_/D``
8  kernel multiply +18.7      ``u_correction.u_kernel_engine.gen_lane[3].u_lane.operand_tap[15]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[3].u_lane.high_q[37]$_DFFE_PP_/D``
9  other           +19.2      ``u_pixel_path.u_shading.s1_gain[0][11]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.s2_lower[1][15]$_DFFE_PP_/D``
10 kernel multiply +20.6      ``u_correction.u_kernel_engine.gen_lane[5].u_lane.low_q[0]$_DFFE_PP_/QN``        ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[13]$_DFFE_PP_/D``
== =============== ========== ================================================================================ ===========================================================================

Functional hold at FF, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== ============================================ =================================================================
# Class Slack (ps) Start                                        End
= ===== ========== ============================================ =================================================================
1 other +10.9      ``u_core_ctrl.table_word[61]$_DFFE_PP_/QN``  ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[61]``
2 other +11.4      ``u_core_ctrl.table_word[167]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[167]``
3 other +11.5      ``u_core_ctrl.table_word[214]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[214]``
4 other +11.6      ``u_core_ctrl.table_word[176]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[176]``
5 other +11.8      ``u_core_ctrl.table_word[216]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[216]``
= ===== ========== ============================================ =================================================================

Against sign-off
----------------

===================== ========== ======== ==========
Figure (ps)           This table Sign-off Difference
===================== ========== ======== ==========
Worst setup slack, SS +9.9       +3.9     +6.1
Worst hold slack, FF  +8.0       +6.6     +1.4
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
