# Release 2.0 layout: the grade's own placement, clock tree and route in
# build/grade1500/flow, then spare clusters and the revision ties' alternates
# by the ECO stage of release 1.2 in build/grade1500/layout, hold padding
# off the paths short of setup, then the final stage there
#
#   make grade1500-base    the routed layout without spares (build/grade1500/flow)
#   make grade1500         the grade's layout (build/grade1500/layout/.../6_final.*)
#   make grade1500-image   runs/layout_1500.png

GRADE1500_BASE        = $(FLOW_ROOT)/build/grade1500/flow/results/asap7/dibber_udc/base
GRADE1500_STAGE_WORK := build/grade1500/layout
GRADE1500_FINAL      := $(GRADE1500_STAGE_WORK)/results/asap7/dibber_udc/base
GRADE1500_RESULTS     = $(FLOW_ROOT)/$(GRADE1500_STAGE_WORK)/results/asap7/dibber_udc/base
GRADE1500_REPORTS     = $(FLOW_ROOT)/$(GRADE1500_STAGE_WORK)/reports/asap7/dibber_udc/base
GRADE1500_EDITS       = $(FLOW_ROOT)/$(GRADE1500_STAGE_WORK)/edits.txt
GRADE1500_PLAN_DIR   := build/grade1500/plan
GRADE1500_SPARE_SITES = $(GRADE1500_PLAN_DIR)/spare_sites.txt

# Spare clusters as in release 1.2. The grade's revision ties are cells of
# its synthesis, so their alternates are found among the start cells, and
# each alternate drives a net of its own (Dibber-UDC floorplan, Spare cells).
GRADE1500_STAGE_SETTINGS := $(ECO1_SETTINGS) ECO_PREFIX=grade_ ECO_FREE_NETS='grade_* spare_*' ECO_FILLERS='*FILLER_*' \
	ECO_HELD_CELLS='spare_*' ECO_SPARES_TCL=$(FLOW_ROOT)/flow/eco/spares.tcl \
	ECO_SPARE_SITES=$(FLOW_ROOT)/$(GRADE1500_SPARE_SITES) ECO_SPARE_CLOCK_BUFFER=BUFx4_ASAP7_75t_R \
	ECO_REVISION_TIES='$(ECO2_REVISION_TIES)' ECO_REVISION_START_TIES=1 ECO_REVISION_ALT_NETS=1

# Routed ECO after the spares: nets over their slew or load limit get
# buffers with 10% in hand, then hold padding comes off paths within 12 ps
# of setup while the fast corner keeps 10 ps of hold
GRADE1500_TRIM_SETTINGS := FLOW_TRIM_SLEW_MARGIN=10 FLOW_TRIM_SETUP_MARGIN=12 FLOW_TRIM_HOLD_MARGIN=10 FLOW_TRIM_LIMIT=200
GRADE1500_STAGE_MAKE = $(ROUTE_MAKE) $(GRADE1500_FLOW) WORK_HOME=$(FLOW_ROOT)/$(GRADE1500_STAGE_WORK) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/grade1500/config.mk FLOW_SDC=$(FLOW_ROOT)/flow/constraints/func_1500.sdc \
	ECO_EDITS=$(GRADE1500_EDITS) $(GRADE1500_STAGE_SETTINGS) $(GRADE1500_TRIM_SETTINGS)

.PHONY: grade1500-base grade1500 grade1500-spare-plan grade1500-image

grade1500-base:
	$(MAKE) final $(GRADE1500_FLOW)

# Spare sites on the grade's routed layout
grade1500-spare-plan: $(GRADE1500_SPARE_SITES)

$(GRADE1500_SPARE_SITES): $(GRADE1500_BASE)/6_final.def flow/eco/spare_plan.py
	mkdir -p $(GRADE1500_PLAN_DIR)
	python3 flow/eco/spare_plan.py $< $(FLOW_HOME)/platforms/asap7/lef $@ $(GRADE1500_PLAN_DIR)/spare_plan.txt \
	    --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --clock-cell BUFx4_ASAP7_75t_R \
	    > $(GRADE1500_PLAN_DIR)/spare_plan.log 2>&1 || { tail -n 20 $(GRADE1500_PLAN_DIR)/spare_plan.log; rm -f $@; exit 1; }

# Start: the routed grade layout, with no functional edit
$(GRADE1500_RESULTS)/6_start.odb: $(GRADE1500_BASE)/6_final.odb
	rm -rf $(FLOW_ROOT)/$(GRADE1500_STAGE_WORK)
	mkdir -p $(GRADE1500_RESULTS) $(GRADE1500_REPORTS)
	cp $(GRADE1500_BASE)/6_final.odb $@
	cp $(GRADE1500_BASE)/6_final.sdc $(GRADE1500_RESULTS)/6_start.sdc
	echo "# the grade's spares stage makes no functional edit" > $(GRADE1500_EDITS)

$(GRADE1500_RESULTS)/5_3_spares.odb: $(GRADE1500_RESULTS)/6_start.odb $(GRADE1500_SPARE_SITES) flow/eco/eco_layout.tcl \
	    flow/eco/spares.tcl
	$(GRADE1500_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_spares
	mv $(GRADE1500_RESULTS)/5_route.odb $@
	cp $(GRADE1500_RESULTS)/6_start.sdc $(GRADE1500_RESULTS)/5_route.sdc

# Hold padding off the paths that the spares' taps and the final tree left
# short of setup
$(GRADE1500_RESULTS)/5_route.odb: $(GRADE1500_RESULTS)/5_3_spares.odb flow/eco/hold_trim.tcl
	$(GRADE1500_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/hold_trim.tcl RUN_LOG_NAME_STEM=5_5_trim

# The routed layout first, in a make of its own, so that its files' dates
# are read after it ran
grade1500:
	$(MAKE) grade1500-base
	$(MAKE) $(GRADE1500_RESULTS)/6_final.def

$(GRADE1500_RESULTS)/6_final.def: $(GRADE1500_RESULTS)/5_route.odb $(wildcard flow/final*.tcl) flow/eco/spare_latency.tcl
	rm -f $(GRADE1500_RESULTS)/6_1_fill.odb $(GRADE1500_RESULTS)/6_final.*
	$(GRADE1500_STAGE_MAKE) do-finish
	$(GRADE1500_STAGE_MAKE) do-gds
	$(GRADE1500_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_clocks.tcl RUN_LOG_NAME_STEM=6_clocks
	$(GRADE1500_STAGE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/spare_latency.tcl RUN_LOG_NAME_STEM=6_spare_latency

# Picture of the grade's layout with its wires
grade1500-image: $(GRADE1500_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$< FLOW_IMAGE=$(abspath runs/layout_1500.png) \
		FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=800 \
		$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(FLOW_ROOT)/$(GRADE1500_STAGE_WORK)/logs/asap7/dibber_udc/base/6_image.log 2>&1
