# Release 3.0 layout: the two-lane derivative's own outline, placement, clock
# tree and route in build/lanes2/flow, then spare clusters and the ID ties'
# alternates by the ECO stage of release 1.2 in build/lanes2/layout, hold
# padding off the paths short of setup, then the final stage there
#
#   make lanes2-place    floorplan to placement, its timing and picture
#   make lanes2-cts      the clock tree from the placement
#   make lanes2-base     the routed layout without spares (build/lanes2/flow)
#   make 2lane           the derivative's layout (build/lanes2/layout/.../6_final.*)
#   make lanes2-image    runs/layout_2lane.png

LANES2_NETLIST ?= build/lanes2/synth/dibber_udc.v
# Repair took clock inverters (CKINVDCx16 and x20) for data, some of them on
# scan chains, where the ECO stage's walk of the chains stops at them. The
# placement's own setup repair needs the bar too, since its stage sets none.
# The clock tree stage's repair holds the input ports' buffers.
LANES2_FLOW    := FLOW_WORK=build/lanes2/flow FLOW_NETLIST=$(LANES2_NETLIST) \
	FLOW_SDC=flow/constraints/func.sdc FLOW_CONFIG=flow/lanes2/config.mk \
	FLOW_GRADE_FLOORPLAN=flow/lanes2/pins.tcl FLOW_GRADE_SCRIPTS=flow/grade1500/blockages.tcl \
	FLOW_IMAGE=runs/layout_place_2lane.png FLOW_EXTRA_DONT_USE='CKINVDC*' FLOW_PLACE_DONT_USE='CKINVDC*' \
	FLOW_KEEP_PORT_BUFFERS=1
LANES2_LAYOUT  := build/lanes2/flow/results/asap7/dibber_udc/base

.PHONY: lanes2-place lanes2-cts lanes2-base

lanes2-place:
	$(MAKE) place-report place-image $(LANES2_FLOW)

lanes2-cts:
	$(MAKE) cts ROUTE_FROM_PLACE=0 $(LANES2_FLOW)

lanes2-base:
	$(MAKE) final $(LANES2_FLOW)

# The three power runs on the placed derivative, with the derivative's bench
LANES2_POWER = POWER_SRC=build/lanes2/src POWER_TOOL=laypnr POWER_PERIOD_PS=709 POWER_SDC=flow/constraints/func.sdc

.PHONY: lanes2-power-place

lanes2-power-place:
	$(MAKE) power LAYOUT_STAGE=place LAYOUT_RESULTS=$(LANES2_LAYOUT) POWER_DIR=build/lanes2/power $(LANES2_POWER)

LANES2_BASE        = $(FLOW_ROOT)/$(LANES2_LAYOUT)
LANES2_STAGE_WORK := build/lanes2/layout
LANES2_FINAL      := $(LANES2_STAGE_WORK)/results/asap7/dibber_udc/base
LANES2_RESULTS     = $(FLOW_ROOT)/$(LANES2_FINAL)
LANES2_REPORTS     = $(FLOW_ROOT)/$(LANES2_STAGE_WORK)/reports/asap7/dibber_udc/base
LANES2_EDITS       = $(FLOW_ROOT)/$(LANES2_STAGE_WORK)/edits.txt
LANES2_PLAN_DIR   := build/lanes2/plan
LANES2_SPARE_SITES = $(LANES2_PLAN_DIR)/spare_sites.txt

# Spare clusters as in release 1.2. The REVISION and GRADE ties are cells of
# the synthesis, so their alternates are found among the start cells, and
# each alternate drives a net of its own.
LANES2_REVISION_TIES := u_(?:revision|grade)_bit.([0-9]+)
LANES2_STAGE_SETTINGS := $(ECO1_SETTINGS) ECO_PREFIX=lanes2_ ECO_FREE_NETS='lanes2_* spare_*' ECO_FILLERS='*FILLER_*' \
	ECO_HELD_CELLS='spare_*' ECO_SPARES_TCL=$(FLOW_ROOT)/flow/eco/spares.tcl \
	ECO_SPARE_SITES=$(FLOW_ROOT)/$(LANES2_SPARE_SITES) ECO_SPARE_CLOCK_BUFFER=BUFx4_ASAP7_75t_R \
	ECO_REVISION_TIES='$(LANES2_REVISION_TIES)' ECO_REVISION_START_TIES=1 ECO_REVISION_ALT_NETS=1

