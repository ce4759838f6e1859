# Release 1.5: the fall of ENABLE mended on the 1.41 GHz line
#
#   make eco5-copy            the released RTL, model and bench copied to
#                             build/eco5/src with the patches of eco/eco1 to
#                             eco/eco4 and then eco/eco5
#   make eco5-bench           the testbench runs on the patched copy
#   make eco5-cases-on-eco4   the runs that eco/eco5 adds, on a copy with every
#                             patch but eco/eco5/rtl*.patch, where each must fail

ECO5_DIR     := build/eco5
ECO5_SRC     := $(ECO5_DIR)/src
ECO5_PATCHES := $(ECO4_PATCHES) $(sort $(wildcard eco/eco5/*.patch))
ECO5_SUMS    := $(ECO5_SRC)/sources.sha256

ECO5_ON_ECO4_DIR     := build/eco5_on_eco4
ECO5_ON_ECO4_SRC     := $(ECO5_ON_ECO4_DIR)/src
ECO5_ON_ECO4_PATCHES := $(filter-out eco/eco5/rtl%.patch eco/eco5/id.patch,$(ECO5_PATCHES))
ECO5_ON_ECO4_SUMS    := $(ECO5_ON_ECO4_SRC)/sources.sha256

.PHONY: eco5-copy eco5-bench eco5-sources eco5-on-eco4-copy eco5-cases-on-eco4

eco5-copy: $(ECO5_SRC)/patched.stamp
eco5-on-eco4-copy: $(ECO5_ON_ECO4_SRC)/patched.stamp

$(ECO5_SUMS): eco5-sources
	@$(call write_sums,$(ECO5_PATCHES) $(ECO1_BASE))

$(ECO5_ON_ECO4_SUMS): eco5-sources
	@$(call write_sums,$(ECO5_ON_ECO4_PATCHES) $(ECO1_BASE))

$(ECO5_SRC)/rtl.sha256: $(ECO5_SRC)/patched.stamp

$(ECO5_SRC)/patched.stamp: $(ECO5_SUMS)
	$(call grade1500_copy,$(ECO5_SRC),$(ECO5_PATCHES))

$(ECO5_ON_ECO4_SRC)/patched.stamp: $(ECO5_ON_ECO4_SUMS)
	$(call grade1500_copy,$(ECO5_ON_ECO4_SRC),$(ECO5_ON_ECO4_PATCHES))

eco5-bench: eco5-copy
	$(MAKE) --no-print-directory -C $(ECO5_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO5_DIR))/tb

# Passes when each run fails with the failures that the patterns file asks of
# it, and fails when a run passes
eco5-cases-on-eco4: eco5-on-eco4-copy
	CASES_FAIL_PATTERNS=$(ENABLE_FAIL_PATTERNS) tests/bench_cases/cases_fail.sh $(ECO5_ON_ECO4_SRC) \
	    $(ECO5_ON_ECO4_DIR) $(CASES_FAIL_RUNS)
