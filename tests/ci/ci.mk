# Checks of the routed layouts that CI builds
#   make route-check           router DRC markers of each routing stage and slack at
#                              both corners, against the level's rows of signoff/pending
#   make route-check-bad       report sets with planted faults, which it must fail
#   make floorplan-check-bad   a DEF with planted floorplan and scan faults, which the
#                              floorplan check must fail on each item it plants
#   make layout-digests        the released layouts' DEFs against their digests
#   make layout-digests-bad    each digest against another release's DEF, which must fail
#   make route-check-NAME, floorplan-check-NAME
#                              both checks with their bad inputs on one layout, NAME
#                              one of 1.0 1500 2lane eco5 grade22
#
# Another layout: make route-check route-check-bad ROUTE_CHECK_AFTER= with
# ROUTE_CHECK_REPORTS its final reports' folder, ROUTE_CHECK_DRC the router DRC
# report of each of its routing stages and ROUTE_CHECK_LEVEL its name in
# signoff/pending; make floorplan-check floorplan-check-bad with FLOORPLAN_DEF its
# placed DEF (FLOORPLAN_STAGE=final for a routed one), FLOORPLAN_CONFIG its
# settings and FLOORPLAN_WORK a folder for the logs. LAYOUT_BUILD points the
# layouts below at another build folder.

LAYOUT_BUILD ?= build
LAYOUT_PATH   = asap7/$(TOP)/base

# Route check
# ROUTE_CHECK_AFTER builds the layout first; it is left empty where the
# layout is built already.
ROUTE_CHECK_AFTER   ?= final
ROUTE_CHECK_REPORTS ?= $(LAYOUT_BUILD)/flow/reports/$(LAYOUT_PATH)
ROUTE_CHECK_DRC     ?= $(ROUTE_CHECK_REPORTS)/5_route_drc.rpt $(ROUTE_CHECK_REPORTS)/5_4_eco_drc.rpt
ROUTE_CHECK_LEVEL   ?= $(TOP)
ROUTE_CHECK_PENDING ?= signoff/pending
ROUTE_CHECK_DIR     ?= build/ci/route/$(ROUTE_CHECK_LEVEL)

.PHONY: route-check route-check-bad floorplan-check-bad layout-digests layout-digests-bad

route-check: $(ROUTE_CHECK_AFTER)
	python3 tests/ci/route_check.py $(ROUTE_CHECK_REPORTS) $(ROUTE_CHECK_PENDING) --drc $(ROUTE_CHECK_DRC) \
	    --level $(ROUTE_CHECK_LEVEL)

route-check-bad:
	python3 tests/ci/route_check_bad.py $(ROUTE_CHECK_DIR) $(ROUTE_CHECK_REPORTS) $(ROUTE_CHECK_PENDING) \
	    --drc $(ROUTE_CHECK_DRC) --level $(ROUTE_CHECK_LEVEL)

# Floorplan check with planted faults; the planted DEF, as large as the
# layout's, is kept only where the check misjudges it
FLOORPLAN_BAD_DIR ?= build/ci/floorplan_bad

floorplan-check-bad:
	test -s $(FLOORPLAN_DEF) || { echo "No layout at $(FLOORPLAN_DEF)"; exit 1; }
	mkdir -p $(FLOORPLAN_BAD_DIR)
	python3 tests/ci/bad_floorplan.py make $(FLOORPLAN_DEF) $(FLOORPLAN_BAD_DIR)/planted.def \
	    $(FLOORPLAN_BAD_DIR)/planted.expect
	if $(MAKE) --no-print-directory floorplan-check FLOORPLAN_DEF=$(FLOORPLAN_BAD_DIR)/planted.def \
	    FLOORPLAN_WORK=$(FLOORPLAN_BAD_DIR) FLOORPLAN_PENDING_KEY= > $(FLOORPLAN_BAD_DIR)/check.log 2>&1; then \
	    echo "The floorplan check passed $(FLOORPLAN_BAD_DIR)/planted.def"; exit 1; \
	fi
	python3 tests/ci/bad_floorplan.py expect $(FLOORPLAN_BAD_DIR)/check.log $(FLOORPLAN_BAD_DIR)/planted.expect
	rm $(FLOORPLAN_BAD_DIR)/planted.def

# Released layouts that CI builds: 1.0, 2.0, 1.5 and 2.2
RELEASED_DEFS = \
	7f0a4c72236decb96d1285d5e6ad17c0dcd199180b2023e9c2450c67a0d1f257 $(LAYOUT_BUILD)/flow/results/$(LAYOUT_PATH)/6_final.def \
	e399575d5490050bfe0a1ca89d42690440d6d02990feb2c362f253a05e45db30 $(LAYOUT_BUILD)/grade1500/layout/results/$(LAYOUT_PATH)/6_final.def \
	b2d6b6afcc11b4b2046e2ab89d62e089846cca79cef342c7755014d57440e91b $(LAYOUT_BUILD)/eco5/layout/results/$(LAYOUT_PATH)/6_final.def \
	0019ab6d58642a4df25bd3c82888d7e4f5a877d86d809709621bddadf2eeba2a $(LAYOUT_BUILD)/grade22/layout/results/$(LAYOUT_PATH)/6_final.def
