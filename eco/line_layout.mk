# Layout of a new base-layer release of a line: its own placement, clock tree
# and route in build/NAME/flow, then spare clusters and the ID ties'
# alternates by the ECO stage of release 1.2 in build/NAME/layout, hold
# padding off the paths short of setup, then the final stage there. A line
# sets NAME_FLOW, NAME_CONFIG, NAME_SDC, NAME_POWER and NAME_TIES and calls
#
#   $(eval $(call line_layout,NAME,target))
#
# which gives the targets
#
#   make TARGET-place    floorplan to placement, its timing and picture
#   make TARGET-base     the routed layout without spares (build/NAME/flow)
#   make TARGET          the release layout (build/NAME/layout/.../6_final.*)
#   make TARGET-image    runs/layout_TARGET.png
#   make TARGET-power    the three power runs on the release layout

define line_layout
$(1)_LAYOUT      := build/$(2)/flow/results/asap7/dibber_udc/base
$(1)_BASE         = $$(FLOW_ROOT)/$$($(1)_LAYOUT)
$(1)_STAGE_WORK  := build/$(2)/layout
$(1)_FINAL       := $$($(1)_STAGE_WORK)/results/asap7/dibber_udc/base
$(1)_RESULTS      = $$(FLOW_ROOT)/$$($(1)_FINAL)
$(1)_REPORTS      = $$(FLOW_ROOT)/$$($(1)_STAGE_WORK)/reports/asap7/dibber_udc/base
$(1)_EDITS        = $$(FLOW_ROOT)/$$($(1)_STAGE_WORK)/edits.txt
$(1)_PLAN_DIR    := build/$(2)/plan
$(1)_SPARE_SITES  = $$($(1)_PLAN_DIR)/spare_sites.txt

# Spare clusters as in release 1.2. The ID ties are cells of the synthesis,
# so their alternates are found among the start cells, each on a net of its own.
$(1)_STAGE_SETTINGS = $$(ECO1_SETTINGS) ECO_PREFIX=$(2)_ ECO_FREE_NETS='$(2)_* spare_*' ECO_FILLERS='*FILLER_*' \
	ECO_HELD_CELLS='spare_*' ECO_SPARES_TCL=$$(FLOW_ROOT)/flow/eco/spares.tcl \
	ECO_SPARE_SITES=$$(FLOW_ROOT)/$$($(1)_SPARE_SITES) ECO_SPARE_CLOCK_BUFFER=BUFx4_ASAP7_75t_R \
	ECO_REVISION_TIES='$$($(1)_TIES)' ECO_REVISION_START_TIES=1 ECO_REVISION_ALT_NETS=1

# Routed ECO after the spares: nets over their slew or load limit get
# buffers with 10% in hand, then hold padding comes off paths within 12 ps
# of setup while the fast corner keeps 10 ps of hold
$(1)_TRIM_SETTINGS := FLOW_TRIM_SLEW_MARGIN=10 FLOW_TRIM_SETUP_MARGIN=12 FLOW_TRIM_HOLD_MARGIN=10 FLOW_TRIM_LIMIT=200
$(1)_STAGE_MAKE = $$(ROUTE_MAKE) $$($(1)_FLOW) WORK_HOME=$$(FLOW_ROOT)/$$($(1)_STAGE_WORK) \
	DESIGN_CONFIG=$$(FLOW_ROOT)/$$($(1)_CONFIG) FLOW_SDC=$$(FLOW_ROOT)/$$($(1)_SDC) \
	ECO_EDITS=$$($(1)_EDITS) $$($(1)_STAGE_SETTINGS) $$($(1)_TRIM_SETTINGS)

.PHONY: $(2) $(2)-place $(2)-base $(2)-spare-plan $(2)-image $(2)-power

# The copy first, in a make of its own, since a new copy rewrites its RTL
# digest as a side effect, which the synthesis then reads by date
$(2)-place: $$($(1)_SDC)
	$$(MAKE) $(2)-copy
	$$(MAKE) place-report place-image $$($(1)_FLOW)

$(2)-base: $$($(1)_SDC)
	$$(MAKE) $(2)-copy
	$$(MAKE) final $$($(1)_FLOW)

$(2)-spare-plan: $$($(1)_SPARE_SITES)

$$($(1)_SPARE_SITES): $$($(1)_LAYOUT)/6_final.def flow/eco/spare_plan.py
	mkdir -p $$($(1)_PLAN_DIR)
	python3 flow/eco/spare_plan.py $$< $$(FLOW_HOME)/platforms/asap7/lef $$@ $$($(1)_PLAN_DIR)/spare_plan.txt \
	    --liberty-dir $$(FLOW_HOME)/platforms/asap7/lib/NLDM --clock-cell BUFx4_ASAP7_75t_R \
	    > $$($(1)_PLAN_DIR)/spare_plan.log 2>&1 || { tail -n 20 $$($(1)_PLAN_DIR)/spare_plan.log; rm -f $$@; exit 1; }

# Start: the routed layout, with no functional edit
$$($(1)_RESULTS)/6_start.odb: $$($(1)_BASE)/6_final.odb
	rm -rf $$(FLOW_ROOT)/$$($(1)_STAGE_WORK)
	mkdir -p $$($(1)_RESULTS) $$($(1)_REPORTS)
	cp $$($(1)_BASE)/6_final.odb $$@
	cp $$($(1)_BASE)/6_final.sdc $$($(1)_RESULTS)/6_start.sdc
	echo "# the spares stage makes no functional edit" > $$($(1)_EDITS)

$$($(1)_RESULTS)/5_3_spares.odb: $$($(1)_RESULTS)/6_start.odb $$($(1)_SPARE_SITES) flow/eco/eco_layout.tcl \
	    flow/eco/spares.tcl
	$$($(1)_STAGE_MAKE) run RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_spares
	mv $$($(1)_RESULTS)/5_route.odb $$@
	cp $$($(1)_RESULTS)/6_start.sdc $$($(1)_RESULTS)/5_route.sdc

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_3_spares.odb flow/eco/hold_trim.tcl
	$$($(1)_STAGE_MAKE) run RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco/hold_trim.tcl RUN_LOG_NAME_STEM=5_5_trim

# The routed layout first, in a make of its own, so that its files' dates
# are read after it ran
$(2):
	$$(MAKE) $(2)-base
	$$(MAKE) $$($(1)_RESULTS)/6_final.def

$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/5_route.odb $$(wildcard flow/final*.tcl) flow/eco/spare_latency.tcl
	rm -f $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/6_final.*
	$$($(1)_STAGE_MAKE) do-finish
	$$($(1)_STAGE_MAKE) do-gds
	$$($(1)_STAGE_MAKE) run RUN_SCRIPT=$$(FLOW_ROOT)/flow/final_clocks.tcl RUN_LOG_NAME_STEM=6_clocks
	$$($(1)_STAGE_MAKE) run RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco/spare_latency.tcl RUN_LOG_NAME_STEM=6_spare_latency

$(2)-image: $$($(1)_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$$(FLOW_LEFS)' FLOW_DEF=$$< FLOW_IMAGE=$$(abspath runs/layout_$(2).png) \
		FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=800 \
		$$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $$(FLOW_ROOT)/$$($(1)_STAGE_WORK)/logs/asap7/dibber_udc/base/6_image.log 2>&1

$(2)-power:
	$$(MAKE) power LAYOUT_STAGE=final LAYOUT_RESULTS=$$($(1)_FINAL) POWER_DIR=build/$(2)/power $$($(1)_POWER)
endef
