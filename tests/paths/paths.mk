# Records of the routed layout
#   make density-image   runs/layout_density.png: macros, cell density and clock gates
# RECORDS_RESULTS points at another layout's results.

RECORDS_DIR      := build/records
RECORDS_RESULTS  ?= build/flow/results/asap7/dibber_udc/base
RECORDS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
RECORDS_MACROS   := $(shell sed -n 's/^FLOW_MACROS *= *//p' flow/config.mk)
RECORDS_LAYOUT    = $(RECORDS_DIR)/layout
OPENROAD_RUN     := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -threads 2

.PHONY: density-image records-force

# Copy of the layout, so that every record reads one layout while the flow
# goes on writing its own. A change of RECORDS_RESULTS copies anew, even
# from an older layout.
$(RECORDS_LAYOUT)/results: records-force
	mkdir -p $(@D)
	echo '$(RECORDS_RESULTS)' | cmp -s - $@ || echo '$(RECORDS_RESULTS)' > $@

$(RECORDS_LAYOUT)/6_final.def: $(RECORDS_RESULTS)/6_final.def $(RECORDS_LAYOUT)/results
	mkdir -p $(@D)
	cp $(RECORDS_RESULTS)/6_final.def $(RECORDS_RESULTS)/6_final_slow.spef $(RECORDS_RESULTS)/6_final_fast.spef $(@D)/
	echo "$(RECORDS_RESULTS), copied $$(date -u '+%F %H:%M') UTC" > $(@D)/source

# Picture
# The GUI's exit code is always 0, so the script's closing line decides, and
# the picture goes to runs/ only after it.
density-image: $(RECORDS_LAYOUT)/6_final.def flow/layout_density.tcl
	rm -f $(RECORDS_DIR)/layout_density.png
	FLOW_DEF=$< FLOW_IMAGE=$(abspath $(RECORDS_DIR)/layout_density.png) FLOW_IMAGE_WIDTH=1600 \
	FLOW_LEFS='$(RECORDS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(RECORDS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(RECORDS_MACROS),$(RECORDS_PLATFORM)/lef/$(macro).lef)' \
	FLOW_TARGET='make density-image' \
	    $(OPENROAD_RUN) -gui flow/layout_density.tcl > $(RECORDS_DIR)/density_image.log 2>&1
	grep -q '^Picture written' $(RECORDS_DIR)/density_image.log && test -s $(RECORDS_DIR)/layout_density.png \
	    || { tail -n 20 $(RECORDS_DIR)/density_image.log; exit 1; }
	cp $(RECORDS_DIR)/layout_density.png runs/layout_density.png
	@echo "runs/layout_density.png from $$(cat $(RECORDS_LAYOUT)/source)"
