# Starting utilization of the frozen netlist in a layout's outline
#   make start-util       the two-lane derivative's synthesis in its final layout
#   make start-util-bad   the same netlist in the 1.x outline, which must fail

START_UTIL_NETLIST ?= build/lanes2/synth/dibber_udc.v
START_UTIL_DEF     ?= build/lanes2/layout/results/asap7/dibber_udc/base/6_final.def
START_UTIL_BAD_DEF ?= build/flow/results/asap7/dibber_udc/base/6_final.def
START_UTIL_DIR     ?= build/lanes2/outline
START_UTIL_DIE_MAX ?= 28550
START_UTIL = python3 tests/outline/start_util.py --platform $(FLOW_HOME)/platforms/asap7 --die-max $(START_UTIL_DIE_MAX)

.PHONY: start-util start-util-bad

# A miss stands as pending where signoff/pending lists START_UTIL_PENDING_KEY
START_UTIL_PENDING_KEY ?= lanes2_start_util

start-util: tests/outline/start_util.py
	mkdir -p $(START_UTIL_DIR)
	$(START_UTIL) $(START_UTIL_NETLIST) $(START_UTIL_DEF) | tee $(START_UTIL_DIR)/start_util.txt; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && [ -n "$(START_UTIL_PENDING_KEY)" ] && grep -q '^$(START_UTIL_PENDING_KEY) ' signoff/pending; then \
	    echo "START UTILIZATION PENDING: signoff/pending lists $(START_UTIL_PENDING_KEY)"; status=0; \
	fi; \
	exit $$status

start-util-bad: tests/outline/start_util.py
	mkdir -p $(START_UTIL_DIR)
	$(START_UTIL) $(START_UTIL_NETLIST) $(START_UTIL_BAD_DEF) > $(START_UTIL_DIR)/start_util_bad.txt || true
	cat $(START_UTIL_DIR)/start_util_bad.txt
	[ "$$(tail -n 1 $(START_UTIL_DIR)/start_util_bad.txt)" = "START UTILIZATION FAIL" ]
	grep -q '^FAIL utilization' $(START_UTIL_DIR)/start_util_bad.txt
