# Dibber-UDC build: make all rebuilds every result from the committed files

SHELL := /bin/bash
export TMPDIR := /tmp

TOP := dibber_udc
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all ci early signoff signoff-ci signoff-eco1-ci signoff-eco2-ci signoff-eco3-ci \
	signoff-mutants \
	check-floorplan

all: bench synth place place-report place-image check-floorplan early final final-image eqcheck \
	eco1-bench eco2-bench eco3-bench \
	grade1500 grade1500-image eqcheck-grade1500 eco5 eco5-image eqcheck-eco5 \
	grade22 grade22-image eqcheck-grade22 2lane lanes2-image eqcheck-lanes2

include tools/synth.mk
include tools/eqcheck.mk
include tb/bench.mk
include tools/sim.mk
include tools/flow.mk
include tools/power.mk
include tests/power/power.mk
include tests/scan/scan.mk
include tools/fourstate.mk
include tests/fourstate/fourstate.mk
include tests/metrics/metrics.mk
include tests/resets/resets.mk
include tests/paths/paths.mk
include tools/handoff.mk
include tests/handoff/handoff.mk
include tests/mutant_equiv/mutant_equiv.mk
include tests/clocktree/clocktree.mk
include tests/spares/spares.mk
include tests/revision/revision.mk
include tools/route.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco3_bench.mk
include eco/grade1500.mk
include eco/grade1500_layout.mk
include eco/lanes2.mk
include eco/lanes2_layout.mk
include eco/line_layout.mk
include eco/eco4.mk
include eco/grade21.mk
include eco/eco5.mk
include eco/eco5_layout.mk
include eco/grade22.mk
include eco/grade22_layout.mk
include tests/grade/grade.mk
include tests/outline/outline.mk
include tests/bench_cases/cases.mk
include tests/bench_cases/rebuild.mk
include tests/bench_cases/lanes2.mk
include tools/eqcheck_grade1500.mk
include tools/eqcheck_lanes2.mk
include tools/eqcheck_lines.mk
include tests/ci/ci.mk

# Placed layout checks, on the DEF that the placement report writes
PLACED_DEF ?= build/flow/results/asap7/$(TOP)/base/3_place.def

check-floorplan: place-report floorplan-check

early: place-report
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# The ECO's design and bench, on the patched copy
signoff-eco1-ci: eco1-copy
	signoff run signoff/$(TOP)_eco1.toml --only design,bench --out build/signoff/eco1-ci

signoff-eco2-ci: eco2-copy
	signoff run signoff/$(TOP)_eco2.toml --only design,bench --out build/signoff/eco2-ci

signoff-eco3-ci: eco3-copy
	signoff run signoff/$(TOP)_eco3.toml --only design,bench --out build/signoff/eco3-ci

ci:
	bash .ci/run

# Whole sign-off: the layout from a clean checkout, the sign-off command, the
# project's own checks that the command does not make, the records of the
# layout (worst paths, density picture) and the hand-off views
signoff: final final-image
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=1; \
	$(MAKE) power LAYOUT_STAGE=final || status=1; \
	$(MAKE) scan-sim LAYOUT_STAGE=final || status=1; \
	$(MAKE) metrics LAYOUT_STAGE=final || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) reset-fanout || status=1; \
	$(MAKE) paths || status=1; \
	$(MAKE) density-image || status=1; \
	$(MAKE) handoff-1.0 || status=1; \
	exit $$status

# Whole sign-off of release 2.0, the 1.5 GHz grade: the 1.x layouts rebuilt
# on the way and held to their released DEF digests, the grade's layout, the
# sign-off command with its configuration, the route and floorplan checks and
# the project's own checks on the grade's layout and patched sources, the
# bench cases on the 1.3 and grade copies with their mutants, its records and
# the grade's hand-off views
GRADE1500_OWN := LAYOUT_STAGE=final LAYOUT_RESULTS=$(GRADE1500_FINAL) POWER_DIR=build/grade1500/power
GRADE1500_RECORDS := RECORDS_RESULTS=$(GRADE1500_FINAL) RECORDS_DIR=build/grade1500/records

