# Mask layers that differ between two GDS files of the block
#   make mask-diff         MASK_OLD against MASK_NEW (release 1.2 against 1.3 by default),
#                          one line per GDS layer in MASK_OUT/mask_diff.txt; with MASK_ONLY=metal
#                          it fails where a layer other than metal and via changed
#   make mask-diff-base    release 1.1 against 1.2, which added cells: the metal-only rule
#                          must fail there, on the base layers
#   make mask-diff-agree   both comparison modes on 1.1 against 1.2, which must give the same
#                          layers, areas and texts
# MASK_MODE=instances compares the top cell's instances and own shapes and
# takes the XOR only around what differs; MASK_MODE=full takes the XOR of
# every flattened layer, which is about ten times slower.

MASK_OLD       ?= build/eco2/flow/results/asap7/dibber_udc/base/6_final.gds
MASK_NEW       ?= build/eco3/flow/results/asap7/dibber_udc/base/6_final.gds
MASK_OUT       ?= build/eco3/masks
MASK_ONLY      ?= metal
MASK_MODE      ?= instances
MASK_BASE_OUT  ?= build/eco2/masks
MASK_LAYER_MAP  = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/KLayout/asap7.lyp
MASK_PYTHON    ?= $(or $(PYTHON_EXE),python3)
MASK_DIFF       = $(MASK_PYTHON) tests/masks/mask_diff.py --layer-map $(MASK_LAYER_MAP) --threads 4

MASK_RELEASE_1_1 = build/eco1/flow/results/asap7/dibber_udc/base/6_final.gds
MASK_RELEASE_1_2 = build/eco2/flow/results/asap7/dibber_udc/base/6_final.gds

.PHONY: mask-diff mask-diff-base mask-diff-agree

mask-diff:
	test -s $(MASK_OLD) || { echo "No GDS at $(MASK_OLD)"; exit 1; }
	test -s $(MASK_NEW) || { echo "No GDS at $(MASK_NEW)"; exit 1; }
	mkdir -p $(MASK_OUT)
	$(MASK_DIFF) $(MASK_OLD) $(MASK_NEW) --report $(MASK_OUT)/mask_diff.txt --mode $(MASK_MODE) \
	    $(if $(MASK_ONLY),--only $(MASK_ONLY))

# Release 1.2 added spare cells, so the rule must name the base layers that
# every added cell draws (Active, Gate, the local interconnects and V0).
mask-diff-base:
	mkdir -p $(MASK_BASE_OUT)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mask-diff MASK_OLD=$(MASK_RELEASE_1_1) \
	    MASK_NEW=$(MASK_RELEASE_1_2) MASK_OUT=$(MASK_BASE_OUT) MASK_ONLY=metal > $(MASK_BASE_OUT)/mask_diff.log 2>&1; then \
	    echo "Release 1.1 against 1.2 passed the metal-only rule"; exit 1; \
	fi
	! grep '^ERROR' $(MASK_BASE_OUT)/mask_diff.log
	grep '^FAIL: layers other than metal and via changed:' $(MASK_BASE_OUT)/mask_diff.txt \
	    | grep 'Active drawing' | grep 'Gate drawing' | grep 'LIG drawing' | grep 'LISD drawing'
	grep '^changed layers:' $(MASK_BASE_OUT)/mask_diff.txt | grep 'V0 drawing' | grep 'M1 drawing' | grep 'M7 drawing'

mask-diff-agree:
	mkdir -p $(MASK_BASE_OUT)/instances $(MASK_BASE_OUT)/full
	for mode in instances full; do \
	    $(MASK_DIFF) $(MASK_RELEASE_1_1) $(MASK_RELEASE_1_2) --mode $$mode \
	        --report $(MASK_BASE_OUT)/$$mode/mask_diff.txt > $(MASK_BASE_OUT)/$$mode/mask_diff.log 2>&1 || exit 1; \
	    awk '/^ *[0-9]+\// { print $$1, $$(NF-6), $$(NF-5), $$(NF-4), $$(NF-3) }' $(MASK_BASE_OUT)/$$mode/mask_diff.txt \
	        > $(MASK_BASE_OUT)/$$mode/figures.txt; \
	done
	test -s $(MASK_BASE_OUT)/full/figures.txt
	diff $(MASK_BASE_OUT)/instances/figures.txt $(MASK_BASE_OUT)/full/figures.txt
	echo "Both modes agree on $$(wc -l < $(MASK_BASE_OUT)/full/figures.txt) layers"
