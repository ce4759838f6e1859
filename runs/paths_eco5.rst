Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-26 04:40 UTC from
build/eco5/layout/results/asap7/dibber_udc/base/6_final.def. The timer read
the routed DEF, parasitics extracted from it as sign-off extracts them (the
kit's rules with the platform's via resistances, one set for every corner),
the constraints of the func mode with propagated clocks and on-chip variation,
and the ASAP7 Liberty of the corner with the SRAMs' single view. Setup is
timed at SS and hold at FF, each in a run of its own, with one path for each
endpoint.

Setup at SS, func mode, 10 worst endpoints
------------------------------------------

== =============== ========== =========================================================================== ===========================================================================
#  Class           Slack (ps) Start                                                                       End
== =============== ========== =========================================================================== ===========================================================================
1  kernel multiply +17.4      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[2].u_pipe.product2_q[37]$_DFFE_PP_/D``
2  kernel multiply +17.7      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[36]$_DFFE_PP_/D``
3  port            +19.1      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
4  port            +19.4      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
5  kernel multiply +19.8      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[3].u_pipe.product2_q[37]$_DFFE_PP_/D``
6  port            +19.9      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
7  kernel multiply +20.1      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[6].u_pipe.product2_q[37]$_DFFE_PP_/D``
8  kernel multiply +20.6      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.low_q[28]$_DFFE_PP_/QN``  ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[50]$_DFFE_PP_/D``
9  other           +20.8      ``u_pixel_path.u_shading.s1_gain[0][1]$_DFFE_PP_/QN``                       ``u_pixel_path.u_shading.s2_lower[0][16]$_DFFE_PP_/D``
10 kernel multiply +21.0      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[37]$_DFFE_PP_/D``
== =============== ========== =========================================================================== ===========================================================================

Hold at FF, func mode, 5 worst endpoints
----------------------------------------

= ===== ========== =========================================================================== ==========================================================================
# Class Slack (ps) Start                                                                       End
= ===== ========== =========================================================================== ==========================================================================
1 other +9.6       ``u_core_ctrl.table_word[65]$_DFFE_PP_/QN``                                 ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[65]``
2 other +9.9       ``spare_c043_flop1/QN``                                                     ``u_pixel_path.u_shading.s2_upper[5][12]$_DFFE_PP_/SI``
3 other +10.4      ``spare_c030_flop3/QN``                                                     ``u_pixel_path.u_axis_in.slot_out_row[11]$_DFFE_PP_/SI``
4 other +10.5      ``u_correction.u_kernel_engine.record_q[11]$_DFFE_PP_/QN``                  ``u_correction.u_kernel_engine.record_q[3]$_DFFE_PP_/SI``
5 other +10.6      ``u_correction.u_kernel_engine.gen_lane[3].u_lane.high_q[20]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[3].u_lane.low_q[19]$_DFFE_PP_/SI``
= ===== ========== =========================================================================== ==========================================================================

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

== =============== ========== =========================================================================== ===========================================================================
#  Class           Slack (ps) Start                                                                       End
== =============== ========== =========================================================================== ===========================================================================
1  kernel multiply +17.4      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[2].u_pipe.product2_q[37]$_DFFE_PP_/D``
2  kernel multiply +17.7      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[36]$_DFFE_PP_/D``
3  port            +19.1      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.port_frame_end$_DFFE_PP_/D``
4  port            +19.4      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D``
5  kernel multiply +19.8      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[3].u_pipe.product2_q[37]$_DFFE_PP_/D``
6  port            +19.9      ``m_axis_tready``                                                           ``u_pixel_path.u_axis_out.m_axis_tlast$_DFFE_PP_/D``
7  kernel multiply +20.1      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[6].u_pipe.product2_q[37]$_DFFE_PP_/D``
8  kernel multiply +20.6      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.low_q[28]$_DFFE_PP_/QN``  ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[50]$_DFFE_PP_/D``
9  other           +20.8      ``u_pixel_path.u_shading.s1_gain[0][1]$_DFFE_PP_/QN``                       ``u_pixel_path.u_shading.s2_lower[0][16]$_DFFE_PP_/D``
10 kernel multiply +21.0      ``u_correction.u_kernel_engine.gen_lane[7].u_lane.high_q[19]$_DFFE_PP_/QN`` ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[37]$_DFFE_PP_/D``
== =============== ========== =========================================================================== ===========================================================================

Functional hold at FF, func mode, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== ============================================ =================================================================
# Class Slack (ps) Start                                        End
= ===== ========== ============================================ =================================================================
1 other +9.6       ``u_core_ctrl.table_word[65]$_DFFE_PP_/QN``  ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[65]``
2 other +11.7      ``u_core_ctrl.table_word[184]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[184]``
3 other +12.2      ``u_core_ctrl.table_word[223]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[223]``
4 other +12.5      ``u_core_ctrl.table_word[73]$_DFFE_PP_/QN``  ``u_correction.u_kernel_engine.u_kernel_ram0.u_macro/wd_in[73]``
5 port  +12.7      ``s_axil_wdata[26]``                         ``u_regs.w_data[26]$_DFFE_PP_/D``
= ===== ========== ============================================ =================================================================

Against sign-off
----------------

The sign-off run (build/signoff/eco5/report.json, configuration
dibber_udc_eco5) read the same DEF. Its figures below are those of the table's
own mode and corner, and each of the table's figures must come within 1 ps of
them.

================= ==== ====== ========== ======== ========== =========== =========
Figure (ps)       Mode Corner This table Sign-off Difference Within 1 ps Same path
================= ==== ====== ========== ======== ========== =========== =========
Worst setup slack func SS     +17.4      +17.4    +0.0       yes         yes
Worst hold slack  func FF     +9.6       +9.6     +0.0       yes         yes
================= ==== ====== ========== ======== ========== =========== =========

====================================== ======== ======= ============== ==========
Recorded figure (ps)                   Recorded Met at  This table     Difference
====================================== ======== ======= ============== ==========
Worst setup slack (``setup_slack_ns``) +17.4    func SS +17.4, func SS +0.0
Worst hold slack (``hold_slack_ns``)   +9.6     func FF +9.6, func FF  +0.0
====================================== ======== ======= ============== ==========

The recorded figures are the last recorded sign-off run's for dibber_udc_eco5.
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
