# Layout flow from the clock tree on: the stock OpenROAD flow scripts run by
# laypnr, in the same work folder and variant as placement
#
#   make cts     clock trees, register root delay, setup and hold repair
#   make route   global and detailed routing (5_route.odb)
#   make eco     port registers' clock delay from the extracted tree, routed
#   make final   fill, GDS, final reports, DEF and SPEF (6_final.*)
#
# A changed script or setting restarts the flow at the stage that reads it.
# Placement's own results are the start: ROUTE_FROM_PLACE=0 takes them as they
# stand, without asking make place whether they are current.

# The platform's list bars the hold delay cells (HB*xp67) with its *xp*
# pattern; the stages from the clock tree on may use them.
ROUTE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
ROUTE_MAKE = $(FLOW_MAKE) FLOW_ROUTE_STAGES=1 DONT_USE_CELLS='$(strip $(ROUTE_DONT_USE) $(FLOW_EXTRA_DONT_USE))'
ROUTE_FROM_PLACE ?= 1

$(FLOW_STAMPS)/cts: tools/route.mk flow/config_route.mk flow/strips_off.tcl flow/cts_pre.tcl flow/post_cts.tcl
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/groute: $(wildcard flow/route_global*.tcl)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/droute: $(wildcard flow/route_detail*.tcl)
	rm -f $(FLOW_RESULTS)/5_2_route.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/eco: flow/route_eco.tcl
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
	mkdir -p $(@D) && touch $@
$(FLOW_STAMPS)/final: $(wildcard flow/final*.tcl)
	rm -f $(FLOW_RESULTS)/6_1_fill.odb
	mkdir -p $(@D) && touch $@

ROUTE_PLACE = $(if $(filter 1,$(ROUTE_FROM_PLACE)),place)

.PHONY: cts route eco final
cts: $(ROUTE_PLACE) $(FLOW_STAMPS)/cts
	$(ROUTE_MAKE) cts

route: cts $(FLOW_STAMPS)/groute $(FLOW_STAMPS)/droute
	$(ROUTE_MAKE) route

# Routed ECO: the extracted tree decides the port registers' delay buffers, and
# the result stands in for the routed database that the final stage reads.
eco: route $(FLOW_STAMPS)/eco
	if [ ! -f $(FLOW_RESULTS)/5_4_eco.odb ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	    $(ROUTE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	    rm -f $(FLOW_RESULTS)/6_1_fill.odb; \
	fi

final: eco $(FLOW_STAMPS)/final
	$(ROUTE_MAKE) finish
	$(ROUTE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_clocks.tcl RUN_LOG_NAME_STEM=6_clocks

# The release layout's results are built once, when they are missing, for
# the targets that read them
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory final
