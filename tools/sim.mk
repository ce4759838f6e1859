# Testbench runs in Poppy, four-state, from the repository root:
#   make poppy-bench           the ten runs
#   make poppy-narrow          one run
# Sign-off runs the same bench in Verilator (tb/bench.mk).

POPPY_DIR     ?= build/tb/poppy
POPPY_THREADS ?= 4
POPPY_SEED    ?= 1
POPPY_RUNS    := workload idle halfrate backpressure narrow framing registers tables highlights resets
POPPY_SOURCES := $(POPPY_DIR)/sources.f

.PHONY: poppy-bench $(addprefix poppy-,$(POPPY_RUNS))

# Macro and clock-gate models, the RTL in design.json's order, then the bench
$(POPPY_SOURCES): design.json tb/files.f
	mkdir -p $(POPPY_DIR)
	{ ls sim/*.v sim/*.sv; \
	  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"; \
	  cat tb/files.f; } > $@

POPPY_SIM = TMPDIR=/tmp poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(POPPY_THREADS) \
            --cache $(POPPY_DIR)/cache --seed $(POPPY_SEED) -f $(POPPY_SOURCES) --top dibber_udc_tb

poppy-bench: $(POPPY_SOURCES)
	@passed=0; failed=0; \
	for run in $(POPPY_RUNS); do \
	    log=$(POPPY_DIR)/run.$$run.log; \
	    start=$$(date +%s.%N); \
	    $(POPPY_SIM) +test=$$run +period_ns=0.709 > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^FIGURE ' $$log | grep . | tail -1)" = "BENCH PASS" ]; then \
	        verdict=pass; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-14s %-5s %6.1f s\n' $$run $$verdict $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix poppy-,$(POPPY_RUNS)): poppy-%: $(POPPY_SOURCES)
	$(POPPY_SIM) +test=$* +period_ns=0.709 2>&1 | tee $(POPPY_DIR)/run.$*.log
	@[ "$$(grep -v '^FIGURE ' $(POPPY_DIR)/run.$*.log | grep . | tail -1)" = "BENCH PASS" ]