.PHONY: signoff-1500 signoff-1500-ci

signoff-1500: grade1500 grade1500-image
	status=0; \
	signoff run signoff/$(TOP)_1500.toml --out build/signoff/1500 || status=1; \
	$(MAKE) route-check-1500 floorplan-check-1500 || status=1; \
	$(MAKE) power $(GRADE1500_OWN) POWER_SRC=build/grade1500/src POWER_TOOL=laypnr POWER_PERIOD_PS=666 \
	    POWER_SDC=flow/constraints/func_1500.sdc || status=1; \
	$(MAKE) scan-sim scan-enable $(GRADE1500_OWN) SCAN_REPORT=build/grade1500/layout/reports/asap7/dibber_udc/base/scan_chains.txt \
	    SCAN_DIR=build/grade1500/dft/scan || status=1; \
	$(MAKE) metrics $(GRADE1500_OWN) METRICS_DIR=build/grade1500/metrics || status=1; \
	$(MAKE) fourstate FOURSTATE_SRC=build/grade1500/src FOURSTATE_DIR=build/grade1500/fourstate || status=1; \
	$(MAKE) reset-fanout RESET_NETLISTS="$(GRADE1500_FINAL)/6_final.v build/grade1500/synth/$(TOP).v" \
	    RESET_DESIGN=build/grade1500/src/design.json RESET_DIR=build/grade1500/dft/resets || status=1; \
	$(MAKE) spare-distance spare-distance-bad SPARE_DEF=$(GRADE1500_FINAL)/6_final.def SPARE_DIR=build/grade1500/spares \
	    || status=1; \
	$(MAKE) revision-trace REVISION_NETLIST=$(GRADE1500_FINAL)/6_final.v REVISION_EXPECT=0 \
	    REVISION_DIR=build/grade1500/revision || status=1; \
	$(MAKE) grade1500-bench eco3-cases grade1500-cases eco3-cases-mutants grade1500-cases-mutants || status=1; \
	$(MAKE) eco3-rebuildtime grade1500-rebuildtime eco3-rebuildtime-mutants grade1500-rebuildtime-mutants || status=1; \
	$(MAKE) eqcheck-grade1500 || status=1; \
	$(MAKE) paths $(GRADE1500_RECORDS) PATHS_OUT=runs/paths_1500.rst PATHS_DESIGN=$(TOP)_1500 \
	    PATHS_SDC=flow/constraints/func_1500.sdc || status=1; \
	$(MAKE) density-image $(GRADE1500_RECORDS) DENSITY_OUT=runs/layout_density_1500.png || status=1; \
	$(MAKE) handoff-1500 || status=1; \
	exit $$status

# The grade's bench and design checks alone, for CI
signoff-1500-ci: grade1500-copy
	signoff run signoff/$(TOP)_1500.toml --only design,bench --out build/signoff/grade1500-ci

# Release 2.0: the 1.5 GHz grade, laid out afresh from its own synthesis in
# build/grade1500/flow, with its own settings and constraints
GRADE1500_NETLIST ?= build/grade1500/synth/dibber_udc.v
GRADE1500_FLOW    := FLOW_WORK=build/grade1500/flow FLOW_NETLIST=$(GRADE1500_NETLIST) \
	FLOW_SDC=flow/constraints/func_1500.sdc FLOW_CONSTRAINTS_DIR=flow/constraints/grade1500 \
	FLOW_CONFIG=flow/grade1500/config.mk FLOW_GRADE_FLOORPLAN=flow/grade1500/pins.tcl \
	FLOW_GRADE_SCRIPTS=flow/grade1500/blockages.tcl \
	FLOW_IMAGE=runs/layout_place_1500.png
