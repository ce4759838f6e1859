# Dibber-UDC build: make all rebuilds every result from the committed files

SHELL := /bin/bash
export TMPDIR := /tmp

TOP := dibber_udc
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all ci early signoff signoff-ci signoff-eco1-ci signoff-eco2-ci signoff-eco3-ci eco1-equiv eco2-equiv eco3-equiv \
	signoff-mutants \
	check-floorplan

all: bench synth place place-report place-image check-floorplan early final final-image eqcheck \
	eco1-bench eco1 eco1-image eco1-equiv eco2-bench eco2 eco2-image eco2-equiv eco3-bench eco3 eco3-image eco3-equiv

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
include tests/spares/room.mk
include tests/masks/masks.mk
include tests/revision/revision.mk
include tests/metal/metal.mk
include tools/route.mk
include eco/eco1.mk
include eco/eco2_plan.mk
include tools/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco3_bench.mk
include eco/grade1500.mk
include eco/grade1500_layout.mk
include eco/lanes2.mk
include eco/lanes2_layout.mk
include eco/line_layout.mk
include eco/eco4.mk
include eco/eco4_layout.mk
include eco/grade21.mk
include eco/grade21_layout.mk
include tests/grade/grade.mk
include tests/outline/outline.mk
include tests/bench_cases/cases.mk
include tests/bench_cases/rebuild.mk
include tests/bench_cases/lanes2.mk
include tools/eqcheck_eco2.mk
include tools/eqcheck_eco3.mk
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

# The ECO layout's netlist against the patched RTL: the synthesis by
# eqcheck, then the layout against the synthesis by the sign-off command
eco1-equiv: eqcheck-eco1 eco1
	signoff run signoff/$(TOP)_eco1.toml --only equiv --out build/signoff/eco1-equiv

# The ECO's design and bench, on the patched copy
signoff-eco1-ci: eco1-copy
	signoff run signoff/$(TOP)_eco1.toml --only design,bench --out build/signoff/eco1-ci

# The same for the second ECO
eco2-equiv: eqcheck-eco2 eco2
	signoff run signoff/$(TOP)_eco2.toml --only equiv --out build/signoff/eco2-equiv

# The scan enables of the 1.2 layout, on which its equivalence's hold of
# the scan inputs rests
.PHONY: eco2-scan-enable

eco2-scan-enable: eco2
	$(MAKE) scan-enable LAYOUT_STAGE=final LAYOUT_RESULTS=build/eco2/flow/results/asap7/dibber_udc/base \
	    POWER_DIR=build/eco2/power SCAN_DIR=build/eco2/dft/scan

signoff-eco2-ci: eco2-copy
	signoff run signoff/$(TOP)_eco2.toml --only design,bench --out build/signoff/eco2-ci

# The same for the third ECO, whose layout edit is proved before routing
# (make eco3-proof, a step of make eco3)
eco3-equiv: eqcheck-eco3 eco3
	signoff run signoff/$(TOP)_eco3.toml --only equiv --out build/signoff/eco3-equiv

.PHONY: eco3-scan-enable

eco3-scan-enable: eco3
	$(MAKE) scan-enable LAYOUT_STAGE=final LAYOUT_RESULTS=build/eco3/flow/results/asap7/dibber_udc/base \
	    POWER_DIR=build/eco3/power SCAN_DIR=build/eco3/dft/scan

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

# Whole sign-off of the release 1.1 ECO layout: the release layout rebuilt
# and checked, the ECO on it, the sign-off command with the ECO's
# configuration, the project's own checks on the ECO layout and the patched
# sources, its records and the 1.1 hand-off views
ECO1_LAYOUT := build/eco1/flow/results/asap7/dibber_udc/base
ECO1_OWN    := LAYOUT_STAGE=final LAYOUT_RESULTS=$(ECO1_LAYOUT) POWER_DIR=build/eco1/power

.PHONY: signoff-eco1

