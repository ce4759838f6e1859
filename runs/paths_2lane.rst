Worst paths of the final layout
===============================

Written by ``make paths`` on 2026-12-26 06:40 UTC from
build/lanes2/layout/results/asap7/dibber_udc/base/6_final.def. The timer read
the routed DEF, parasitics extracted from it as sign-off extracts them (the
kit's rules with the platform's via resistances, one set for every corner),
the constraints of the func mode with propagated clocks and on-chip variation,
and the ASAP7 Liberty of the corner with the SRAMs' single view. Setup is
timed at SS and hold at FF, each in a run of its own, with one path for each
endpoint.

Setup at SS, func mode, 10 worst endpoints
------------------------------------------

== ==================== ========== ================================================================================ ===========================================================================
#  Class                Slack (ps) Start                                                                            End
== ==================== ========== ================================================================================ ===========================================================================
1  kernel multiply      +16.0      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[1].u_pipe.product2_q[18]$_DFFE_PP_/D``
2  kernel multiply      +19.6      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[18]$_DFFE_PP_/D``
3  kernel multiply      +19.9      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[15]$_DFFE_PP_/D``
4  kernel multiply      +19.9      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[18]$_DFFE_PP_/D``
5  kernel multiply      +20.4      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[14]$_DFFE_PP_/D``
6  kernel multiply      +20.5      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[15]$_DFFE_PP_/D``
7  kernel multiply      +21.4      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[38]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[56]$_DFFE_PP_/D``
8  kernel multiply      +21.6      ``u_correction.u_kernel_engine.gen_lane[1].u_lane.operand_tap[26]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[1].u_lane.high_q[55]$_DFFE_PP_/D``
9  bank forwarding loop +21.6      ``u_correction.u_corr_banks.gen_bank[4].u_pipe.forward2_q[1]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[4].u_pipe.sum3_q[15]$_DFFE_PP_/D``
10 kernel multiply      +22.4      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[3].u_pipe.product2_q[15]$_DFFE_PP_/D``
== ==================== ========== ================================================================================ ===========================================================================

Hold at FF, func mode, 5 worst endpoints
----------------------------------------

= ===== ========== =============================================================== ================================================================
# Class Slack (ps) Start                                                           End
= ===== ========== =============================================================== ================================================================
1 other +7.3       ``spare_c043_flop1/QN``                                         ``u_regs.w_data[6]$_DFFE_PP_/SI``
2 port  +9.0       ``s_axil_wdata[0]``                                             ``u_regs.w_data[0]$_DFFE_PP_/D``
3 other +9.7       ``u_correction.u_kernel_engine.buffer_word_q[54]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.buffer_word_q[114]$_DFFE_PP_/SI``
4 other +10.0      ``u_correction.u_kernel_engine.buffer_word_q[59]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.buffer_word_q[111]$_DFFE_PP_/SI``
5 other +10.1      ``u_pixel_path.u_axis_out.m_axis_tdata[83]$_DFFE_PP_/QN``       ``u_pixel_path.u_axis_out.m_axis_tdata[71]$_DFFE_PP_/SI``
= ===== ========== =============================================================== ================================================================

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

== ==================== ========== ================================================================================ ===========================================================================
#  Class                Slack (ps) Start                                                                            End
== ==================== ========== ================================================================================ ===========================================================================
1  kernel multiply      +16.0      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[1].u_pipe.product2_q[18]$_DFFE_PP_/D``
2  kernel multiply      +19.6      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[18]$_DFFE_PP_/D``
3  kernel multiply      +19.9      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[5].u_pipe.product2_q[15]$_DFFE_PP_/D``
4  kernel multiply      +19.9      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[18]$_DFFE_PP_/D``
5  kernel multiply      +20.4      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[14]$_DFFE_PP_/D``
6  kernel multiply      +20.5      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[7].u_pipe.product2_q[15]$_DFFE_PP_/D``
7  kernel multiply      +21.4      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[38]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[0].u_pipe.product2_q[56]$_DFFE_PP_/D``
8  kernel multiply      +21.6      ``u_correction.u_kernel_engine.gen_lane[1].u_lane.operand_tap[26]$_DFFE_PP_/QN`` ``u_correction.u_kernel_engine.gen_lane[1].u_lane.high_q[55]$_DFFE_PP_/D``
9  bank forwarding loop +21.6      ``u_correction.u_corr_banks.gen_bank[4].u_pipe.forward2_q[1]$_DFFE_PP_/QN``      ``u_correction.u_corr_banks.gen_bank[4].u_pipe.sum3_q[15]$_DFFE_PP_/D``
10 kernel multiply      +22.4      ``u_correction.u_kernel_engine.gen_lane[0].u_lane.high_q[0]$_DFFE_PP_/QN``       ``u_correction.u_corr_banks.gen_bank[3].u_pipe.product2_q[15]$_DFFE_PP_/D``
== ==================== ========== ================================================================================ ===========================================================================

Functional hold at FF, func mode, 5 worst endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

= ===== ========== ==================== =================================
# Class Slack (ps) Start                End
= ===== ========== ==================== =================================
1 port  +9.0       ``s_axil_wdata[0]``  ``u_regs.w_data[0]$_DFFE_PP_/D``
2 port  +11.1      ``s_axil_wdata[15]`` ``u_regs.w_data[15]$_DFFE_PP_/D``
3 port  +11.9      ``s_axil_wdata[10]`` ``u_regs.w_data[10]$_DFFE_PP_/D``
4 port  +12.2      ``s_axil_wdata[29]`` ``u_regs.w_data[29]$_DFFE_PP_/D``
5 port  +12.8      ``s_axil_wdata[25]`` ``u_regs.w_data[25]$_DFFE_PP_/D``
= ===== ========== ==================== =================================

Against sign-off
----------------

The sign-off run (build/signoff/2lane/report.json, configuration
dibber_udc_2lane) read the same DEF. Its figures below are those of the
table's own mode and corner, and each of the table's figures must come within
1 ps of them.

================= ==== ====== ========== ======== ========== =========== =========
Figure (ps)       Mode Corner This table Sign-off Difference Within 1 ps Same path
================= ==== ====== ========== ======== ========== =========== =========
Worst setup slack func SS     +16.0      +16.0    +0.0       yes         yes
Worst hold slack  func FF     +7.3       +7.3     +0.0       yes         yes
================= ==== ====== ========== ======== ========== =========== =========

====================================== ======== ================= ============== ==========
Recorded figure (ps)                   Recorded Met at            This table     Difference
====================================== ======== ================= ============== ==========
Worst setup slack (``setup_slack_ns``) +16.0    func SS           +16.0, func SS +0.0
Worst hold slack (``hold_slack_ns``)   +7.3     func FF, shift FF +7.3, func FF  +0.0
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
