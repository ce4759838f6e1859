# Testbench in Verilator, from the repository root (also included by the top Makefile):
#   make bench                the ten runs, one line each, failing if any run fails
#   make bench-narrow         one run, its log on the terminal
#   make lanes                the workload at 3, 5, 6, 7 and 2 kernel lanes

BENCH_DIR       ?= build/tb
BENCH_PERIOD_NS ?= 0.709
BENCH_JOBS      ?= 4
BENCH_RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MACROS    ?= $(wildcard sim/*.v sim/*.sv)
BENCH_FILES     := $(shell cat tb/files.f)
BENCH_RUNS      := workload idle halfrate backpressure narrow framing registers tables highlights resets
BENCH_ARGS      ?=
BENCH_PROGRAM    = $(BENCH_DIR)/obj/Vdibber_udc_tb

# The options that the sign-off bench build uses, so both see the same bench
BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                         -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique \
                         --x-assign unique --top-module dibber_udc_tb -CFLAGS -O1

.PHONY: bench bench-build lanes $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) tb/files.f design.json
	mkdir -p $(BENCH_DIR)
	TMPDIR=/tmp verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_MACROS) $(BENCH_RTL) \
	    $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

# A run passes when the last line of its log, figures aside, is BENCH PASS
bench: $(BENCH_PROGRAM)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/run.$$run.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_PROGRAM) +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^FIGURE \|^- ' $$log | grep . | tail -1)" = "BENCH PASS" ]; then \
	        verdict=pass; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-14s %-5s %6.1f s  %s\n' $$run $$verdict $$seconds "$$(grep -m1 '%Error' $$log | cut -c1-160)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) +test=$* $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/run.$*.log
	@[ "$$(grep -v '^FIGURE \|^- ' $(BENCH_DIR)/run.$*.log | grep . | tail -1)" = "BENCH PASS" ]

lanes:
	BENCH_DIR=$(BENCH_DIR) BENCH_JOBS=$(BENCH_JOBS) tests/lanes/run_lanes.sh
