# Releases 1.1 to 1.3: the ECO layouts built on the released 1.0 layout, the
# metal-only edit of 1.3, their layout checks, released DEF digests and whole
# sign-offs
#
# Release 1.4 is a new layout of the 1.x line from its own synthesis, so
# nothing in the build needs these scripts, and neither the Makefile nor CI
# includes this file or the make files that it names below. They run at
# commit 3c6d6ca, where the Makefile holds them and CI rebuilds the 1.1 to 1.3
# layouts byte for byte (make eco1, eco2, eco3, signoff-eco1 to
# signoff-eco3). The patched sources and benches of 1.1 to 1.3
# (eco/eco1.mk to eco/eco3.mk) stay in the build, since 1.4, 2.0, 2.1 and
# the derivative apply the same patches. Of flow/eco, only these make files
# use eco_edits.py, cells.py, smt.py, metal_edits.py, metal_proof.py,
# eco_metal.tcl, route_held.py, route_held.tcl, route_held_load.tcl and
# frozen_except.py; the spare, trim and latency scripts serve every new
# layout's last stages.

include tools/eco.mk
include eco/eco2_plan.mk
include tools/eqcheck_eco2.mk
include tools/eqcheck_eco3.mk
include tests/masks/masks.mk
include tests/metal/metal.mk
include tests/spares/room.mk

.PHONY: eco1-equiv eco2-equiv eco3-equiv

# The ECO layout's netlist against the patched RTL: the synthesis by the
# equivalence checker, then the layout against the synthesis by the sign-off
# command
eco1-equiv: eqcheck-eco1 eco1
	signoff run signoff/$(TOP)_eco1.toml --only equiv --out build/signoff/eco1-equiv

# The same for the second ECO
eco2-equiv: eqcheck-eco2 eco2
	signoff run signoff/$(TOP)_eco2.toml --only equiv --out build/signoff/eco2-equiv

# The scan enables of the 1.2 layout, on which its equivalence's hold of
# the scan inputs rests
.PHONY: eco2-scan-enable

eco2-scan-enable: eco2
	$(MAKE) scan-enable LAYOUT_STAGE=final LAYOUT_RESULTS=build/eco2/flow/results/asap7/dibber_udc/base \
	    POWER_DIR=build/eco2/power SCAN_DIR=build/eco2/dft/scan

# The same for the third ECO, whose layout edit is proved before routing
# (make eco3-proof, a step of make eco3)
eco3-equiv: eqcheck-eco3 eco3
	signoff run signoff/$(TOP)_eco3.toml --only equiv --out build/signoff/eco3-equiv

.PHONY: eco3-scan-enable

eco3-scan-enable: eco3
	$(MAKE) scan-enable LAYOUT_STAGE=final LAYOUT_RESULTS=build/eco3/flow/results/asap7/dibber_udc/base \
	    POWER_DIR=build/eco3/power SCAN_DIR=build/eco3/dft/scan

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

.PHONY: released-layouts

released-layouts: eco3
	printf '%s  %s\n' $(RELEASED_ECO_DEFS) | sha256sum --check

# Released DEFs of 1.1 to 1.3, which each next ECO also checks before it
# builds on one
RELEASED_ECO_DEFS = \
	2272f7410f7a89a437bbd1bc5112c8355fc6edfcbf5d53cec1a3c2e52435b6ce $(LAYOUT_BUILD)/eco1/flow/results/$(LAYOUT_PATH)/6_final.def \
	4708a5b457b5a1aea2e7646e97b0699542bfc6528b77827507c8240254acb00c $(LAYOUT_BUILD)/eco2/flow/results/$(LAYOUT_PATH)/6_final.def \
	d2490d6167a40cc99c722720982f7d6bfad35c9caa33ba402bd5215fe7af7a04 $(LAYOUT_BUILD)/eco3/flow/results/$(LAYOUT_PATH)/6_final.def

# Route and floorplan checks of the ECO layouts (tests/ci/ci.mk). They have
# no placement of their own, so their routed DEF is checked.
CHECKS_eco1 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/eco1/flow/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC=$(LAYOUT_BUILD)/eco1/flow/reports/$(LAYOUT_PATH)/eco1_drc.rpt \
	ROUTE_CHECK_LEVEL=$(TOP)_eco1 \
	FLOORPLAN_PENDING_KEY=floorplan_eco1 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/eco1/flow/results/$(LAYOUT_PATH)/6_final.def FLOORPLAN_CONFIG=flow/config.mk \
	FLOORPLAN_STAGE=final
CHECKS_eco2 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/eco2/flow/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC=$(LAYOUT_BUILD)/eco2/flow/reports/$(LAYOUT_PATH)/eco2_drc.rpt \
	ROUTE_CHECK_LEVEL=$(TOP)_eco2 \
	FLOORPLAN_PENDING_KEY=floorplan_eco2 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/eco2/flow/results/$(LAYOUT_PATH)/6_final.def FLOORPLAN_CONFIG=flow/config.mk \
	FLOORPLAN_STAGE=final
CHECKS_eco3 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/eco3/flow/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/eco3/flow/reports/$(LAYOUT_PATH)/,eco3_held_drc.rpt eco3_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP)_eco3 \
	FLOORPLAN_PENDING_KEY=floorplan_eco3 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/eco3/flow/results/$(LAYOUT_PATH)/6_final.def FLOORPLAN_CONFIG=flow/config.mk \
	FLOORPLAN_STAGE=final
$(foreach name,eco1 eco2 eco3,$(eval $(call layout_checks,$(name))))
