Crossings between the clocks
============================

Each layout's rows are written by ``make crossings`` with CROSSINGS_NAME
naming it, which rewrites that layout's rows and keeps the others. The timer
read the routed DEF, parasitics extracted from it as sign-off extracts them,
the constraints of the func mode with propagated clocks and on-chip variation,
and the ASAP7 Liberty of the corner, setup at SS and hold at FF. The two
clocks are aligned at the block's pins, so each crossing is a single-cycle
path of one ``clk_core`` period.

Every path from a register of one clock to a register of the other is counted,
with one path for each endpoint. Scan flops' SI and SE pins are left out, as
in the worst-path tables, and so are ports, which the chip times against one
clock pin through the hand-off views. The timer passes no clock edge through a
clock gate whose enable is tied high, so such gates have their enable cut for
these runs, and their count is given below. The commit is that of the scripts
and constraints, with a + where they differed from it.

Layouts
-------

====== ========== ======== ================================== ========== ========= ================
Layout DEF sha256 Commit   Constraints                        SDC sha256 Gates cut Written (UTC)
====== ========== ======== ================================== ========== ========= ================
1.0    7f0a4c72   7f76c2b0 flow/constraints/func.sdc          7cea6544   0         2026-12-25 14:40
1.1    2272f741   7f76c2b0 flow/constraints/func.sdc          7cea6544   0         2026-12-25 14:40
1.2    4708a5b4   7f76c2b0 flow/constraints/func.sdc          7cea6544   0         2026-12-25 14:41
1.3    d2490d61   7f76c2b0 flow/constraints/func.sdc          7cea6544   3         2026-12-25 14:41
2.0    e399575d   7f76c2b0 flow/constraints/func_1500.sdc     1ddf1227   0         2026-12-25 14:41
1.4    2bf01a85   5189af14 build/eco4/constraints/func.sdc    5e7a5514   0         2026-12-25 17:48
2.1    6bd87950   202f6c3f build/grade21/constraints/func.sdc 3d71b368   0         2026-12-25 19:10
3.0    59837de7   db618718 flow/constraints/func.sdc          7cea6544   0         2026-12-26 04:43
1.5    b2d6b6af   db618718 build/eco5/constraints/func.sdc    5e7a5514   0         2026-12-26 04:36
2.2    0019ab6d   db618718 build/grade22/constraints/func.sdc 3d71b368   0         2026-12-26 04:40
====== ========== ======== ================================== ========== ========= ================

Margins
-------

