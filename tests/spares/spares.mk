# Spare flop distance of a routed layout
#   make spare-distance            every register of SPARE_DEF near a spare flop of its own clock
#   make spare-distance-bad        that check on SPARE_DEF, and on two bad layouts made from it,
#                                  which it must fail for the registers they uncover
#   make spare-distance-synthetic  both on spare clusters added to a copy of the 1.1 layout,
#                                  which itself must fail for want of spares
#   make spare-cover               the check on SPARE_DEF with the used spares list SPARE_USED,
#                                  listing the registers that lost their cover as a result
#   make spare-cover-bad           lists made from SPARE_DEF that the check must fail or report
#
# The defaults name the 1.1 to 1.3 ECO layouts, which are outside the build
# since release 1.4 and are built at commit 3c6d6ca; CI gives each current
# layout's SPARE_DEF and SPARE_DIR.

SPARE_DEF ?= build/eco2/flow/results/asap7/dibber_udc/base/6_final.def
SPARE_DIR ?= build/eco2/spares
SPARE_LEFS = $(FLOW_HOME)/platforms/asap7/lef
SPARE_CHECK = python3 tests/spares/spare_distance.py --lef-dir $(SPARE_LEFS)
SPARE_BAD := missing_cluster other_clock

SPARE_SYNTHETIC_FROM ?= $(ECO1_RESULTS)/6_final.def
SPARE_SYNTHETIC_DIR  ?= $(SPARE_DIR)/synthetic

SPARE_USED ?= build/eco3/flow/reports/asap7/dibber_udc/base/eco3_spares_used.txt
SPARE_COVER_BAD = $(SPARE_DIR)/cover_bad

.PHONY: spare-distance spare-distance-bad spare-distance-synthetic spare-cover spare-cover-bad

spare-distance:
	test -s $(SPARE_DEF) || { echo "No layout at $(SPARE_DEF)"; exit 1; }
	mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) $(SPARE_DEF) --report $(SPARE_DIR)/spare_distance.txt

# Each bad layout must fail on the distance rule for the registers that its
# maker lists, not on an unread line or an untraced clock. The bad layouts are
# checked even where the good one fails, so that one run shows both.
spare-distance-bad:
	test -s $(SPARE_DEF) || { echo "No layout at $(SPARE_DEF)"; exit 1; }
	mkdir -p $(SPARE_DIR)/bad
	python3 tests/spares/bad_layouts.py make $(SPARE_DEF) $(SPARE_DIR)/bad --lef-dir $(SPARE_LEFS)
	status=0; \
	if $(SPARE_CHECK) $(SPARE_DEF) --report $(SPARE_DIR)/spare_distance.txt > $(SPARE_DIR)/spare_distance.log; then \
	    echo "$(SPARE_DEF) passes the spare distance check"; \
	else \
	    echo "$(SPARE_DEF) fails the spare distance check:"; grep -E '^(ERROR|FAIL)' $(SPARE_DIR)/spare_distance.log; status=1; \
	fi; \
	for bad in $(SPARE_BAD); do \
	    if $(SPARE_CHECK) $(SPARE_DIR)/bad/$$bad.def --report $(SPARE_DIR)/bad/$$bad.txt > $(SPARE_DIR)/bad/$$bad.log; then \
	        echo "$$bad.def passed the spare distance check"; status=1; \
	    else \
	        python3 tests/spares/bad_layouts.py expect $(SPARE_DIR)/bad/$$bad.txt $(SPARE_DIR)/bad/$$bad.expect || status=1; \
	    fi; \
	done; \
	exit $$status

spare-distance-synthetic:
	mkdir -p $(SPARE_SYNTHETIC_DIR)
	if $(SPARE_CHECK) $(SPARE_SYNTHETIC_FROM) --report $(SPARE_SYNTHETIC_DIR)/release_1.1.txt \
	    > $(SPARE_SYNTHETIC_DIR)/release_1.1.log; then echo "The 1.1 layout passed without spares"; exit 1; fi
	! grep '^ERROR' $(SPARE_SYNTHETIC_DIR)/release_1.1.txt
	grep '^FAIL: clk_core has .* and no spare flop' $(SPARE_SYNTHETIC_DIR)/release_1.1.txt
	grep '^FAIL: clk_reg has .* and no spare flop' $(SPARE_SYNTHETIC_DIR)/release_1.1.txt
	python3 tests/spares/synthetic_spares.py $(SPARE_SYNTHETIC_FROM) $(SPARE_SYNTHETIC_DIR)/spares.def \
	    --lef-dir $(SPARE_LEFS) > $(SPARE_SYNTHETIC_DIR)/spares.log
	tail -n 1 $(SPARE_SYNTHETIC_DIR)/spares.log
	$(MAKE) --no-print-directory spare-distance-bad SPARE_DEF=$(SPARE_SYNTHETIC_DIR)/spares.def SPARE_DIR=$(SPARE_SYNTHETIC_DIR)

