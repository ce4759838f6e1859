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

# The release layout is built once, when it is missing (tools/route.mk)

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
	$(call eqcheck_patched,$(ECO1_EQCHECK_DIR),$(ECO1_SRC),$(ECO1_SYNTH_DIR))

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

# Release 1.2 ECO layout: spare clusters and the metal-programmable revision
# on the release 1.1 routed database, by the same stage script with the
# second ECO's names, then the flow's final stage
#
#   make eco2        build/eco2/flow/results/asap7/dibber_udc/base/6_final.*
#
# The start is the 1.1 layout that make eco1 rebuilds. Its DEF must repeat
# the released one, or nothing is built.

ECO2_START_SHA256 := 2272f7410f7a89a437bbd1bc5112c8355fc6edfcbf5d53cec1a3c2e52435b6ce
ECO2_FLOW_WORK    := build/eco2/flow
ECO2_RESULTS       = $(FLOW_ROOT)/$(ECO2_FLOW_WORK)/results/asap7/dibber_udc/base
ECO2_REPORTS       = $(FLOW_ROOT)/$(ECO2_FLOW_WORK)/reports/asap7/dibber_udc/base
ECO2_EDITS         = $(FLOW_ROOT)/$(ECO2_FLOW_WORK)/edits.txt
ECO2_SYNTH_NETLIST ?= build/eco2/synth/dibber_udc.v
ECO2_SPARE_SITES  ?= build/eco2/plan/spare_sites.txt

# The four REVISION bits of the read data register are rebuilt from their
# tie cells whatever their function, since bits 6 and 7 keep their value and
# would otherwise keep the constant folded into the 1.1 read logic.
ECO2_FORCE_PINS   := u_regs.rdata_q[[][4-7][]]*/D
ECO2_FRESH_CELLS  := u_regs.u_revision*
# ECO2_REVISION_TIES, the REVISION tie cells' names, is in eco/eco2.mk

# The first ECO hung its new clock gates on copies of leaf buffers, a level
# below their neighbours, which set the 1.1 clock skew (76.1 ps). The copies
# on clk_core move one level up: in a trial sign-off the skew fell by 4 ps
# for 0.5 ps of hold (run record Second ECO).
ECO2_LIFT_CLOCK_BUFFERS := eco1_clock_buffer_0 eco1_clock_buffer_1 eco1_clock_buffer_2 eco1_clock_buffer_3

# Settings of the stage: the first ECO's, its own names, the spares and
# the held set (every start cell, and the spares' own cells)
ECO2_SETTINGS := $(ECO1_SETTINGS) ECO_PREFIX=eco2_ ECO_FREE_NETS='eco2_* spare_*' ECO_FILLERS='*FILLER_*' \
	ECO_HELD_CELLS='spare_*' ECO_SPARES_TCL=$(FLOW_ROOT)/flow/eco/spares.tcl \
	ECO_SPARE_SITES=$(FLOW_ROOT)/$(ECO2_SPARE_SITES) ECO_SPARE_CLOCK_BUFFER=BUFx4_ASAP7_75t_R \
	ECO_REVISION_TIES='$(ECO2_REVISION_TIES)' ECO_LIFT_CLOCK_BUFFERS='$(ECO2_LIFT_CLOCK_BUFFERS)'
ECO2_MAKE          = $(ROUTE_MAKE) WORK_HOME=$(FLOW_ROOT)/$(ECO2_FLOW_WORK) ECO_EDITS=$(ECO2_EDITS) $(ECO2_SETTINGS)

.PHONY: eco2 eco2-start eco2-edits eco2-except eco2-image

eco2-start: $(ECO2_RESULTS)/6_start.odb

$(ECO2_RESULTS)/6_start.odb: $(ECO1_RESULTS)/6_final.def
	@echo "$(ECO2_START_SHA256)  $(ECO1_RESULTS)/6_final.def" | sha256sum --check --quiet \
	    || { echo "eco2: the rebuilt 1.1 routed DEF is not the released one"; exit 1; }
	@echo "eco2: the rebuilt 1.1 routed DEF repeats the released one (sha256 $(ECO2_START_SHA256))"
	rm -rf $(FLOW_ROOT)/$(ECO2_FLOW_WORK)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_start.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_start.sdc

# Edits from the 1.1 and 1.2 syntheses and the 1.1 routed netlist
eco2-edits: $(ECO2_EDITS)

