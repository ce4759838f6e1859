# Release 2.2: the fall of ENABLE mended on the 1.5 GHz grade
#
#   make grade22-copy              the grade's copy with the patches of eco/grade21
#                                  and then eco/grade22, in build/grade22/src
#   make grade22-bench             the testbench on that copy
#   make grade22-cases-on-grade21  the runs that eco/grade22 adds, on a copy with
#                                  every patch but eco/grade22/rtl*.patch, where
#                                  each must fail
#   make grade22-plant             a deliberate bug planted in the 2.2 copy
#                                  (MUTANT=...), for sign-off's faults

GRADE22_DIR     := build/grade22
GRADE22_SRC     := $(GRADE22_DIR)/src
GRADE22_PATCHES := $(GRADE21_PATCHES) $(sort $(wildcard eco/grade22/*.patch))
GRADE22_SUMS    := $(GRADE22_SRC)/sources.sha256

GRADE22_ON_GRADE21_DIR     := build/grade22_on_grade21
GRADE22_ON_GRADE21_SRC     := $(GRADE22_ON_GRADE21_DIR)/src
GRADE22_ON_GRADE21_PATCHES := $(filter-out eco/grade22/rtl%.patch eco/grade22/id.patch,$(GRADE22_PATCHES))
GRADE22_ON_GRADE21_SUMS    := $(GRADE22_ON_GRADE21_SRC)/sources.sha256

.PHONY: grade22-copy grade22-bench grade22-sources grade22-on-grade21-copy grade22-cases-on-grade21 grade22-plant

grade22-copy: $(GRADE22_SRC)/patched.stamp
grade22-on-grade21-copy: $(GRADE22_ON_GRADE21_SRC)/patched.stamp

$(GRADE22_SUMS): grade22-sources
	@$(call write_sums,$(GRADE22_PATCHES) $(ECO1_BASE))

$(GRADE22_ON_GRADE21_SUMS): grade22-sources
	@$(call write_sums,$(GRADE22_ON_GRADE21_PATCHES) $(ECO1_BASE))

$(GRADE22_SRC)/rtl.sha256: $(GRADE22_SRC)/patched.stamp

$(GRADE22_SRC)/patched.stamp: $(GRADE22_SUMS)
	$(call grade1500_copy,$(GRADE22_SRC),$(GRADE22_PATCHES))

$(GRADE22_ON_GRADE21_SRC)/patched.stamp: $(GRADE22_ON_GRADE21_SUMS)
	$(call grade1500_copy,$(GRADE22_ON_GRADE21_SRC),$(GRADE22_ON_GRADE21_PATCHES))

grade22-bench: grade22-copy
	$(MAKE) --no-print-directory -C $(GRADE22_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(GRADE22_DIR))/tb \
	    BENCH_PERIOD_NS=0.666

# Passes when each run fails with the failures that the patterns file asks of
# it, and fails when a run passes
grade22-cases-on-grade21: grade22-on-grade21-copy
	BENCH_PERIOD_NS=0.666 CASES_FAIL_PATTERNS=$(ENABLE_FAIL_PATTERNS) tests/bench_cases/cases_fail.sh \
	    $(GRADE22_ON_GRADE21_SRC) $(GRADE22_ON_GRADE21_DIR) $(CASES_FAIL_RUNS)

grade22-plant: grade22-copy
	test -n "$(MUTANT)"
	head -n 1 $(MUTANT) | grep -q '^deliberate test bug'
	patch -d $(GRADE22_SRC) -p1 --forward --no-backup-if-mismatch < $(MUTANT)
