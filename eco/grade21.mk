# Release 2.1: the port defects of release 1.3 mended on the 1.5 GHz grade
#
#   make grade21-copy                 the grade's copy with the patches of
#                                     eco/grade21 after its own, in build/grade21/src
#   make grade21-bench                the testbench on that copy
#   make grade21-cases-on-grade1500   the runs that eco/grade21 adds, on a copy
#                                     with every patch but eco/grade21/rtl*.patch,
#                                     where each must fail

GRADE21_DIR     := build/grade21
GRADE21_SRC     := $(GRADE21_DIR)/src
GRADE21_PATCHES := $(GRADE1500_PATCHES) $(sort $(wildcard eco/grade21/*.patch))
GRADE21_SUMS    := $(GRADE21_SRC)/sources.sha256

GRADE21_ON_GRADE1500_DIR     := build/grade21_on_grade1500
GRADE21_ON_GRADE1500_SRC     := $(GRADE21_ON_GRADE1500_DIR)/src
GRADE21_ON_GRADE1500_PATCHES := $(filter-out eco/grade21/rtl%.patch eco/grade21/id.patch,$(GRADE21_PATCHES))
GRADE21_ON_GRADE1500_SUMS    := $(GRADE21_ON_GRADE1500_SRC)/sources.sha256

.PHONY: grade21-copy grade21-bench grade21-sources grade21-on-grade1500-copy grade21-cases-on-grade1500

grade21-copy: $(GRADE21_SRC)/patched.stamp
grade21-on-grade1500-copy: $(GRADE21_ON_GRADE1500_SRC)/patched.stamp

$(GRADE21_SUMS): grade21-sources
	@$(call write_sums,$(GRADE21_PATCHES) $(ECO1_BASE))

$(GRADE21_ON_GRADE1500_SUMS): grade21-sources
	@$(call write_sums,$(GRADE21_ON_GRADE1500_PATCHES) $(ECO1_BASE))

$(GRADE21_SRC)/rtl.sha256: $(GRADE21_SRC)/patched.stamp

$(GRADE21_SRC)/patched.stamp: $(GRADE21_SUMS)
	$(call grade1500_copy,$(GRADE21_SRC),$(GRADE21_PATCHES))

$(GRADE21_ON_GRADE1500_SRC)/patched.stamp: $(GRADE21_ON_GRADE1500_SUMS)
	$(call grade1500_copy,$(GRADE21_ON_GRADE1500_SRC),$(GRADE21_ON_GRADE1500_PATCHES))

grade21-bench: grade21-copy
	$(MAKE) --no-print-directory -C $(GRADE21_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(GRADE21_DIR))/tb \
	    BENCH_PERIOD_NS=0.666

# Passes when each run fails with the failures that tests/bench_cases/cases_fail.txt
# asks of it, and fails when a run passes
grade21-cases-on-grade1500: grade21-on-grade1500-copy
	BENCH_PERIOD_NS=0.666 tests/bench_cases/cases_fail.sh $(GRADE21_ON_GRADE1500_SRC) $(GRADE21_ON_GRADE1500_DIR) \
	    $(CASES_FAIL_RUNS)

# A deliberate bug planted in the 2.1 copy (MUTANT=...), for sign-off's faults
.PHONY: grade21-plant

grade21-plant: grade21-copy
	test -n "$(MUTANT)"
	head -n 1 $(MUTANT) | grep -q '^deliberate test bug'
	patch -d $(GRADE21_SRC) -p1 --forward --no-backup-if-mismatch < $(MUTANT)
