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
