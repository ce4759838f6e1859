# Dibber-UDC build: make all rebuilds every result from the committed files

SHELL := /bin/bash
export TMPDIR := /tmp

TOP := dibber_udc
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all ci early signoff signoff-ci signoff-mutants check-floorplan route-check

all: bench synth place place-report place-image check-floorplan early final final-image eqcheck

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
include tools/route.mk
include eco/eco1.mk
include tools/eco.mk

# Placed layout checks, on the DEF that the placement report writes
PLACED_DEF ?= build/flow/results/asap7/$(TOP)/base/3_place.def

check-floorplan: place-report floorplan-check

early: place-report
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

ci:
	bash .ci/run

# Routed layout: no router DRC marker and no negative slack unless listed
route-check: final
	python3 tests/ci/route_check.py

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
	$(MAKE) handoff || status=1; \
	exit $$status