signoff-eco1: eco1 eco1-image
	status=0; \
	signoff run signoff/$(TOP)_eco1.toml --out build/signoff/eco1 || status=1; \
	$(MAKE) power $(ECO1_OWN) POWER_SRC=build/eco1/src || status=1; \
	$(MAKE) scan-sim $(ECO1_OWN) SCAN_REPORT=build/eco1/flow/reports/asap7/dibber_udc/base/scan_chains.txt \
	    SCAN_DIR=build/eco1/dft/scan || status=1; \
	$(MAKE) metrics $(ECO1_OWN) METRICS_DIR=build/eco1/metrics || status=1; \
	$(MAKE) fourstate FOURSTATE_SRC=build/eco1/src FOURSTATE_DIR=build/eco1/fourstate || status=1; \
	$(MAKE) reset-fanout RESET_NETLISTS="$(ECO1_LAYOUT)/6_final.v build/eco1/synth/$(TOP).v" \
	    RESET_DESIGN=build/eco1/src/design.json RESET_DIR=build/eco1/dft/resets || status=1; \
	$(MAKE) eqcheck-eco1 || status=1; \
	$(MAKE) paths RECORDS_RESULTS=$(ECO1_LAYOUT) PATHS_OUT=runs/paths_eco1.rst PATHS_DESIGN=$(TOP)_eco1 || status=1; \
	$(MAKE) density-image RECORDS_RESULTS=$(ECO1_LAYOUT) DENSITY_OUT=runs/layout_density_eco1.png || status=1; \
	$(MAKE) handoff-1.1 || status=1; \
	exit $$status

# Whole sign-off of the release 1.2 layout: the 1.1 layout rebuilt on the
# way, the spares and the revision on it, the sign-off command with its own
# configuration, the project's own checks on the 1.2 layout and its patched
# sources, its records and the 1.2 hand-off views beside the kept manifests
ECO2_LAYOUT := build/eco2/flow/results/asap7/dibber_udc/base
ECO2_OWN    := LAYOUT_STAGE=final LAYOUT_RESULTS=$(ECO2_LAYOUT) POWER_DIR=build/eco2/power

.PHONY: signoff-eco2

signoff-eco2: eco2 eco2-image
	status=0; \
	signoff run signoff/$(TOP)_eco2.toml --out build/signoff/eco2 || status=1; \
	$(MAKE) power $(ECO2_OWN) POWER_SRC=build/eco2/src $(ECO2_POWER) || status=1; \
	$(MAKE) scan-sim scan-enable $(ECO2_OWN) SCAN_REPORT=build/eco2/flow/reports/asap7/dibber_udc/base/scan_chains.txt \
	    SCAN_DIR=build/eco2/dft/scan || status=1; \
	$(MAKE) metrics $(ECO2_OWN) METRICS_DIR=build/eco2/metrics || status=1; \
	$(MAKE) fourstate FOURSTATE_SRC=build/eco2/src FOURSTATE_DIR=build/eco2/fourstate || status=1; \
	$(MAKE) reset-fanout RESET_NETLISTS="$(ECO2_LAYOUT)/6_final.v build/eco2/synth/$(TOP).v" \
	    RESET_DESIGN=build/eco2/src/design.json RESET_DIR=build/eco2/dft/resets || status=1; \
	$(MAKE) eqcheck-eco2 || status=1; \
	$(MAKE) spare-distance spare-distance-bad || status=1; \
	$(MAKE) revision-trace revision-trace-bad || status=1; \
	$(MAKE) paths RECORDS_RESULTS=$(ECO2_LAYOUT) PATHS_OUT=runs/paths_eco2.rst PATHS_DESIGN=$(TOP)_eco2 || status=1; \
	$(MAKE) density-image RECORDS_RESULTS=$(ECO2_LAYOUT) DENSITY_OUT=runs/layout_density_eco2.png || status=1; \
	$(MAKE) handoff-1.2 || status=1; \
	exit $$status

# Whole sign-off of the release 1.3 layout: the 1.0, 1.1 and 1.2 layouts
# rebuilt on the way, the metal-only edit proved and routed, the sign-off
# command with its own configuration, the project's own checks on the 1.3
# layout with its used spares counted as functional cells, its records and
# the 1.3 hand-off views beside the kept manifests
ECO3_LAYOUT := build/eco3/flow/results/asap7/dibber_udc/base
ECO3_USED   := build/eco3/flow/reports/asap7/dibber_udc/base/eco3_spares_used.txt
ECO3_OWN    := LAYOUT_STAGE=final LAYOUT_RESULTS=$(ECO3_LAYOUT) POWER_DIR=build/eco3/power

.PHONY: signoff-eco3

