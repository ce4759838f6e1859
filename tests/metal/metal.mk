# Checks of the metal-only edit on bad maps
#   make eco3-proof-bad   each bad copy of the 1.3 map must stop the edit or
#                         fail the proof, for its own reason: a cell that the
#                         clusters lack, a spare used twice, the rebuild
#                         toggle on another clock gate than the RTL's, the
#                         interrupt's update without the clear of bit 3, and
#                         the two registers of read data bit 3 swapped
# The edits are made on the 1.2 routed netlist in the proof itself, so that
# no layout run is needed.

METAL_BAD_DIR ?= build/eco3/metal_bad
METAL_START   ?= build/eco2/flow/results/asap7/dibber_udc/base/6_final.v

.PHONY: eco3-proof-bad

eco3-proof-bad: $(ECO3_SYNTH_NETLIST) eco/eco3/mapping.txt tests/metal/bad_maps.py flow/eco/metal_edits.py flow/eco/metal_proof.py
	test -s $(METAL_START) || { echo "No 1.2 routed netlist at $(METAL_START)"; exit 1; }
	rm -rf $(METAL_BAD_DIR) && mkdir -p $(METAL_BAD_DIR)
	status=0; \
	for case in $$(python3 tests/metal/bad_maps.py eco/eco3/mapping.txt $(METAL_BAD_DIR)); do \
	    read -r stage expect < $(METAL_BAD_DIR)/$$case.expect; \
	    log=$(METAL_BAD_DIR)/$$case.log; \
	    if python3 flow/eco/metal_edits.py $(METAL_BAD_DIR)/$$case.txt $(METAL_START) $(METAL_BAD_DIR)/$$case.edits \
	            $(METAL_BAD_DIR)/$$case.used $(METAL_BAD_DIR)/$$case.report > $$log 2>&1 \
	        && python3 flow/eco/metal_proof.py $(ECO3_SYNTH_NETLIST) $(METAL_START) $(METAL_BAD_DIR)/$$case.txt \
	            $(ECO3_LIBERTY) $(METAL_BAD_DIR)/$$case.proof --edits $(METAL_BAD_DIR)/$$case.edits >> $$log 2>&1; then \
	        echo "$$case: the bad map passed"; status=1; \
	    elif grep -Eq "$$expect" $$log; then \
	        echo "$$case: failed at the $$stage as it must ($$(grep -Em1 "$$expect" $$log | sed 's/^ *//'))"; \
	    else \
	        echo "$$case: failed, but not for its reason; see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# Setup at SS and hold at FF of every path that the change builds: into the
# map's spare flops and into the start flops whose data pin it moves, on
# sign-off's own extraction of the 1.3 layout
#   make eco3-new-paths   build/eco3/newpaths/SS.tsv and FF.tsv
NEW_PATHS_DIR    ?= build/eco3/newpaths
NEW_PATHS_LAYOUT ?= build/eco3/flow/results/asap7/dibber_udc/base
NEW_PATHS_MAP    ?= eco/eco3/mapping.txt
NEW_PATHS_ENDPOINTS = $$(awk '$$1 == "register" {print $$3 "/D"} $$1 == "rewire" && / D=/ {print $$2 "/D"}' $(NEW_PATHS_MAP))
NEW_PATHS_GATES     = $$(awk '$$1 == "gate" && $$3 == "ENA=@high" {print $$2}' $(NEW_PATHS_MAP))

.PHONY: eco3-new-paths

$(NEW_PATHS_DIR)/signoff.spef: $(NEW_PATHS_LAYOUT)/6_final.def tests/clocktree/signoff_parasitics.tcl tests/power/layout.tcl
	mkdir -p $(@D)
	cp $< $(@D)/6_final.def
	LAYOUT_DEF=$(@D)/6_final.def LAYOUT_SPEF=$@.part LAYOUT_MACROS='$(RECORDS_MACROS)' ASAP7_PLATFORM=$(RECORDS_PLATFORM) \
	    $(RECORDS_OPENROAD) -exit tests/clocktree/signoff_parasitics.tcl > $(@D)/signoff_spef.log 2>&1 \
	    || { tail -n 20 $(@D)/signoff_spef.log; rm -f $@.part; exit 1; }
	mv $@.part $@

eco3-new-paths: $(NEW_PATHS_DIR)/signoff.spef tests/paths/new_paths.tcl tests/paths/layout.tcl $(NEW_PATHS_MAP)
	for corner in SS FF; do \
	    PATHS_CORNER=$$corner PATHS_DEF=$(NEW_PATHS_DIR)/6_final.def PATHS_SPEF=$< PATHS_SDC=flow/constraints/func.sdc \
	    PATHS_MACROS='$(RECORDS_MACROS)' ASAP7_PLATFORM=$(RECORDS_PLATFORM) \
	    PATHS_TIED_GATES="$(NEW_PATHS_GATES)" PATHS_ENDPOINTS="$(NEW_PATHS_ENDPOINTS)" \
	    PATHS_REPORT=$(NEW_PATHS_DIR)/$$corner.tsv.part \
	        $(RECORDS_OPENROAD) -exit tests/paths/new_paths.tcl > $(NEW_PATHS_DIR)/$$corner.log 2>&1 \
	        || { tail -n 20 $(NEW_PATHS_DIR)/$$corner.log; exit 1; }; \
	    [ "$$(tail -n 1 $(NEW_PATHS_DIR)/$$corner.tsv.part)" = end ] || { echo "$$corner: report cut short"; exit 1; }; \
	    ! grep -P '\tuntimed\t' $(NEW_PATHS_DIR)/$$corner.tsv.part || { echo "$$corner: untimed endpoints"; exit 1; }; \
	    mv $(NEW_PATHS_DIR)/$$corner.tsv.part $(NEW_PATHS_DIR)/$$corner.tsv; \
	    awk -F'\t' -v corner=$$corner '$$1 == "max" || $$1 == "min" { \
	        if ($$3 < 0) { bad = 1 } printf "%s %-4s %-32s %9.1f ps from %s\n", corner, $$1, $$2, $$3, $$6 } \
	        END { exit bad }' $(NEW_PATHS_DIR)/$$corner.tsv || exit 1; \
	done