====== ======== ======== ========= ============= ============ =============================================== ===========================================
Layout From     To       Endpoints Setup SS (ps) Hold FF (ps) Worst setup endpoint                            Worst hold endpoint
====== ======== ======== ========= ============= ============ =============================================== ===========================================
1.0    clk_core clk_reg  15        +339.3        +50.2        ``u_regs.hl_count_q[0]$_DFF_P_/D``              ``u_regs.core_active_q$_DFF_P_/D``
1.0    clk_reg  clk_core 330       +257.4        +22.6        ``u_core_ctrl.cfg_blend_weight[4]$_DFFE_PP_/D`` ``u_core_ctrl.table_word[232]$_DFFE_PP_/D``
1.1    clk_core clk_reg  31        +269.3        +46.1        ``u_regs.hl_count_q[0]$_DFF_P_/D``              ``u_regs.core_active_q$_DFF_P_/D``
1.1    clk_reg  clk_core 330       +214.9        +22.9        ``u_core_ctrl.cfg_blend_weight[4]$_DFFE_PP_/D`` ``u_core_ctrl.table_word[232]$_DFFE_PP_/D``
1.2    clk_core clk_reg  31        +291.6        +35.5        ``u_regs.hl_count_q[0]$_DFF_P_/D``              ``u_regs.core_active_q$_DFF_P_/D``
1.2    clk_reg  clk_core 330       +191.8        +21.1        ``u_core_ctrl.cfg_blend_weight[4]$_DFFE_PP_/D`` ``u_core_ctrl.table_word[232]$_DFFE_PP_/D``
1.3    clk_core clk_reg  32        +291.1        +28.3        ``u_regs.hl_count_q[0]$_DFF_P_/D``              ``spare_c047_flop0/D``
1.3    clk_reg  clk_core 330       +191.8        +21.1        ``u_core_ctrl.cfg_blend_weight[4]$_DFFE_PP_/D`` ``u_core_ctrl.table_word[232]$_DFFE_PP_/D``
2.0    clk_core clk_reg  32        +269.0        +35.1        ``u_regs.hl_dropped_q[15]$_DFF_P_/D``           ``u_regs.event_q[3]$_DFF_P_/D``
2.0    clk_reg  clk_core 330       +225.1        +24.3        ``u_core_ctrl.start_ok$_DFFE_PP_/D``            ``u_core_ctrl.table_word[19]$_DFFE_PP_/D``
1.4    clk_core clk_reg  32        +329.4        +32.5        ``u_regs.core_ready_q$_DFF_P_/D``               ``u_regs.hl_dropped_q[13]$_DFF_P_/D``
1.4    clk_reg  clk_core 330       +275.6        +20.8        ``u_core_ctrl.start_ok$_DFFE_PP_/D``            ``u_core_ctrl.table_word[157]$_DFFE_PP_/D``
2.1    clk_core clk_reg  32        +264.7        +41.5        ``u_regs.hl_count_q[5]$_DFF_P_/D``              ``u_regs.hl_dropped_q[4]$_DFF_P_/D``
2.1    clk_reg  clk_core 330       +257.2        +24.7        ``u_core_ctrl.table_word[102]$_DFFE_PP_/D``     ``u_core_ctrl.table_word[63]$_DFFE_PP_/D``
3.0    clk_core clk_reg  32        +279.1        +34.8        ``u_regs.hl_count_q[2]$_DFF_P_/D``              ``u_regs.core_active_q$_DFF_P_/D``
3.0    clk_reg  clk_core 330       +273.6        +25.4        ``u_core_ctrl.table_word[208]$_DFFE_PP_/D``     ``u_core_ctrl.table_word[24]$_DFFE_PP_/D``
1.5    clk_core clk_reg  32        +359.1        +26.5        ``u_regs.hl_count_q[3]$_DFF_P_/D``              ``u_regs.hl_dropped_q[1]$_DFF_P_/D``
1.5    clk_reg  clk_core 330       +260.1        +30.2        ``u_core_ctrl.table_word[103]$_DFFE_PP_/D``     ``u_core_ctrl.table_word[185]$_DFFE_PP_/D``
2.2    clk_core clk_reg  32        +315.7        +29.4        ``u_regs.hl_count_q[1]$_DFF_P_/D``              ``u_regs.hl_dropped_q[1]$_DFF_P_/D``
2.2    clk_reg  clk_core 330       +217.8        +19.0        ``u_core_ctrl.start_ok$_DFFE_PP_/D``            ``u_core_ctrl.table_word[207]$_DFFE_PP_/D``
====== ======== ======== ========= ============= ============ =============================================== ===========================================

Bound on clk_reg's arrival
--------------------------

A later ``clk_reg`` takes from the hold margin of the crossings into
``clk_reg`` and from the setup margin of those out of it, and an earlier one
the other two. The bound is the smaller of the two margins in each case, in ps
of ``clk_reg`` arrival at its pin against ``clk_core`` at its own, beyond the
clocks' uncertainties, which the margins already count.

====== ===================== ========================= ======================= =========================
Layout Later by at most (ps) Set by                    Earlier by at most (ps) Set by
====== ===================== ========================= ======================= =========================
1.0    50.2                  hold, clk_core to clk_reg 22.6                    hold, clk_reg to clk_core
1.1    46.1                  hold, clk_core to clk_reg 22.9                    hold, clk_reg to clk_core
1.2    35.5                  hold, clk_core to clk_reg 21.1                    hold, clk_reg to clk_core
1.3    28.3                  hold, clk_core to clk_reg 21.1                    hold, clk_reg to clk_core
2.0    35.1                  hold, clk_core to clk_reg 24.3                    hold, clk_reg to clk_core
1.4    32.5                  hold, clk_core to clk_reg 20.8                    hold, clk_reg to clk_core
2.1    41.5                  hold, clk_core to clk_reg 24.7                    hold, clk_reg to clk_core
3.0    34.8                  hold, clk_core to clk_reg 25.4                    hold, clk_reg to clk_core
1.5    26.5                  hold, clk_core to clk_reg 30.2                    hold, clk_reg to clk_core
2.2    29.4                  hold, clk_core to clk_reg 19.0                    hold, clk_reg to clk_core
====== ===================== ========================= ======================= =========================
