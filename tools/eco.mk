# Release 1.1 ECO layout: the released routed database with the patched RTL's
# changes, made by flow/eco/eco_layout.tcl in laypnr, then the flow's final
# stage (reports, DEF, SPEF, GDS) on the result
#
#   make eco1        build/eco1/flow/results/asap7/dibber_udc/base/6_final.*
#
# The start is the release 1.0 routed database that make final rebuilds. Its
# DEF must repeat the released one, or nothing is built.

ECO1_START_SHA256 := 7f0a4c72236decb96d1285d5e6ad17c0dcd199180b2023e9c2450c67a0d1f257
ECO1_FLOW_WORK    := build/eco1/flow
ECO1_RESULTS       = $(FLOW_ROOT)/$(ECO1_FLOW_WORK)/results/asap7/dibber_udc/base
ECO1_REPORTS       = $(FLOW_ROOT)/$(ECO1_FLOW_WORK)/reports/asap7/dibber_udc/base
ECO1_EDITS         = $(FLOW_ROOT)/$(ECO1_FLOW_WORK)/edits.txt
ECO1_MAKE          = $(ROUTE_MAKE) WORK_HOME=$(FLOW_ROOT)/$(ECO1_FLOW_WORK) ECO_EDITS=$(ECO1_EDITS) $(ECO1_SETTINGS)

.PHONY: eco1 eco1-start eco1-edits

# Start: the rebuilt 1.0 database, checked against the release
eco1-start: $(ECO1_RESULTS)/6_start.odb

# The release layout is built once, when it is missing
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory final

$(ECO1_RESULTS)/6_start.odb: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v
	@echo "$(ECO1_START_SHA256)  $(FLOW_RESULTS)/6_final.def" | sha256sum --check --quiet \
	    || { echo "eco1: the rebuilt 1.0 routed DEF is not the released one"; exit 1; }
	@echo "eco1: the rebuilt 1.0 routed DEF repeats the released one (sha256 $(ECO1_START_SHA256))"
	rm -rf $(FLOW_ROOT)/$(ECO1_FLOW_WORK)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_start.sdc

# Edits from the two syntheses and the routed netlist. The instances of the
# modules that the RTL patch touches (the top, udc_regs, udc_core_ctrl,
# udc_correction and udc_highlight_store) have their registers compared by
# the solver too.
ECO1_MODULE_PATHS := "" u_regs u_core_ctrl u_correction u_correction.u_highlight_store

eco1-edits: $(ECO1_EDITS)

$(ECO1_EDITS): $(ECO1_RESULTS)/6_start.odb $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) flow/eco/eco_edits.py flow/eco/netlist.py flow/eco/cells.py
	python3 flow/eco/eco_edits.py $(SYNTH_NETLIST) $(ECO1_SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v \
	    $(FLOW_HOME)/platforms/asap7/lib/NLDM $@ $(ECO1_REPORTS)/eco1_edits.txt $(ECO1_MODULE_PATHS) \
	    > $(ECO1_REPORTS)/eco1_edits.log 2>&1 \
	    || { tail -n 20 $(ECO1_REPORTS)/eco1_edits.log; rm -f $@; exit 1; }
	grep -v '^  ' $(ECO1_REPORTS)/eco1_edits.txt

# Layout edit, then the final stage
eco1: $(ECO1_RESULTS)/6_final.def

$(ECO1_RESULTS)/5_route.odb: $(ECO1_EDITS) flow/eco/eco_layout.tcl
	$(ECO1_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_eco1
	cp $(ECO1_RESULTS)/6_start.sdc $(ECO1_RESULTS)/5_route.sdc

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/5_route.odb $(wildcard flow/final*.tcl)
	rm -f $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_final.*
	$(ECO1_MAKE) do-finish
	$(ECO1_MAKE) do-gds
	$(ECO1_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_clocks.tcl RUN_LOG_NAME_STEM=6_clocks

# Equivalence of the patched synthesis with the patched RTL, with the
# synthesis hints. The ECO layout's netlist is held to that synthesis by the
# sign-off command's equiv check (make eco1-equiv): eqcheck found no relation
# between the layout's registers and either the RTL or that synthesis
# (logs/eqcheck_eco1.txt), since most of the layout's logic is the release
# synthesis and the hints follow the patched one.
ECO1_EQCHECK_DIR := $(EQCHECK_DIR)/eco1

.PHONY: eqcheck-eco1

eqcheck-eco1: $(ECO1_SYNTH_NETLIST)
	test -n "$(FLOW_HOME)"
	rm -rf $(ECO1_EQCHECK_DIR)
	mkdir -p $(ECO1_EQCHECK_DIR)/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(ECO1_EQCHECK_DIR)/in/ref.findings -o $(ECO1_EQCHECK_DIR)/in/ref.v $$(ls $(ECO1_SRC)/rtl/*.sv | sort) \
	    > $(ECO1_EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO1_EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(ECO1_SYNTH_DIR)/hints $(ECO1_EQCHECK_DIR)/in/hints
	cp $(ECO1_SYNTH_NETLIST) $(ECO1_EQCHECK_DIR)/in/dibber_udc.v
	$(call eqcheck_run,$(ECO1_EQCHECK_DIR),tools/eqcheck/synth.yaml)

# The removed start cells into the sign-off configuration's frozen table
.PHONY: eco1-except

eco1-except: $(ECO1_EDITS)
	python3 flow/eco/frozen_except.py $(ECO1_REPORTS)/eco1_edits.txt signoff/dibber_udc_eco1.toml

# Picture of the ECO layout with its wires
.PHONY: eco1-image

eco1-image: $(ECO1_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$< FLOW_IMAGE=$(abspath runs/layout_eco1.png) \
		FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=800 \
		$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(FLOW_ROOT)/$(ECO1_FLOW_WORK)/logs/asap7/dibber_udc/base/6_image.log 2>&1