# Used spare flops are registers and give no cover, freed hold flops give
# cover. A register that lost its cover to them is a result, one that had
# none without them still fails.
spare-cover:
	test -s $(SPARE_DEF) || { echo "No layout at $(SPARE_DEF)"; exit 1; }
	test -s $(SPARE_USED) || { echo "No used spares list at $(SPARE_USED)"; exit 1; }
	mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) $(SPARE_DEF) --used $(SPARE_USED) --lost-cover-is-result --report $(SPARE_DIR)/spare_cover.txt

# A list with an instance that the layout lacks and one with a short line
# must fail. Using every flop of a cluster must fail for the registers it
# uncovers, and list exactly those as a result under --lost-cover-is-result,
# or none where the cluster's hold flop is freed. The missing cluster layout
# of spare-distance-bad must still fail for the registers it uncovers, with
# the list and under that option.
spare-cover-bad:
	test -s $(SPARE_DEF) || { echo "No layout at $(SPARE_DEF)"; exit 1; }
	mkdir -p $(SPARE_DIR)/bad $(SPARE_COVER_BAD)
	python3 tests/spares/bad_layouts.py make $(SPARE_DEF) $(SPARE_DIR)/bad --lef-dir $(SPARE_LEFS) > $(SPARE_DIR)/bad/make.log
	python3 tests/spares/bad_used_lists.py make $(SPARE_DEF) $(SPARE_COVER_BAD) --lef-dir $(SPARE_LEFS) \
	    --keep-in $(SPARE_DIR)/bad/missing_cluster.def
	status=0; \
	for list in missing_instance:'is not in the layout' malformed:'4 fields where' ; do \
	    name=$${list%%:*}; \
	    if $(SPARE_CHECK) $(SPARE_DEF) --used $(SPARE_COVER_BAD)/$$name.used --lost-cover-is-result \
	        --report $(SPARE_COVER_BAD)/$$name.txt > $(SPARE_COVER_BAD)/$$name.log; then \
	        echo "$$name.used passed the spare cover check"; status=1; \
	    else \
	        python3 tests/spares/bad_used_lists.py expect-error $(SPARE_COVER_BAD)/$$name.txt "$${list#*:}" || status=1; \
	    fi; \
	done; \
	if $(SPARE_CHECK) $(SPARE_DEF) --used $(SPARE_COVER_BAD)/lost_cover.used \
	    --report $(SPARE_COVER_BAD)/lost_cover_failure.txt > $(SPARE_COVER_BAD)/lost_cover_failure.log; then \
	    echo "lost_cover.used passed the spare cover check without --lost-cover-is-result"; status=1; \
	else \
	    python3 tests/spares/bad_used_lists.py expect-lost $(SPARE_COVER_BAD)/lost_cover_failure.txt \
	        $(SPARE_COVER_BAD)/lost_cover.expect --verdict FAIL || status=1; \
	fi; \
	for name in lost_cover freed_hold; do \
	    $(SPARE_CHECK) $(SPARE_DEF) --used $(SPARE_COVER_BAD)/$$name.used --lost-cover-is-result \
	        --report $(SPARE_COVER_BAD)/$$name.txt > $(SPARE_COVER_BAD)/$$name.log; \
	    python3 tests/spares/bad_used_lists.py expect-lost $(SPARE_COVER_BAD)/$$name.txt $(SPARE_COVER_BAD)/$$name.expect \
	        || status=1; \
	done; \
	if $(SPARE_CHECK) $(SPARE_DIR)/bad/missing_cluster.def --used $(SPARE_COVER_BAD)/lost_cover.used --lost-cover-is-result \
	    --report $(SPARE_COVER_BAD)/missing_cluster.txt > $(SPARE_COVER_BAD)/missing_cluster.log; then \
	    echo "missing_cluster.def passed the spare cover check"; status=1; \
	else \
	    python3 tests/spares/bad_layouts.py expect $(SPARE_COVER_BAD)/missing_cluster.txt \
	        $(SPARE_DIR)/bad/missing_cluster.expect || status=1; \
	fi; \
	exit $$status
