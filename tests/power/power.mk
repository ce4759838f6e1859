# Power of the bench's power runs at the typical corner (TT, 0.7 V, 25 C)
#   make power                      placed layout, parasitics estimated
#   make power LAYOUT_STAGE=final   final layout, extracted parasitics
# Each run also writes the power of every cell, and units.txt sums them by
# unit beside the summary. The layout settings below also serve scan-sim,
# metrics and the clock tree account.
#
# Another layout and bench, such as an ECO's with its patched sources:
#   make power LAYOUT_STAGE=final LAYOUT_RESULTS=DIR POWER_DIR=OUT POWER_SRC=SRC
# where SRC holds sim/, tb/files.f and the files that it lists. POWER_TOOL
# picks the timer of the reports (tools/power.mk).

# Layout of the stage
LAYOUT_STAGE   ?= place
LAYOUT_RESULTS ?= build/flow/results/asap7/dibber_udc/base
layout_name_place = 3_place
layout_name_cts   = 4_cts
layout_name_final = 6_final
# The files follow the stage unless given on the command line. The exported
# values of a calling make would otherwise hold a sub-make on its own stage.
ifneq ($(origin LAYOUT_DEF),command line)
LAYOUT_DEF      = $(LAYOUT_RESULTS)/$(layout_name_$(LAYOUT_STAGE)).def
endif
ifneq ($(origin LAYOUT_SPEF),command line)
LAYOUT_SPEF     = $(if $(filter final,$(LAYOUT_STAGE)),$(LAYOUT_RESULTS)/6_final.spef)
endif
LAYOUT_MACROS  := fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
ASAP7_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export LAYOUT_STAGE LAYOUT_DEF LAYOUT_SPEF LAYOUT_MACROS ASAP7_PLATFORM

