# Dibber-UDC layout settings from the clock tree on, by stage of the flow

# Corners and repair margins
# The stages from the clock tree on see the slow and the fast corner
# together, with the SRAMs' typical view in both. Setup is repaired to a few
# ps over what the estimates need, and slew with a margin for what extraction
# adds. FLOW_ROUTE_STAGES is set by the route targets alone, so that placement
# keeps its own corner and margins.
ifeq ($(FLOW_ROUTE_STAGES),1)
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 10
export SLEW_MARGIN        = 20
endif

# Clock tree
# Skew is bounded so that the builder does not spend it on data paths. The
# tree is built of SLVT buffers: with the units' coarse gates most registers
# sit two gates deep, and the RVT tree's mean insertion of 378 ps at SS cost
# setup on every port and crossing path through the derates. The SLVT tree
# comes to 296 ps.
export FLOW_ROUTE_SDC   = $(FLOW_SDC)
FLOW_TREE_BUFFERS       = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                          BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS         = -max_skew 20 -max_slew 55 -root_buf BUFx12f_ASAP7_75t_SL -buf_list {$(FLOW_TREE_BUFFERS)}
export FLOW_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export FLOW_CLOCK_ROOT_BIAS    = 18
# Routed ECO: port registers against the mean, then setup and hold on the
# extracted parasitics
export FLOW_PORT_SKEW          = 15
export FLOW_PORT_STAGE_DELAY   = 25
export FLOW_ECO_SETUP_MARGIN   = 15
export FLOW_ECO_HOLD_MARGIN    = 5
export FLOW_MACRO_CLOCK_PINS   = clk rclk wclk
export FLOW_MACRO_CLOCK_GATE   = ICGx4_ASAP7_75t_R
export FLOW_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export FLOW_MACRO_CLOCK_REACH  = 8
export PRE_CTS_TCL      = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export FLOW_GATE_SLACK   = 25
export FLOW_HOLD_CELLS   = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Raw resets in the shift mode
export FLOW_RESET_DELAY_CELL   = HB4xp67_ASAP7_75t_R
export FLOW_RESET_DELAY_STAGES = 2

# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global_post.tcl
export FLOW_LAYER_ADJUSTMENT = 0.10

# Final reports and GDS
# The fakeregfile ships no layout.
export GDS_ALLOW_EMPTY       = fake.*
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
