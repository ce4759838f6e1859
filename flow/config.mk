# Dibber-UDC layout settings, by stage of the flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = dibber_udc
export DESIGN_NICKNAME = dibber_udc
export PLATFORM        = asap7
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
# Hooks read settings of other stages too
export KEEP_VARS       = 1

# Netlist and constraints, named by the make include
export VERILOG_FILES = $(FLOW_NETLIST)
export SDC_FILE      = $(FLOW_SDC)

# Macros
FLOW_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan
# The outline is fixed at RTL freeze: 62% of the frozen netlist's 6,807.6 um2
# of cells and 12,381.8 um2 of macros at 1.6:1 gives this core.
export FLOW_UTILIZATION  = 62
export FLOW_ASPECT       = 1.6
export FLOW_CORE_MARGIN  = 1.08
export FLOW_CORE_SIZE   ?= 222.480 139.050
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export REMOVE_ABC_BUFFERS = 0

# Pins
export FLOW_PIN_ORDER       = $(FLOW_DIR)/pins/dibber_udc.pins
export FLOW_SOUTH_PIN_PITCH = 0.96
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl

# Scan swap
export FLOW_SCAN_EXCLUDE  = *_reset_sync.*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macro placement and blockages
export FLOW_SOUTH_BAND          = 30
export FLOW_MACRO_HALO          = 1.0
export FLOW_PIN_ACCESS          = 1.0
export FLOW_HOLD_BUFFERS        = 5
export FLOW_HOLD_BUFFER         = BUFx2_ASAP7_75t_R
export FLOW_SCAN_FLOP           = SDFHx1_ASAP7_75t_R
export FLOW_CHANNEL_UTILIZATION = 60
export FLOW_MIN_GAP             = 6
export FLOW_END_CAP             = 0.216
export FLOW_REGISTER_SLAVE      = u_regs.*
export MACRO_PLACEMENT_TCL      = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL     = $(FLOW_DIR)/blockages.tcl
export MACRO_PLACE_HALO         = 1 1
export MACRO_ROWS_HALO_X        = 1
export MACRO_ROWS_HALO_Y        = 1

# Power grid
export FLOW_PDN_M5_PITCH  = 5.4
export FLOW_PDN_M6_PITCH  = 5.4
export FLOW_PDN_TOP_PITCH = 20
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
# Drop estimate at placement, in mW for each macro
export FLOW_MACRO_POWER    = fakeregfile_128x64 2.5 fakeram_256x64 2.0 fakeram_256x128 3.0 fakeram7_64x256 3.0
export FLOW_INPUT_ACTIVITY = 0.2
export FLOW_TYPICAL_LIBS   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Placement
export FLOW_SCAN_ROW_HEIGHT         = 10
export FLOW_SCAN_OUT_BUFFER         = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT    = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/strips_off.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Floorplan check
export FLOW_MAX_UTILIZATION = 75
export FLOW_MIN_CHANNEL     = 3

# Clock tree and routing
include $(FLOW_DIR)/config_route.mk