# Routed ECO after the spares, as in the 1.5 GHz grade
LANES2_TRIM_SETTINGS := FLOW_TRIM_SLEW_MARGIN=10 FLOW_TRIM_SETUP_MARGIN=12 FLOW_TRIM_HOLD_MARGIN=10 FLOW_TRIM_LIMIT=200
LANES2_STAGE_MAKE = $(ROUTE_MAKE) $(LANES2_FLOW) WORK_HOME=$(FLOW_ROOT)/$(LANES2_STAGE_WORK) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/lanes2/config.mk FLOW_SDC=$(FLOW_ROOT)/flow/constraints/func.sdc \
	ECO_EDITS=$(LANES2_EDITS) $(LANES2_STAGE_SETTINGS) $(LANES2_TRIM_SETTINGS)

.PHONY: 2lane lanes2-spare-plan lanes2-image

lanes2-spare-plan: $(LANES2_SPARE_SITES)

$(LANES2_SPARE_SITES): $(LANES2_LAYOUT)/6_final.def flow/eco/spare_plan.py
	mkdir -p $(LANES2_PLAN_DIR)
	python3 flow/eco/spare_plan.py $< $(FLOW_HOME)/platforms/asap7/lef $@ $(LANES2_PLAN_DIR)/spare_plan.txt \
	    --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --clock-cell BUFx4_ASAP7_75t_R \
	    > $(LANES2_PLAN_DIR)/spare_plan.log 2>&1 || { tail -n 20 $(LANES2_PLAN_DIR)/spare_plan.log; rm -f $@; exit 1; }

# Start: the routed derivative, with no functional edit
$(LANES2_RESULTS)/6_start.odb: $(LANES2_BASE)/6_final.odb
	rm -rf $(FLOW_ROOT)/$(LANES2_STAGE_WORK)
	mkdir -p $(LANES2_RESULTS) $(LANES2_REPORTS)
	cp $(LANES2_BASE)/6_final.odb $@
	cp $(LANES2_BASE)/6_final.sdc $(LANES2_RESULTS)/6_start.sdc
	echo "# the derivative's spares stage makes no functional edit" > $(LANES2_EDITS)

$(LANES2_RESULTS)/5_3_spares.odb: $(LANES2_RESULTS)/6_start.odb $(LANES2_SPARE_SITES) flow/eco/eco_layout.tcl \
	    flow/eco/spares.tcl
	$(LANES2_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_spares
	mv $(LANES2_RESULTS)/5_route.odb $@
	cp $(LANES2_RESULTS)/6_start.sdc $(LANES2_RESULTS)/5_route.sdc

$(LANES2_RESULTS)/5_route.odb: $(LANES2_RESULTS)/5_3_spares.odb flow/eco/hold_trim.tcl
	$(LANES2_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/hold_trim.tcl RUN_LOG_NAME_STEM=5_5_trim

# The routed layout first, in a make of its own, so that its files' dates
# are read after it ran
2lane:
	$(MAKE) lanes2-base
	$(MAKE) $(LANES2_RESULTS)/6_final.def

$(LANES2_RESULTS)/6_final.def: $(LANES2_RESULTS)/5_route.odb $(wildcard flow/final*.tcl) flow/eco/spare_latency.tcl
	rm -f $(LANES2_RESULTS)/6_1_fill.odb $(LANES2_RESULTS)/6_final.*
	$(LANES2_STAGE_MAKE) do-finish
	$(LANES2_STAGE_MAKE) do-gds
	$(LANES2_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_clocks.tcl RUN_LOG_NAME_STEM=6_clocks
	$(LANES2_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/spare_latency.tcl RUN_LOG_NAME_STEM=6_spare_latency

lanes2-image: $(LANES2_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$< FLOW_IMAGE=$(abspath runs/layout_2lane.png) \
		FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=800 \
		$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(FLOW_ROOT)/$(LANES2_STAGE_WORK)/logs/asap7/dibber_udc/base/6_image.log 2>&1

# The three power runs on the derivative's final layout, with its extracted
# parasitics
.PHONY: lanes2-power

lanes2-power:
	$(MAKE) power LAYOUT_STAGE=final LAYOUT_RESULTS=$(LANES2_FINAL) POWER_DIR=build/lanes2/power $(LANES2_POWER)