POWER_DIR     ?= build/power
POWER_WORK     = $(POWER_DIR)/$(LAYOUT_STAGE)
POWER_SRC     ?= .
power_src      = $(patsubst ./%,%,$(POWER_SRC)/)
POWER_BENCH   := $(addprefix $(power_src),$(shell cat $(power_src)tb/files.f))
POWER_SIM_MODELS := $(sort $(wildcard $(power_src)sim/*.v $(power_src)sim/*.sv))
POWER_RUNS    := workload idle halfrate
POWER_NETLIST  = $(POWER_WORK)/dibber_udc.v
POWER_MODELS  := $(POWER_DIR)/cells.v
POWER_SDC     ?= flow/constraints/func.sdc
# The bench's core clock, which the SDC's must equal
POWER_PERIOD_PS ?= 709
POWER_PERIOD_NS  = $(shell echo "scale=3; $(POWER_PERIOD_PS) / 1000" | bc | sed 's/^\./0./')
POWER_REPORTS  = $(foreach run,$(POWER_RUNS),$(POWER_WORK)/$(run).rpt)

.PHONY: power power-netlist power-copy
.SECONDARY: $(POWER_REPORTS) $(foreach run,$(POWER_RUNS),$(POWER_WORK)/$(run).saif)

power-netlist: $(POWER_NETLIST)

# Copy of the stage's DEF and SPEF. Every later step reads the copy, so a run
# sees one layout while the flow goes on writing its own.
POWER_LAYOUT = LAYOUT_DEF=$(POWER_WORK)/layout.def LAYOUT_SPEF=$(if $(LAYOUT_SPEF),$(POWER_WORK)/layout.spef)

# The copy is compared with its source on every call, not by date, because a
# run pointed at another layout would otherwise keep an older copy of the
# first. A changed SPEF alone touches the DEF's copy, which stands for both.
# layout.source names the files and the DEF's digest but no time, so that a
# rebuild of the same layout gives the same report headers.
$(POWER_WORK)/layout.def: power-copy
	@mkdir -p $(@D)
	@cmp -s $(LAYOUT_DEF) $@ || { echo "cp $(LAYOUT_DEF) $@"; cp $(LAYOUT_DEF) $@; }
	@$(if $(LAYOUT_SPEF),cmp -s $(LAYOUT_SPEF) $(@D)/layout.spef \
	    || { echo "cp $(LAYOUT_SPEF) $(@D)/layout.spef"; cp $(LAYOUT_SPEF) $(@D)/layout.spef; touch $@; }, \
	    [ ! -f $(@D)/layout.spef ] || { rm $(@D)/layout.spef; touch $@; })
	@echo "$(LAYOUT_DEF)$(if $(LAYOUT_SPEF), and $(LAYOUT_SPEF)), DEF sha256 $$(sha256sum < $@ | cut -c1-64)" \
	    > $(@D)/layout.source.new
	@cmp -s $(@D)/layout.source.new $(@D)/layout.source && rm $(@D)/layout.source.new \
	    || mv $(@D)/layout.source.new $(@D)/layout.source

$(POWER_WORK)/layout.source: $(POWER_WORK)/layout.def ;

power-copy:

# Netlist of the stage's DEF
$(POWER_NETLIST): $(POWER_WORK)/layout.def tests/power/write_netlist.tcl tests/power/layout.tcl
	$(POWER_LAYOUT) NETLIST=$@ $(NETLIST_WRITER) tests/power/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(POWER_MODELS): tests/power/cell_models.py sim/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	python3 $< $(ASAP7_PLATFORM)/verilog/stdcell $@ sim/ICGx1_ASAP7_75t_R.sv

# Macro and clock-gate models, cells, netlist, then the bench and its window.
# The list is rewritten only when it changes, and the runs depend on the files
# themselves, so that another bench in the same folder is never taken for the
# one already run.
POWER_SOURCES = $(POWER_SIM_MODELS) $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) tests/power/power_window.sv

$(POWER_WORK)/sources.f: power-copy $(power_src)tb/files.f
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_SOURCES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Activity
# The whole run goes first on the netlist. It must pass, and it prints the
# window of steady traffic. A second run then records that window alone and
# stops at its end.
$(POWER_WORK)/%.saif: $(POWER_WORK)/sources.f $(POWER_SOURCES) tests/power/saif_pins.py
	$(call NETLIST_SIM,$(@D)/cache) -f $< --top dibber_udc_tb --top power_window +test=$* +period_ns=$(POWER_PERIOD_NS) \
	    > $(@D)/$*.bench.log 2>&1; \
	    [ "$$(grep -v '^FIGURE \|^POWER ' $(@D)/$*.bench.log | grep . | tail -1)" = "BENCH PASS" ] \
	    || { tail -n 20 $(@D)/$*.bench.log; echo "$*: the bench fails on the netlist"; exit 1; }
	set -- $$(grep '^POWER WINDOW' $(@D)/$*.bench.log); \
	$(call NETLIST_SIM,$(@D)/cache) -f $< --top dibber_udc_tb --top power_window +test=$* +period_ns=$(POWER_PERIOD_NS) +power_window_stop \
	    $(call NETLIST_ACTIVITY,$(@D)/$*.nets.saif,$$3) > $(@D)/$*.window.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.window.log; echo "$*: the window run fails"; exit 1; }; \
	echo "window $$3 to $$4 ps, $$(( ($$4 - $$3) / $(POWER_PERIOD_PS) )) core cycles" > $(@D)/$*.window
	python3 tests/power/saif_pins.py $(POWER_NETLIST) $(@D)/$*.nets.saif $@

# Timer of the reports (POWER_TOOL in tools/power.mk). Its name is kept
# beside them, so that a change of timer makes them again.
$(POWER_WORK)/timer: power-copy
	@mkdir -p $(@D)
	@echo "$(POWER_TOOL)" | cmp -s - $@ || echo "$(POWER_TOOL)" > $@

$(POWER_WORK)/%.rpt: $(POWER_WORK)/%.saif $(POWER_WORK)/layout.def $(POWER_WORK)/layout.source $(POWER_WORK)/timer \
                     tests/power/power.tcl tests/power/layout.tcl tests/clocktree/clock_tree.tcl $(POWER_SDC)
	$(POWER_LAYOUT) POWER_SOURCE="$$(cat $(@D)/layout.source)" POWER_WINDOW="$$(cat $(@D)/$*.window)" \
	    POWER_RUN=$* POWER_SAIF=$< POWER_REPORT=$@ POWER_CELLS=$(@D)/$*.cells POWER_SDC=$(POWER_SDC) \
	    $(POWER_TIMER) tests/power/power.tcl > $(@D)/$*.power.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.power.log; rm -f $@ $(@D)/$*.cells; exit 1; }

# Reports of the stage, copied up, the power by unit, and the ratios
power: $(POWER_REPORTS) tests/power/power_units.py
	cp $(POWER_REPORTS) $(POWER_DIR)/
	python3 tests/power/power_units.py $(POWER_DIR)/units.txt \
	    $(foreach run,$(POWER_RUNS),$(run)=$(POWER_WORK)/$(run).cells=$(POWER_WORK)/$(run).rpt)
	python3 tests/power/power_summary.py $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt) \
	    | tee $(POWER_DIR)/summary.txt; exit $${PIPESTATUS[0]}
