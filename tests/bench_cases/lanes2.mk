# Runs of the two-lane derivative, on its copy and at eight lanes
#
#   make lanes2-cases            the derivative's runs on its copy
#   make lanes2-cases-eight      the runs that apply at eight lanes, on the 1.3
#                                RTL with the bench cases of 2.0 and 3.0, in
#                                build/lanes2/tb_eight/src
#   make lanes2-cases-mutants    each lanes2 bug of tests/faults caught by them
#
# A mutant target fails when a bug survives every run or its copy, build or
# run breaks. fetchphase counts the steps of two lanes, so it has no
# eight-lane run.

LANES2_RUNS        := fullload fetchphase sameword rowready rebuildphase commitreset rebuildhold
LANES2_EIGHT_RUNS  := fullload sameword rowready rebuildphase commitreset rebuildhold
LANES2_MUTANTS     := $(sort $(wildcard tests/faults/lanes2_*.patch))
LANES2_CASES       := $(sort $(wildcard eco/lanes2/cases*.patch))

LANES2_EIGHT_DIR     := $(LANES2_DIR)/tb_eight
LANES2_EIGHT_SRC     := $(LANES2_EIGHT_DIR)/src
LANES2_EIGHT_PATCHES := $(ECO3_PATCHES) $(GRADE1500_CASES) $(LANES2_CASES)
LANES2_EIGHT_SUMS    := $(LANES2_EIGHT_SRC)/sources.sha256

.PHONY: lanes2-cases lanes2-cases-eight lanes2-cases-mutants lanes2-eight-copy

# The phase runs' own build adds the probes of the bank read ports
LANES2_PROBE := tb/bank_probe.sv

lanes2-cases: lanes2-copy
	$(MAKE) --no-print-directory -C $(LANES2_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(LANES2_DIR))/tb_probe \
	    BENCH_RUNS="$(LANES2_RUNS)" BENCH_FILES="$$(tr '\n' ' ' < $(LANES2_SRC)/tb/files.f) $(LANES2_PROBE)"

lanes2-eight-copy: $(LANES2_EIGHT_SRC)/patched.stamp

$(LANES2_EIGHT_SUMS): lanes2-sources
	@$(call write_sums,$(LANES2_EIGHT_PATCHES) $(ECO1_BASE))

$(LANES2_EIGHT_SRC)/patched.stamp: $(LANES2_EIGHT_SUMS)
	$(call grade1500_copy,$(LANES2_EIGHT_SRC),$(LANES2_EIGHT_PATCHES))

lanes2-cases-eight: lanes2-eight-copy
	$(MAKE) --no-print-directory -C $(LANES2_EIGHT_SRC) -f tb/bench.mk bench \
	    BENCH_DIR=$(abspath $(LANES2_EIGHT_DIR))/bench BENCH_RUNS="$(LANES2_EIGHT_RUNS)" \
	    BENCH_FILES="$$(tr '\n' ' ' < $(LANES2_EIGHT_SRC)/tb/files.f) $(LANES2_PROBE)"

# Each bug is planted in a copy of its own, built and run on every run above
lanes2-cases-mutants: lanes2-copy
	@[ -n "$(LANES2_MUTANTS)" ] || { echo "no lanes2 bug patches found"; exit 1; }
	@missed=0; \
	for bug in $(LANES2_MUTANTS); do \
	    BENCH_JOBS=$(BENCH_JOBS) BENCH_EXTRA=$(LANES2_PROBE) tests/bench_cases/mutant.sh $(LANES2_SRC) $$bug \
	        $(LANES2_DIR)/tb_mutants/$$(basename $$bug .patch) $(LANES2_RUNS) || missed=$$((missed + 1)); \
	done; \
	echo "$$missed of $(words $(LANES2_MUTANTS)) bugs missed or broken"; \
	[ $$missed -eq 0 ]
