# Layout flow: the stock OpenROAD flow scripts run by laypnr, from the
# synthesized netlist to placement
#
#   make place          floorplan, macros, grid, scan and placement in build/flow,
#                       and the placed DEF
#   make place-report   placement timing in func and shift, and the placed DEF
#   make place-image    runs/layout_place.png from the placed DEF
#   make place-ir       static drop of the grid at the typical corner
#   make floorplan-check  the floorplan and scan check of FLOORPLAN_DEF against the
#                       settings FLOORPLAN_CONFIG
#
# FLOW_NETLIST, FLOW_SDC and FLOW_WORK point a run elsewhere, such as a stub,
# and FLOW_CONFIG names the settings of a derived layout, such as a speed grade.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_NETLIST ?= build/synth/dibber_udc.v
FLOW_SDC     ?= flow/constraints/func.sdc
FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_CONFIG  ?= flow/config.mk
# The reports' SDC of each mode, by its name
FLOW_CONSTRAINTS_DIR ?= flow/constraints
# Scripts of a derived configuration that the floorplan and macro stages read
FLOW_GRADE_FLOORPLAN ?=
FLOW_GRADE_SCRIPTS ?=
LAYPNR       ?= $(shell command -v laypnr)
OPENROAD     ?= $(shell command -v openroad)

FLOW_ROOT    := $(abspath .)
FLOW_RESULTS  = $(FLOW_ROOT)/$(FLOW_WORK)/results/asap7/dibber_udc/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_ROOT)/$(FLOW_WORK)/reports/asap7/dibber_udc/$(FLOW_VARIANT)
FLOW_STAMPS   = $(FLOW_ROOT)/$(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The platform's list is set on the command line, since the platform
# overwrites the design's. DFFHQx4 and DFFLQx4 have no scan twins, and the
# scan flops stay free for sizing and threshold swaps after the swap.
# FLOW_EXTRA_DONT_USE adds cells that a derived layout bars, such as the
# clock inverters that the two-lane derivative's repair took for data.
FLOW_EXTRA_DONT_USE ?=
FLOW_DONT_USE = $(strip *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* $(FLOW_EXTRA_DONT_USE))

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_ROOT)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	FLOW_NETLIST=$(FLOW_ROOT)/$(FLOW_NETLIST) FLOW_SDC=$(FLOW_ROOT)/$(FLOW_SDC) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

export TMPDIR = /tmp

# Netlist
# The synthesized netlist stands in for the flow's own synthesis; a new one
# restarts the flow at its first stage.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $@
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

# Stages
# A changed script restarts the flow at the stage that runs it.
$(FLOW_STAMPS)/floorplan: flow/config.mk $(FLOW_CONFIG) flow/outline.tcl flow/pins.tcl flow/pins/dibber_udc.pins flow/scan_swap.tcl $(FLOW_GRADE_FLOORPLAN)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/macros: flow/macros.tcl flow/blockages.tcl $(FLOW_GRADE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/grid: flow/pdn.tcl
	rm -f $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/stitch: flow/scan_stitch.tcl
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/repair: flow/place_repair.tcl
	rm -f $(FLOW_RESULTS)/3_5_place_dp.odb
	mkdir -p $(@D) && touch $@

FLOW_STAGE_STAMPS = $(addprefix $(FLOW_STAMPS)/,floorplan macros grid stitch repair)

.PHONY: place place-report place-image final-image floorplan-check place-ir
place: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAGE_STAMPS)
	$(FLOW_MAKE) place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_place_def.tcl RUN_LOG_NAME_STEM=3_def > /dev/null

place-report: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_func \
		FLOW_MODE=func FLOW_CONSTRAINTS=$(FLOW_ROOT)/$(FLOW_CONSTRAINTS_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_shift \
		FLOW_MODE=shift FLOW_CONSTRAINTS=$(FLOW_ROOT)/$(FLOW_CONSTRAINTS_DIR)
	cat $(FLOW_REPORTS)/place_timing_func.txt $(FLOW_REPORTS)/place_timing_shift.txt $(FLOW_REPORTS)/place_tready.txt | grep -v '^ '

place-ir: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=3_ir \
		FLOW_CONSTRAINTS=$(FLOW_ROOT)/$(FLOW_CONSTRAINTS_DIR) | grep -A12 'IR report'

FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_IMAGE ?= runs/layout_place.png

place-image: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$< FLOW_IMAGE=$(abspath $(FLOW_IMAGE)) \
		$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(FLOW_ROOT)/$(FLOW_WORK)/logs/asap7/dibber_udc/$(FLOW_VARIANT)/3_image.log 2>&1

# Picture of the routed layout with its wires, small enough for the README
final-image: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$< FLOW_IMAGE=$(abspath runs/layout_final.png) \
		FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=800 \
		$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(FLOW_ROOT)/$(FLOW_WORK)/logs/asap7/dibber_udc/$(FLOW_VARIANT)/6_image.log 2>&1

# Floorplan check of a layout's DEF against the settings it was laid out
# with. FLOORPLAN_STAGE is final for a routed DEF, whose hold-buffer strips
# the clock tree stage took off. The log goes to FLOORPLAN_WORK. An item that
# fails stands as pending where signoff/pending lists it under
# FLOORPLAN_PENDING_KEY, an underscore and the item's name.
FLOORPLAN_DEF    ?= $(FLOW_RESULTS)/3_place.def
FLOORPLAN_CONFIG ?= $(FLOW_CONFIG)
FLOORPLAN_STAGE  ?= place
FLOORPLAN_WORK   ?= $(FLOW_WORK)
FLOORPLAN_PENDING_KEY ?=
FLOORPLAN_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOORPLAN_CONFIG)) WORK_HOME=$(abspath $(FLOORPLAN_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) \
	FLOW_NETLIST=$(FLOW_ROOT)/$(FLOW_NETLIST) FLOW_SDC=$(FLOW_ROOT)/$(FLOW_SDC) OPENROAD_EXE=$(OPENROAD)

floorplan-check:
	test -s $(FLOORPLAN_DEF) || { echo "No layout at $(FLOORPLAN_DEF)"; exit 1; }
	FLOW_DEF=$(abspath $(FLOORPLAN_DEF)) FLOW_CHECK_STAGE=$(FLOORPLAN_STAGE) \
	FLOW_CHECK_PENDING=$(abspath signoff/pending) FLOW_CHECK_PENDING_KEY=$(FLOORPLAN_PENDING_KEY) $(FLOORPLAN_MAKE) run \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check
