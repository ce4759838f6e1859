# Release 1.2: spare cluster sites on the release 1.1 layout
#
#   make spare-plan   build/eco2/plan/spare_sites.txt, one line a cluster, and
#                     build/eco2/plan/spare_plan.txt, its derivation and cost

SPARE_PLAN_DIR    := build/eco2/plan
SPARE_PLAN_DEF    := build/eco1/flow/results/asap7/$(TOP)/base/6_final.def
SPARE_PLAN_POWER  := handoff/power_idle.rpt
SPARE_PLAN_OUTPUT := $(SPARE_PLAN_DIR)/spare_sites.txt $(SPARE_PLAN_DIR)/spare_plan.txt

# Utilization of the release 1.1 layout as its run record states it; the
# plan fails if its own measure of the DEF gives another figure.
SPARE_PLAN_UTILIZATION := 69.4

# The spares' clock cell is the one that the ECO stage is given, so that
# the plan costs the cluster that the layout builds.
SPARE_PLAN_CLOCK_CELL = $(patsubst ECO_SPARE_CLOCK_BUFFER=%,%,$(filter ECO_SPARE_CLOCK_BUFFER=%,$(ECO2_SETTINGS)))

.PHONY: spare-plan

spare-plan: $(SPARE_PLAN_OUTPUT)

# The idle power report only sets the leakage that the cost is compared
# with, and the hand-off writes it anew, so it orders the plan without
# making it again.
$(SPARE_PLAN_OUTPUT) &: flow/eco/spare_plan.py flow/eco/spares.tcl $(SPARE_PLAN_DEF) | $(SPARE_PLAN_POWER)
	test -n "$(SPARE_PLAN_CLOCK_CELL)" || { echo "spare-plan: the ECO stage's settings name no spare clock cell"; exit 1; }
	mkdir -p $(SPARE_PLAN_DIR)
	python3 flow/eco/spare_plan.py $(SPARE_PLAN_DEF) $(FLOW_HOME)/platforms/asap7/lef $(SPARE_PLAN_OUTPUT) \
	    --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --power-report $(SPARE_PLAN_POWER) \
	    --clock-cell $(SPARE_PLAN_CLOCK_CELL) --utilization $(SPARE_PLAN_UTILIZATION)