signoff-eco3: eco3 eco3-image
	status=0; \
	signoff run signoff/$(TOP)_eco3.toml --out build/signoff/eco3 || status=1; \
	$(MAKE) power $(ECO3_OWN) POWER_SRC=build/eco3/src $(ECO3_POWER) || status=1; \
	$(MAKE) scan-sim scan-enable $(ECO3_OWN) SCAN_REPORT=build/eco3/flow/reports/asap7/dibber_udc/base/scan_chains.txt \
	    SCAN_DIR=build/eco3/dft/scan || status=1; \
	$(MAKE) metrics $(ECO3_OWN) METRICS_DIR=build/eco3/metrics METRICS_SPARES_USED=$(ECO3_USED) || status=1; \
	$(MAKE) metrics-spares-bad $(ECO3_OWN) METRICS_DIR=build/eco3/metrics || status=1; \
	$(MAKE) fourstate FOURSTATE_SRC=build/eco3/src FOURSTATE_DIR=build/eco3/fourstate || status=1; \
	$(MAKE) reset-fanout RESET_NETLISTS="$(ECO3_LAYOUT)/6_final.v build/eco3/synth/$(TOP).v" \
	    RESET_DESIGN=build/eco3/src/design.json RESET_DIR=build/eco3/dft/resets || status=1; \
	$(MAKE) eqcheck-eco3 eco3-proof-bad || status=1; \
	$(MAKE) eco3-bench-on-eco2 || status=1; \
	$(MAKE) spare-cover spare-cover-bad SPARE_DEF=$(ECO3_LAYOUT)/6_final.def SPARE_USED=$(ECO3_USED) \
	    SPARE_DIR=build/eco3/spares || status=1; \
	$(MAKE) revision-trace REVISION_NETLIST=$(ECO3_LAYOUT)/6_final.v REVISION_EXPECT=3 REVISION_DIR=build/eco3/revision \
	    || status=1; \
	$(MAKE) revision-trace-bad || status=1; \
	$(MAKE) eco3-new-paths || status=1; \
	$(MAKE) spare-room spare-room-bad || status=1; \
	$(MAKE) spare-room ROOM_LAYOUT=$(ECO3_LAYOUT)/6_final.def ROOM_OUT=build/eco3/spares/room \
	    ROOM_BEFORE=build/eco2/spares/room/room.txt || status=1; \
	$(MAKE) mask-diff mask-diff-base || status=1; \
	$(MAKE) paths RECORDS_RESULTS=$(ECO3_LAYOUT) PATHS_OUT=runs/paths_eco3.rst PATHS_DESIGN=$(TOP)_eco3 || status=1; \
	$(MAKE) density-image RECORDS_RESULTS=$(ECO3_LAYOUT) DENSITY_OUT=runs/layout_density_eco3.png || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Whole sign-off of release 2.0, the 1.5 GHz grade: the 1.x layouts rebuilt
# on the way and held to their released DEF digests, the grade's layout, the
# sign-off command with its configuration, the route and floorplan checks and
# the project's own checks on the grade's layout and patched sources, the
# bench cases on the 1.3 and grade copies with their mutants, its records and
# the grade's hand-off views
GRADE1500_OWN := LAYOUT_STAGE=final LAYOUT_RESULTS=$(GRADE1500_FINAL) POWER_DIR=build/grade1500/power
GRADE1500_RECORDS := RECORDS_RESULTS=$(GRADE1500_FINAL) RECORDS_DIR=build/grade1500/records

.PHONY: released-layouts signoff-1500 signoff-1500-ci

released-layouts: eco3
	printf '%s  %s\n' $(RELEASED_DEFS) | sha256sum --check

signoff-1500: released-layouts grade1500 grade1500-image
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
	$(MAKE) lanes2-bench lanes2-cases lanes2-cases-mutants || status=1; \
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

# Whole sign-off of a line's new base-layer release (1.4, 2.1): the released
# layouts held to their digests, the new layout, the sign-off command with
# its configuration, the route and floorplan checks, and the project's own
# checks, bench cases, records and hand-off views
# $(1) target, $(2) make prefix, $(3) REVISION, $(4) cases run on the present
# RTL as well as on the mended copy
define signoff_line
.PHONY: signoff-$(1)

signoff-$(1): released-layouts $(1) $(1)-image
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

$(eval $(call signoff_line,eco4,ECO4,4,eco4-cases-on-eco3))
$(eval $(call signoff_line,grade21,GRADE21,1,grade21-cases-on-grade1500))

# The bench and design checks alone of 1.4 and 2.1, for CI
.PHONY: signoff-eco4-ci signoff-grade21-ci

signoff-eco4-ci: eco4-copy
	signoff run signoff/$(TOP)_eco4.toml --only design,bench --out build/signoff/eco4-ci

signoff-grade21-ci: grade21-copy
	signoff run signoff/$(TOP)_grade21.toml --only design,bench --out build/signoff/grade21-ci