$(ECO2_EDITS): $(ECO2_RESULTS)/6_start.odb $(ECO1_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) flow/eco/eco_edits.py flow/eco/netlist.py flow/eco/cells.py
	ECO_PREFIX=eco2_ ECO_FORCE_PINS='$(ECO2_FORCE_PINS)' ECO_FRESH_CELLS='$(ECO2_FRESH_CELLS)' \
	    python3 flow/eco/eco_edits.py $(ECO1_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO1_RESULTS)/6_final.v \
	    $(FLOW_HOME)/platforms/asap7/lib/NLDM $@ $(ECO2_REPORTS)/eco2_edits.txt u_regs \
	    > $(ECO2_REPORTS)/eco2_edits.log 2>&1 \
	    || { tail -n 20 $(ECO2_REPORTS)/eco2_edits.log; rm -f $@; exit 1; }
	grep -v '^  ' $(ECO2_REPORTS)/eco2_edits.txt

# Layout edit with the spares, then the final stage
eco2: $(ECO2_RESULTS)/6_final.def

$(ECO2_RESULTS)/5_route.odb: $(ECO2_EDITS) $(ECO2_SPARE_SITES) flow/eco/eco_layout.tcl flow/eco/spares.tcl
	$(ECO2_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco_layout.tcl RUN_LOG_NAME_STEM=5_eco2
	cp $(ECO2_RESULTS)/6_start.sdc $(ECO2_RESULTS)/5_route.sdc

$(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/5_route.odb $(wildcard flow/final*.tcl) flow/eco/spare_latency.tcl
	rm -f $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_final.*
	$(ECO2_MAKE) do-finish
	$(ECO2_MAKE) do-gds
	$(ECO2_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_clocks.tcl RUN_LOG_NAME_STEM=6_clocks
	$(ECO2_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/spare_latency.tcl RUN_LOG_NAME_STEM=6_spare_latency

# The removed start cells into the sign-off configuration's frozen table
eco2-except: $(ECO2_EDITS)
	python3 flow/eco/frozen_except.py $(ECO2_REPORTS)/eco2_edits.txt signoff/dibber_udc_eco2.toml

# Picture of the 1.2 layout with its wires
eco2-image: $(ECO2_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$< FLOW_IMAGE=$(abspath runs/layout_eco2.png) \
		FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=800 \
		$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(FLOW_ROOT)/$(ECO2_FLOW_WORK)/logs/asap7/dibber_udc/base/6_image.log 2>&1

# Release 1.3: the row rebuild interrupt and REVISION 3 on the 1.2 layout, by
# metal only. The pin edits come from the hand map of eco/eco3/mapping.txt
# onto the 1.2 spare cells; flow/eco/eco_metal.tcl makes them in laypnr and
# writes the netlist, which must be proved equal to the 1.3 synthesis before
# the same edits are made again and the touched nets alone are routed, with
# every other wire held (flow/eco/route_held*).
#
#   make eco3        build/eco3/flow/results/asap7/dibber_udc/base/6_final.*
#   make eco3-proof  the edited netlist against the 1.3 synthesis

ECO3_START_SHA256 := 4708a5b457b5a1aea2e7646e97b0699542bfc6528b77827507c8240254acb00c
ECO3_FLOW_WORK    := build/eco3/flow
ECO3_RESULTS       = $(FLOW_ROOT)/$(ECO3_FLOW_WORK)/results/asap7/dibber_udc/base
ECO3_REPORTS       = $(FLOW_ROOT)/$(ECO3_FLOW_WORK)/reports/asap7/dibber_udc/base
ECO3_EDITS         = $(FLOW_ROOT)/$(ECO3_FLOW_WORK)/edits.txt
ECO3_MAPPING      ?= eco/eco3/mapping.txt
ECO3_MAKE          = $(ROUTE_MAKE) WORK_HOME=$(FLOW_ROOT)/$(ECO3_FLOW_WORK) ECO_EDITS=$(ECO3_EDITS)
ECO3_LIBERTY       = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco3 eco3-start eco3-edits eco3-proof eco3-image

eco3-start: $(ECO3_RESULTS)/6_start.odb

$(ECO3_RESULTS)/6_start.odb: $(ECO2_RESULTS)/6_final.def
	@echo "$(ECO3_START_SHA256)  $(ECO2_RESULTS)/6_final.def" | sha256sum --check --quiet \
	    || { echo "eco3: the rebuilt 1.2 routed DEF is not the released one"; exit 1; }
	@echo "eco3: the rebuilt 1.2 routed DEF repeats the released one (sha256 $(ECO3_START_SHA256))"
	rm -rf $(FLOW_ROOT)/$(ECO3_FLOW_WORK)
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_start.sdc
	# The chains are those of 1.2, since the map moves no scan or clock pin
	cp $(ECO2_REPORTS)/scan_chains.txt $(ECO3_REPORTS)/scan_chains.txt

# Pin edits, used spares and the map's report, from the 1.2 routed netlist
eco3-edits: $(ECO3_EDITS)

$(ECO3_EDITS): $(ECO3_RESULTS)/6_start.odb $(ECO3_MAPPING) flow/eco/metal_edits.py flow/eco/netlist.py
	python3 flow/eco/metal_edits.py $(ECO3_MAPPING) $(ECO2_RESULTS)/6_final.v $@ \
	    $(ECO3_REPORTS)/eco3_spares_used.txt $(ECO3_REPORTS)/eco3_mapping.txt > $(ECO3_REPORTS)/eco3_edits.log 2>&1 \
	    || { cat $(ECO3_REPORTS)/eco3_edits.log; rm -f $@; exit 1; }
	tail -n 2 $(ECO3_REPORTS)/eco3_mapping.txt

# Edited netlist, then its proof against the 1.3 synthesis
$(ECO3_RESULTS)/5_1_edit.v: $(ECO3_EDITS) flow/eco/eco_metal.tcl
	$(ECO3_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco_metal.tcl RUN_LOG_NAME_STEM=5_1_eco3_edit ECO_METAL_STEP=edit

eco3-proof: $(ECO3_REPORTS)/eco3_proof.txt

$(ECO3_REPORTS)/eco3_proof.txt: $(ECO3_RESULTS)/5_1_edit.v $(ECO3_SYNTH_NETLIST) flow/eco/metal_proof.py flow/eco/smt.py flow/eco/cells.py
	python3 flow/eco/metal_proof.py $(ECO3_SYNTH_NETLIST) $< $(ECO3_MAPPING) $(ECO3_LIBERTY) $@.new > $@.log 2>&1 \
	    || { grep -v '^  equal' $@.new 2>/dev/null || tail -n 5 $@.log; exit 1; }
	mv $@.new $@
	tail -n 1 $@

# Routing of the touched nets, then the final stage
eco3: $(ECO3_RESULTS)/6_final.def

# The touched nets are routed in a session of their own, with every other
# wire held, and their wiring is spliced into the edited design.
$(ECO3_RESULTS)/5_route.odb: $(ECO3_REPORTS)/eco3_proof.txt flow/eco/eco_metal.tcl $(wildcard flow/eco/route_held*)
	$(ECO3_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/eco_metal.tcl RUN_LOG_NAME_STEM=5_2_eco3_edit ECO_METAL_STEP=held
	$(ECO3_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/route_held.tcl RUN_LOG_NAME_STEM=5_3_eco3_route
	python3 flow/eco/route_held.py $(ECO3_RESULTS)/5_2_edit.def $(ECO3_RESULTS)/5_3_held.def \
	    $(ECO3_REPORTS)/eco3_nets.txt $(ECO3_RESULTS)/5_route.def
	$(ECO3_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/route_held_load.tcl RUN_LOG_NAME_STEM=5_4_eco3_load
	cp $(ECO3_RESULTS)/6_start.sdc $(ECO3_RESULTS)/5_route.sdc

$(ECO3_RESULTS)/6_final.def: $(ECO3_RESULTS)/5_route.odb $(wildcard flow/final*.tcl) flow/eco/spare_latency.tcl
	rm -f $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_final.*
	$(ECO3_MAKE) do-finish
	$(ECO3_MAKE) do-gds
	$(ECO3_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/final_clocks.tcl RUN_LOG_NAME_STEM=6_clocks
	$(ECO3_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/spare_latency.tcl RUN_LOG_NAME_STEM=6_spare_latency

# Picture of the 1.3 layout with its wires
eco3-image: $(ECO3_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_DEF=$< FLOW_IMAGE=$(abspath runs/layout_eco3.png) \
		FLOW_IMAGE_WIRES=1 FLOW_IMAGE_WIDTH=800 \
		$(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(FLOW_ROOT)/$(ECO3_FLOW_WORK)/logs/asap7/dibber_udc/base/6_image.log 2>&1
