# Layout flow from the clock tree on: the stock OpenROAD flow scripts run by
# laypnr, in the same work folder and variant as placement
#
#   make cts     clock trees, register root delay, setup and hold repair
#   make route   global and detailed routing (5_route.odb)
#   make final   fill, GDS, final reports, DEF and SPEF (6_final.*)
#
# A changed script or setting restarts the flow at the stage that reads it.

ROUTE_MAKE = $(FLOW_MAKE) FLOW_ROUTE_STAGES=1

$(FLOW_STAMPS)/cts: flow/config_route.mk flow/strips_off.tcl flow/cts_pre.tcl flow/post_cts.tcl
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	mkdir -p $(@D) && touch $@

ROUTE_STAGE_STAMPS = $(addprefix $(FLOW_STAMPS)/,cts)

.PHONY: cts route final
cts: place $(ROUTE_STAGE_STAMPS)
	$(ROUTE_MAKE) cts