LAYOUT_DIGESTS_DIR ?= build/ci/digests

layout-digests:
	printf '%s  %s\n' $(RELEASED_DEFS) | sha256sum --check

# Each digest is held against the DEF of the next release, the last against
# the first release's
layout-digests-bad:
	mkdir -p $(LAYOUT_DIGESTS_DIR)
	pairs=($(RELEASED_DEFS)); count=$$(( $${#pairs[@]} / 2 )); \
	for ((index = 0; index < count; index++)); do \
	    printf '%s  %s\n' $${pairs[2 * index]} $${pairs[2 * ((index + 1) % count) + 1]}; \
	done > $(LAYOUT_DIGESTS_DIR)/swapped.sha256; \
	sha256sum --check $(LAYOUT_DIGESTS_DIR)/swapped.sha256 > $(LAYOUT_DIGESTS_DIR)/swapped.log 2>&1; \
	cat $(LAYOUT_DIGESTS_DIR)/swapped.log; \
	failed=$$(grep -c ': FAILED$$' $(LAYOUT_DIGESTS_DIR)/swapped.log); \
	echo "$$failed of $$count swapped digests fail"; \
	[ "$$failed" -eq "$$count" ]

# Layouts
# Each layout's reports, DRC reports of its routing stages, level, placed DEF
# and settings
LAYOUT_CHECK_NAMES := 1.0 1500 2lane eco5 grade22

CHECKS_1.0 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/flow/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/flow/reports/$(LAYOUT_PATH)/,5_route_drc.rpt 5_4_eco_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP) \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/flow/results/$(LAYOUT_PATH)/3_place.def FLOORPLAN_CONFIG=flow/config.mk
CHECKS_1500 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/grade1500/layout/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/grade1500/flow/reports/$(LAYOUT_PATH)/,5_route_drc.rpt 5_4_eco_drc.rpt) \
	    $(addprefix $(LAYOUT_BUILD)/grade1500/layout/reports/$(LAYOUT_PATH)/,grade_drc.rpt 5_5_trim_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP)_1500 \
	FLOORPLAN_PENDING_KEY=floorplan_1500 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/grade1500/flow/results/$(LAYOUT_PATH)/3_place.def \
	FLOORPLAN_CONFIG=flow/grade1500/config.mk
CHECKS_2lane = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/lanes2/layout/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/lanes2/flow/reports/$(LAYOUT_PATH)/,5_route_drc.rpt 5_4_eco_drc.rpt) \
	    $(addprefix $(LAYOUT_BUILD)/lanes2/layout/reports/$(LAYOUT_PATH)/,lanes2_drc.rpt 5_5_trim_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP)_2lane \
	FLOORPLAN_PENDING_KEY=floorplan_2lane \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/lanes2/flow/results/$(LAYOUT_PATH)/3_place.def \
	FLOORPLAN_CONFIG=flow/lanes2/config.mk

CHECKS_eco5 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/eco5/layout/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/eco5/flow/reports/$(LAYOUT_PATH)/,5_route_drc.rpt 5_4_eco_drc.rpt) \
	    $(addprefix $(LAYOUT_BUILD)/eco5/layout/reports/$(LAYOUT_PATH)/,eco5_drc.rpt 5_5_trim_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP)_eco5 \
	FLOORPLAN_PENDING_KEY=floorplan_eco5 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/eco5/flow/results/$(LAYOUT_PATH)/3_place.def \
	FLOORPLAN_CONFIG=flow/eco4/config.mk
CHECKS_grade22 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/grade22/layout/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/grade22/flow/reports/$(LAYOUT_PATH)/,5_route_drc.rpt 5_4_eco_drc.rpt) \
	    $(addprefix $(LAYOUT_BUILD)/grade22/layout/reports/$(LAYOUT_PATH)/,grade22_drc.rpt 5_5_trim_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP)_grade22 \
	FLOORPLAN_PENDING_KEY=floorplan_grade22 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/grade22/flow/results/$(LAYOUT_PATH)/3_place.def \
	FLOORPLAN_CONFIG=flow/grade1500/config.mk

# Both runs of a check go ahead when one fails, and either failing fails
# the target. The floorplan check's two runs go side by side.
define layout_checks
.PHONY: route-check-$(1) floorplan-check-$(1)

route-check-$(1):
	$$(MAKE) --no-print-directory -k route-check route-check-bad ROUTE_CHECK_AFTER= $$(CHECKS_$(1)) \
	    ROUTE_CHECK_DIR=build/ci/route/$(1)

floorplan-check-$(1):
	$$(MAKE) --no-print-directory -k -j 2 --output-sync=target floorplan-check floorplan-check-bad $$(CHECKS_$(1)) \
	    FLOORPLAN_WORK=build/ci/floorplan/$(1) FLOORPLAN_BAD_DIR=build/ci/floorplan/$(1)/planted
endef
$(foreach name,$(LAYOUT_CHECK_NAMES),$(eval $(call layout_checks,$(name))))
