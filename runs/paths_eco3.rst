Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-24 05:57 UTC from
build/eco3/flow/results/asap7/dibber_udc/base/6_final.def. The timer read the
routed DEF, parasitics extracted from it as sign-off extracts them (the kit's
rules with the platform's via resistances, one set for every corner), the
constraints of the func mode with propagated clocks and on-chip variation, and
the ASAP7 Liberty of the corner with the SRAMs' single view. Setup is timed at
SS and hold at FF, each in a run of its own, with one path for each endpoint.

Setup at SS, func mode, 10 worst endpoints
------------------------------------------

== =============== ========== ================================================================================ ===========================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ ===========================================================================
1  port            +2.9       ``scan_in[10]``                                                                  ``u_pixel_path.u_axis_out.skid_data[58]$_DFFE_PP_/SI``
2  port            +13.6      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
3  port            +17.2      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
4  port            +17.3      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
5  port            +17.7      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
6  kernel multiply +18.4      ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[19]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[6].u_pipe.product2_q[35]$_DFFE_PP_/D``
7  other           +20.8      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][11]$_DFFE_PP_/D``
8  kernel multiply +21.4      ``u_correction.u_kernel_engine.gen_lane[5].u_lane.low_q[0]$_DFFE_PP_/QN``        ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[13]$_DFFE_PP_/D``
9  kernel multiply +21.6      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_q[41]$_DFFE_PP_/D``
10 kernel multiply +22.4      ``u_correction.u_kernel_engine.gen_lane[3].u_lane.operand_tap[15]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[3].u_lane.high_q[37]$_DFFE_PP_/D``
== =============== ========== ================================================================================ ===========================================================================

Hold at FF, func mode, 5 worst endpoints
----------------------------------------

= ===== ========== =========================================================== ===============================================================
# Class Slack (ps) Start                                                       End
= ===== ========== =========================================================== ===============================================================
1 other +6.6       ``u_regs.irq_enable[1]$_DFFE_PP_/QN``                       ``u_regs.frame_count[6]$_DFFE_PP_/SI``
2 other +7.3       ``u_regs.tile_stage[1][7]$_DFFE_PP_/QN``                    ``u_regs.kernel_stage[0][7]$_DFFE_PP_/SI``
3 other +7.4       ``u_correction.u_highlight_store.hl_count[2]$_DFFE_PP_/QN`` ``u_correction.u_highlight_store.stage_record[3]$_DFFE_PP_/SI``
4 other +7.8       ``u_regs.tile_stage[0][9]$_DFFE_PP_/QN``                    ``u_regs.kernel_stage[0][9]$_DFFE_PP_/SI``
5 other +8.0       ``u_regs.tile_stage[0][8]$_DFFE_PP_/QN``                    ``u_regs.kernel_stage[0][8]$_DFFE_PP_/SI``
= ===== ========== =========================================================== ===============================================================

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

== =============== ========== ================================================================================ ===========================================================================
#  Class           Slack (ps) Start                                                                            End
== =============== ========== ================================================================================ ===========================================================================
1  port            +13.6      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.ev_frame_done$_DFFE_PP_/D``
2  port            +17.2      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
3  port            +17.3      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
4  port            +17.7      ``m_axis_tready``                                                                ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
5  kernel multiply +18.4      ``u_correction.u_kernel_engine.gen_lane[6].u_lane.high_q[19]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[6].u_pipe.product2_q[35]$_DFFE_PP_/D``
6  other           +20.8      ``u_pixel_path.u_shading.s1_gain[0][6]$_DFFE_PP_/QN``                            ``u_pixel_path.u_shading.s2_upper[0][11]$_DFFE_PP_/D``
7  kernel multiply +21.4      ``u_correction.u_kernel_engine.gen_lane[5].u_lane.low_q[0]$_DFFE_PP_/QN``        ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[13]$_DFFE_PP_/D``
8  kernel multiply +21.6      ``u_correction.u_kernel_engine.gen_lane[4].u_lane.operand_tap[21]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[4].u_lane.low_q[41]$_DFFE_PP_/D``
9  kernel multiply +22.4      ``u_correction.u_kernel_engine.gen_lane[3].u_lane.operand_tap[15]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[3].u_lane.high_q[37]$_DFFE_PP_/D``
10 other           +23.2      ``u_pixel_path.u_shading.s1_gain[0][11]$_DFFE_PP_/QN``                           ``u_pixel_path.u_shading.s2_lower[1][15]$_DFFE_PP_/D``
== =============== ========== ================================================================================ ===========================================================================

Functional hold at FF, func mode, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== ============================================ =================================================================
# Class Slack (ps) Start                                        End
= ===== ========== ============================================ =================================================================
1 other +10.9      ``u_core_ctrl.table_word[152]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[152]``
2 other +10.9      ``u_core_ctrl.table_word[214]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[214]``
3 port  +11.0      ``s_axil_araddr[5]``                         ``u_regs.ar_addr[5]$_DFFE_PP_/D``
4 other +11.1      ``u_core_ctrl.table_word[120]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[120]``
5 other +11.2      ``u_core_ctrl.table_word[216]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[216]``
= ===== ========== ============================================ =================================================================

Against sign-off
----------------

The sign-off run (build/signoff/eco3/report.json, configuration
dibber_udc_eco3) read the same DEF. Its figures below are those of the table's
own mode and corner, and each of the table's figures must come within 1 ps of
them.

================= ==== ====== ========== ======== ========== =========== =========
Figure (ps)       Mode Corner This table Sign-off Difference Within 1 ps Same path
================= ==== ====== ========== ======== ========== =========== =========
Worst setup slack func SS     +2.9       +3.9     -0.9       yes         yes
Worst hold slack  func FF     +6.6       +6.6     +0.0       yes         yes
================= ==== ====== ========== ======== ========== =========== =========

====================================== ======== ================= ============= ==========
Recorded figure (ps)                   Recorded Met at            This table    Difference
====================================== ======== ================= ============= ==========
Worst setup slack (``setup_slack_ns``) +3.9     func SS           +2.9, func SS -0.9
Worst hold slack (``hold_slack_ns``)   +6.6     func FF, shift FF +6.6, func FF +0.0
====================================== ======== ================= ============= ==========

The recorded figures are the last recorded sign-off run's for dibber_udc_eco3.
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
