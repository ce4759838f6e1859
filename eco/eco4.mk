# Release 1.4: the port defects of release 1.3 mended on the 1.41 GHz line
#
#   make eco4-copy            the released RTL, model and bench copied to
#                             build/eco4/src with the patches of eco/eco1 to
#                             eco/eco3 and then eco/eco4
#   make eco4-bench           the testbench runs on the patched copy
#   make eco4-cases-on-eco3   the runs that eco/eco4 adds, on a copy with every
#                             patch but eco/eco4/rtl*.patch, where each must fail
#
# The released rtl/, model/ and tb/ stay as they are, and so do the copies of
# the earlier releases.

ECO4_DIR     := build/eco4
ECO4_SRC     := $(ECO4_DIR)/src
ECO4_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard eco/eco4/*.patch))
ECO4_SOURCES := $(ECO1_BASE)
ECO4_SUMS    := $(ECO4_SRC)/sources.sha256

ECO4_ON_ECO3_DIR     := build/eco4_on_eco3
ECO4_ON_ECO3_SRC     := $(ECO4_ON_ECO3_DIR)/src
ECO4_ON_ECO3_PATCHES := $(filter-out eco/eco4/rtl%.patch eco/eco4/id.patch,$(ECO4_PATCHES))
ECO4_ON_ECO3_SUMS    := $(ECO4_ON_ECO3_SRC)/sources.sha256

# Runs to take in place of those that tests/bench_cases/cases_fail.txt names,
# here and in the grade's and the derivative's targets of the same kind
CASES_FAIL_RUNS ?=

# Failure patterns of the runs that the ENABLE mends of 1.5, 2.2 and the
# derivative add, for the same targets of those copies
ENABLE_FAIL_PATTERNS := tests/bench_cases/enable_fail.txt

.PHONY: eco4-copy eco4-bench eco4-sources eco4-on-eco3-copy eco4-cases-on-eco3

eco4-copy: $(ECO4_SRC)/patched.stamp
eco4-on-eco3-copy: $(ECO4_ON_ECO3_SRC)/patched.stamp

# Digests of the patches and sources, rewritten only when one differs
$(ECO4_SUMS): eco4-sources
	@$(call write_sums,$(ECO4_PATCHES) $(ECO4_SOURCES))

$(ECO4_ON_ECO3_SUMS): eco4-sources
	@$(call write_sums,$(ECO4_ON_ECO3_PATCHES) $(ECO4_SOURCES))

# $(1) folder, $(2) patches in order
define eco4_copy
	find $(1) -mindepth 1 -maxdepth 1 ! -name sources.sha256 -exec rm -rf {} +
	cp -r design.json rtl model tb sim $(1)/
	for patch in $(2); do \
	    patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $(1)/patched.stamp
endef

# Patches in order: those of releases 1.1 to 1.3, then those of release 1.4.
# The copy's RTL digest changes only with its content, so that a bench edit
# does not synthesize 1.4 again.
$(ECO4_SRC)/rtl.sha256: $(ECO4_SRC)/patched.stamp

$(ECO4_SRC)/patched.stamp: $(ECO4_SUMS)
	$(call grade1500_copy,$(ECO4_SRC),$(ECO4_PATCHES))

$(ECO4_ON_ECO3_SRC)/patched.stamp: $(ECO4_ON_ECO3_SUMS)
	$(call eco4_copy,$(ECO4_ON_ECO3_SRC),$(ECO4_ON_ECO3_PATCHES))

eco4-bench: eco4-copy
	$(MAKE) --no-print-directory -C $(ECO4_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO4_DIR))/tb

# Passes when each run fails with the failures that tests/bench_cases/cases_fail.txt
# asks of it, and fails when a run passes
eco4-cases-on-eco3: eco4-on-eco3-copy
	tests/bench_cases/cases_fail.sh $(ECO4_ON_ECO3_SRC) $(ECO4_ON_ECO3_DIR) $(CASES_FAIL_RUNS)
