# Clock tree account and trials of the tree step, beside the power runs
#   make clock-tree LAYOUT_STAGE=final        the tree of the final layout, level by
#                                             level, with the idle and workload power
#   make clock-tree-trial LAYOUT_STAGE=final  the tree step again on a copy of the
#        TREE_TRIAL=NAME [CTS_ARGS=...]       placement, with the settings given
#   make clock-tree-trial-route TREE_TRIAL=NAME  that trial's tree routed, through
#                                             the routed ECO to the final DEF and SPEF

TREE_DIR     ?= build/tree
TREE_THREADS ?= 4
TREE_ACCOUNT  = $(TREE_DIR)/account/$(LAYOUT_STAGE)
TREE_SCRIPTS := tests/clocktree/clock_tree.tcl tests/clocktree/tree_account.tcl
TREE_RUN      = TREE_SDC=$(POWER_SDC) TREE_SAIF_SCOPE=dibber_udc_tb/dut openroad -no_init -exit tests/clocktree/tree_account.tcl

.PHONY: clock-tree clock-tree-trial clock-tree-trial-route
.SECONDARY: $(TREE_ACCOUNT)/timing_SS.tsv $(TREE_ACCOUNT)/power_idle.tsv $(TREE_ACCOUNT)/power_workload.tsv

# Account of the stage's tree
# It reads the copy of the layout and the activity that the power runs use.
$(TREE_ACCOUNT)/timing_%.tsv: $(POWER_WORK)/layout.def $(TREE_SCRIPTS) $(POWER_SDC)
	mkdir -p $(@D)
	$(POWER_LAYOUT) TREE_CORNER=$* TREE_SAIF= TREE_OUT=$@ $(TREE_RUN) > $(@D)/timing_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/timing_$*.log; rm -f $@; exit 1; }

$(TREE_ACCOUNT)/power_%.tsv: $(POWER_WORK)/%.saif $(POWER_WORK)/layout.def $(TREE_SCRIPTS) $(POWER_SDC)
	mkdir -p $(@D)
	$(POWER_LAYOUT) TREE_CORNER=TT TREE_SAIF=$< TREE_OUT=$@ $(TREE_RUN) > $(@D)/power_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/power_$*.log; rm -f $@; exit 1; }

$(TREE_ACCOUNT)/tree.txt: $(TREE_ACCOUNT)/timing_SS.tsv $(TREE_ACCOUNT)/power_idle.tsv \
                          $(TREE_ACCOUNT)/power_workload.tsv tests/clocktree/tree_tables.py
	python3 tests/clocktree/tree_tables.py --timing SS=$(TREE_ACCOUNT)/timing_SS.tsv \
	    --power idle=$(TREE_ACCOUNT)/power_idle.tsv --power workload=$(TREE_ACCOUNT)/power_workload.tsv \
	    --def $(POWER_WORK)/layout.def $@ > /dev/null

clock-tree: $(TREE_ACCOUNT)/tree.txt
	cat $<

# Trials of the tree step
# The step runs in a work folder of its own on a copy of the layout's
# placement. Settings of the step, such as CTS_ARGS or PRE_CTS_TCL, come from
# the command line. The result is timed in the flow's own session, and its
# tree is priced with the idle run's activity on parasitics estimated from
# placement, so a trial compares with the unchanged step's rerun alone. The
# activity is that of the final layout's idle run, which make power
# LAYOUT_STAGE=final leaves; it is read as it stands, since a new bench would
# otherwise start all three simulations again.
TREE_TRIAL     ?= base
TREE_TRIAL_DIR  = $(TREE_DIR)/trials/$(TREE_TRIAL)
TREE_ACTIVITY  ?= $(POWER_DIR)/final/idle.saif
TREE_FLOW       = $(TREE_DIR)/flow
TREE_RESULTS    = $(FLOW_ROOT)/$(TREE_FLOW)/results/asap7/dibber_udc/$(FLOW_VARIANT)