GRADE1500_LAYOUT  := build/grade1500/flow/results/asap7/dibber_udc/base

.PHONY: grade1500-place grade1500-route grade1500-cts

grade1500-place:
	$(MAKE) place-report place-image $(GRADE1500_FLOW)

grade1500-route:
	$(MAKE) route $(GRADE1500_FLOW)

grade1500-cts:
	$(MAKE) cts ROUTE_FROM_PLACE=0 $(GRADE1500_FLOW)

# Release 3.0: the two-lane derivative's whole sign-off, the route and
# floorplan checks and the project's own checks on its layout
LANES2_OWN := LAYOUT_STAGE=final LAYOUT_RESULTS=$(LANES2_FINAL) POWER_DIR=build/lanes2/power
LANES2_RECORDS := RECORDS_RESULTS=$(LANES2_FINAL) RECORDS_DIR=build/lanes2/records

.PHONY: signoff-2lane signoff-2lane-ci

signoff-2lane: 2lane lanes2-image
	status=0; \
	signoff run signoff/$(TOP)_2lane.toml --out build/signoff/2lane || status=1; \
	$(MAKE) route-check-2lane floorplan-check-2lane || status=1; \
	$(MAKE) lanes2-power || status=1; \
	$(MAKE) scan-sim scan-enable $(LANES2_OWN) SCAN_REPORT=build/lanes2/layout/reports/asap7/dibber_udc/base/scan_chains.txt \
	    SCAN_DIR=build/lanes2/dft/scan || status=1; \
	$(MAKE) metrics $(LANES2_OWN) METRICS_DIR=build/lanes2/metrics || status=1; \
	$(MAKE) fourstate FOURSTATE_SRC=build/lanes2/src FOURSTATE_DIR=build/lanes2/fourstate || status=1; \
	$(MAKE) reset-fanout reset-outputs-bad RESET_NETLISTS="$(LANES2_FINAL)/6_final.v build/lanes2/synth/$(TOP).v" \
	    RESET_DESIGN=build/lanes2/src/design.json RESET_DIR=build/lanes2/dft/resets RESET_OUTPUTS='$(RESET_GATED)' || status=1; \
	$(MAKE) spare-distance spare-distance-bad SPARE_DEF=$(LANES2_FINAL)/6_final.def SPARE_DIR=build/lanes2/spares \
	    || status=1; \
	$(MAKE) revision-trace REVISION_NETLIST=$(LANES2_FINAL)/6_final.v REVISION_EXPECT=0 REVISION_GRADE=2 \
	    REVISION_DIR=build/lanes2/revision || status=1; \
	$(MAKE) start-util start-util-bad || status=1; \
	$(MAKE) lanes2-bench lanes2-cases lanes2-cases-on-present lanes2-cases-on-ports lanes2-cases-mutants || status=1; \
	$(MAKE) eqcheck-lanes2 || status=1; \
	$(MAKE) paths $(LANES2_RECORDS) PATHS_OUT=runs/paths_2lane.rst PATHS_DESIGN=$(TOP)_2lane || status=1; \
	$(MAKE) density-image $(LANES2_RECORDS) DENSITY_OUT=runs/layout_density_2lane.png || status=1; \
	exit $$status

# The derivative's bench and design checks alone, for CI
signoff-2lane-ci: lanes2-copy
	signoff run signoff/$(TOP)_2lane.toml --only design,bench --out build/signoff/2lane-ci

# The register reset gates the AXI responses from releases 1.4 and 2.1 and in
# the derivative
RESET_GATED := rst_reg_n:s_axil_bvalid rst_reg_n:s_axil_rvalid

# Whole sign-off of a line's new base-layer release (1.5, 2.2): the released
# layouts held to their digests, the new layout, the sign-off command with
# its configuration, the route and floorplan checks, and the project's own
# checks, bench cases, records and hand-off views
# $(1) target, $(2) make prefix, $(3) REVISION, $(4) cases run on the present
# RTL as well as on the mended copy
define signoff_line
.PHONY: signoff-$(1)

