# Releases 1.4 and 2.1: the new layouts of both lines with the port mends,
# their layout checks and whole sign-offs
#
# Releases 1.5 and 2.2 are new layouts of the same lines, so nothing in the
# build needs these scripts, and neither the Makefile nor CI includes this
# file or the make files that it names below. They run at commit ed046fe,
# where the Makefile holds them and CI rebuilds the 1.4 and 2.1 layouts byte
# for byte (make eco4, grade21, signoff-eco4, signoff-grade21, handoff-eco4,
# handoff-grade21). The patched sources and benches of 1.4 and 2.1
# (eco/eco4.mk, eco/grade21.mk) stay in the build, since 1.5 and 2.2 apply
# the same patches, and 1.5 keeps the settings of 1.4 (flow/eco4/config.mk).

include eco/eco4_layout.mk
include eco/grade21_layout.mk
include tools/released_lines.mk

$(eval $(call signoff_line,eco4,ECO4,4,eco4-cases-on-eco3))
$(eval $(call signoff_line,grade21,GRADE21,1,grade21-cases-on-grade1500))

# Layout checks, as tests/ci/ci.mk gives them for the layouts in the build
CHECKS_eco4 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/eco4/layout/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/eco4/flow/reports/$(LAYOUT_PATH)/,5_route_drc.rpt 5_4_eco_drc.rpt) \
	    $(addprefix $(LAYOUT_BUILD)/eco4/layout/reports/$(LAYOUT_PATH)/,eco4_drc.rpt 5_5_trim_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP)_eco4 \
	FLOORPLAN_PENDING_KEY=floorplan_eco4 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/eco4/flow/results/$(LAYOUT_PATH)/3_place.def \
	FLOORPLAN_CONFIG=flow/eco4/config.mk
CHECKS_grade21 = ROUTE_CHECK_REPORTS=$(LAYOUT_BUILD)/grade21/layout/reports/$(LAYOUT_PATH) \
	ROUTE_CHECK_DRC="$(addprefix $(LAYOUT_BUILD)/grade21/flow/reports/$(LAYOUT_PATH)/,5_route_drc.rpt 5_4_eco_drc.rpt) \
	    $(addprefix $(LAYOUT_BUILD)/grade21/layout/reports/$(LAYOUT_PATH)/,grade21_drc.rpt 5_5_trim_drc.rpt)" \
	ROUTE_CHECK_LEVEL=$(TOP)_grade21 \
	FLOORPLAN_PENDING_KEY=floorplan_grade21 \
	FLOORPLAN_DEF=$(LAYOUT_BUILD)/grade21/flow/results/$(LAYOUT_PATH)/3_place.def \
	FLOORPLAN_CONFIG=flow/grade1500/config.mk
$(foreach name,eco4 grade21,$(eval $(call layout_checks,$(name))))
