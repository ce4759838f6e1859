# Spare flop distance of a routed layout
#   make spare-distance            every register of SPARE_DEF near a spare flop of its own clock
#   make spare-distance-bad        that check on SPARE_DEF, and on two bad layouts made from it,
#                                  which it must fail for the registers they uncover
#   make spare-distance-synthetic  both on spare clusters added to a copy of the 1.1 layout,
#                                  which itself must fail for want of spares

SPARE_DEF ?= build/eco2/flow/results/asap7/dibber_udc/base/6_final.def
SPARE_DIR ?= build/eco2/spares
SPARE_LEFS = $(FLOW_HOME)/platforms/asap7/lef
SPARE_CHECK = python3 tests/spares/spare_distance.py --lef-dir $(SPARE_LEFS)
SPARE_BAD := missing_cluster other_clock

SPARE_SYNTHETIC_FROM ?= $(ECO1_RESULTS)/6_final.def
SPARE_SYNTHETIC_DIR  ?= $(SPARE_DIR)/synthetic

.PHONY: spare-distance spare-distance-bad spare-distance-synthetic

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