signoff-$(1): $(1) $(1)-image
	status=0; \
	signoff run signoff/$$(TOP)_$(1).toml --out build/signoff/$(1) || status=1; \
	$$(MAKE) route-check-$(1) floorplan-check-$(1) || status=1; \
	$$(MAKE) $(1)-power || status=1; \
	$$(MAKE) scan-sim scan-enable LAYOUT_STAGE=final LAYOUT_RESULTS=$$($(2)_FINAL) POWER_DIR=build/$(1)/power \
	    SCAN_REPORT=build/$(1)/layout/reports/asap7/dibber_udc/base/scan_chains.txt SCAN_DIR=build/$(1)/dft/scan || status=1; \
	$$(MAKE) metrics LAYOUT_STAGE=final LAYOUT_RESULTS=$$($(2)_FINAL) POWER_DIR=build/$(1)/power \
	    METRICS_DIR=build/$(1)/metrics METRICS_SDC=$$($(2)_SDC) || status=1; \
	$$(MAKE) fourstate FOURSTATE_SRC=build/$(1)/src FOURSTATE_DIR=build/$(1)/fourstate || status=1; \
	$$(MAKE) reset-fanout reset-outputs-bad RESET_NETLISTS="$$($(2)_FINAL)/6_final.v build/$(1)/synth/$$(TOP).v" \
	    RESET_DESIGN=build/$(1)/src/design.json RESET_DIR=build/$(1)/dft/resets RESET_OUTPUTS='$$(RESET_GATED)' || status=1; \
	$$(MAKE) spare-distance spare-distance-bad SPARE_DEF=$$($(2)_FINAL)/6_final.def SPARE_DIR=build/$(1)/spares \
	    || status=1; \
	$$(MAKE) revision-trace REVISION_NETLIST=$$($(2)_FINAL)/6_final.v REVISION_EXPECT=$(3) \
	    REVISION_DIR=build/$(1)/revision || status=1; \
	$$(MAKE) $(1)-bench $(4) || status=1; \
	$$(MAKE) eqcheck-$(1) || status=1; \
	$$(MAKE) paths RECORDS_RESULTS=$$($(2)_FINAL) RECORDS_DIR=build/$(1)/records PATHS_OUT=runs/paths_$(1).rst \
	    PATHS_DESIGN=$$(TOP)_$(1) PATHS_SDC=$$($(2)_SDC) || status=1; \
	$$(MAKE) density-image RECORDS_RESULTS=$$($(2)_FINAL) RECORDS_DIR=build/$(1)/records \
	    DENSITY_OUT=runs/layout_density_$(1).png || status=1; \
	$$(MAKE) handoff-$(1) || status=1; \
	exit $$$$status
endef

$(eval $(call signoff_line,eco5,ECO5,5,eco5-cases-on-eco4))
$(eval $(call signoff_line,grade22,GRADE22,2,grade22-cases-on-grade21))

# The bench and design checks alone of 1.4 and 2.1, for CI
.PHONY: signoff-eco4-ci signoff-grade21-ci

signoff-eco4-ci: eco4-copy
	signoff run signoff/$(TOP)_eco4.toml --only design,bench --out build/signoff/eco4-ci

signoff-grade21-ci: grade21-copy
	signoff run signoff/$(TOP)_grade21.toml --only design,bench --out build/signoff/grade21-ci

# The same for 1.5 and 2.2
.PHONY: signoff-eco5-ci signoff-grade22-ci

signoff-eco5-ci: eco5-copy
	signoff run signoff/$(TOP)_eco5.toml --only design,bench --out build/signoff/eco5-ci

signoff-grade22-ci: grade22-copy
	signoff run signoff/$(TOP)_grade22.toml --only design,bench --out build/signoff/grade22-ci