$(TREE_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc
	mkdir -p $(@D)
	cp -p $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc $(@D)/

clock-tree-trial: FLOW_WORK = $(TREE_FLOW)
clock-tree-trial: FLOW_THREADS = $(TREE_THREADS)
clock-tree-trial: $(TREE_RESULTS)/3_place.odb $(TREE_SCRIPTS) tests/clocktree/tree_trial.tcl
	test -s $(TREE_ACTIVITY) || { echo "No idle activity at $(TREE_ACTIVITY): run make power LAYOUT_STAGE=final"; exit 1; }
	mkdir -p $(TREE_TRIAL_DIR)
	rm -f $(TREE_RESULTS)/4_1_cts.odb $(TREE_RESULTS)/4_cts.odb $(TREE_TRIAL_DIR)/*
	$(ROUTE_MAKE) do-cts > $(TREE_TRIAL_DIR)/cts.log 2>&1 || { tail -n 20 $(TREE_TRIAL_DIR)/cts.log; exit 1; }
	echo $(TREE_TRIAL) > $(TREE_RESULTS)/trial
	cp $(FLOW_ROOT)/$(FLOW_WORK)/logs/asap7/dibber_udc/$(FLOW_VARIANT)/4_1_cts.log $(TREE_TRIAL_DIR)/
	$(ROUTE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/tests/clocktree/tree_trial.tcl RUN_LOG_NAME_STEM=4_tree_trial \
	    TREE_TRIAL_REPORT=$(abspath $(TREE_TRIAL_DIR))/trial.txt TREE_TRIAL_DEF=$(abspath $(TREE_TRIAL_DIR))/4_cts.def \
	    > $(TREE_TRIAL_DIR)/trial.log 2>&1 || { tail -n 20 $(TREE_TRIAL_DIR)/trial.log; exit 1; }
	LAYOUT_DEF=$(TREE_TRIAL_DIR)/4_cts.def LAYOUT_SPEF= TREE_CORNER=TT TREE_SAIF=$(TREE_ACTIVITY) \
	    TREE_OUT=$(TREE_TRIAL_DIR)/power_idle.tsv $(TREE_RUN) > $(TREE_TRIAL_DIR)/power_idle.log 2>&1 \
	    || { tail -n 20 $(TREE_TRIAL_DIR)/power_idle.log; exit 1; }
	python3 tests/clocktree/tree_tables.py --power idle=$(TREE_TRIAL_DIR)/power_idle.tsv \
	    $(TREE_TRIAL_DIR)/tree.txt > /dev/null
	{ echo "trial $(TREE_TRIAL): $$(grep -m1 '^clock_tree_synthesis' $(TREE_TRIAL_DIR)/4_1_cts.log)"; \
	  cat $(TREE_TRIAL_DIR)/trial.txt; sed -n '/^Power of the idle run by part/,/^clock in all/p' $(TREE_TRIAL_DIR)/tree.txt; } \
	    | tee $(TREE_TRIAL_DIR)/summary.txt

# The last trial's tree through routing, the routed ECO and the final stage.
# Its 6_final.def and 6_final.spef in the trial's folder serve make power with
# LAYOUT_RESULTS pointed there.
clock-tree-trial-route: FLOW_WORK = $(TREE_FLOW)
clock-tree-trial-route: FLOW_THREADS = $(TREE_THREADS)
clock-tree-trial-route:
	[ "$$(cat $(TREE_RESULTS)/trial 2>/dev/null)" = "$(TREE_TRIAL)" ] && [ -s $(TREE_RESULTS)/4_cts.odb ] \
	    || { echo "The tree in $(TREE_FLOW) is not that of $(TREE_TRIAL): run make clock-tree-trial first"; exit 1; }
	rm -f $(TREE_RESULTS)/5_* $(TREE_RESULTS)/6_*
	$(ROUTE_MAKE) do-route > $(TREE_TRIAL_DIR)/route.log 2>&1 || { tail -n 20 $(TREE_TRIAL_DIR)/route.log; exit 1; }
	$(ROUTE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    > $(TREE_TRIAL_DIR)/eco.log 2>&1 || { tail -n 20 $(TREE_TRIAL_DIR)/eco.log; exit 1; }
	cp $(TREE_RESULTS)/5_4_eco.odb $(TREE_RESULTS)/5_route.odb
	$(ROUTE_MAKE) do-finish > $(TREE_TRIAL_DIR)/finish.log 2>&1 || { tail -n 20 $(TREE_TRIAL_DIR)/finish.log; exit 1; }
	mkdir -p $(TREE_TRIAL_DIR)/final
	cp $(TREE_RESULTS)/6_final.def $(TREE_RESULTS)/6_final.spef $(TREE_TRIAL_DIR)/final/
	cat $(FLOW_ROOT)/$(FLOW_WORK)/reports/asap7/dibber_udc/$(FLOW_VARIANT)/6_final_timing.txt 2>/dev/null || true
