# Release 2.0: the 1.5 GHz speed grade of the 1.3 function
#
#   make grade1500-copy    the released sources with the patches of eco/eco1 to
#                          eco/eco3, then the grade's own, in build/grade1500/src
#   make grade1500-bench   the testbench on the grade's copy
#   make eco3-cases-copy   the 1.3 copy with the bench cases that the grade adds,
#                          in build/eco3_cases/src, so they also run on 1.3
#
# The grade's bench cases come first, so that the 1.3 copy takes them alone;
# the grade's RTL, model and bench edits follow.

GRADE1500_DIR     := build/grade1500
GRADE1500_SRC     := $(GRADE1500_DIR)/src
GRADE1500_CASES   := $(sort $(wildcard eco/grade1500/cases*.patch))
GRADE1500_PATCHES := $(ECO3_PATCHES) $(GRADE1500_CASES) \
	$(sort $(wildcard eco/grade1500/rtl*.patch)) $(wildcard eco/grade1500/model.patch eco/grade1500/tb.patch)
GRADE1500_SUMS    := $(GRADE1500_SRC)/sources.sha256

ECO3_CASES_DIR     := build/eco3_cases
ECO3_CASES_SRC     := $(ECO3_CASES_DIR)/src
ECO3_CASES_PATCHES := $(ECO3_PATCHES) $(GRADE1500_CASES)
ECO3_CASES_SUMS    := $(ECO3_CASES_SRC)/sources.sha256

.PHONY: grade1500-copy grade1500-bench grade1500-sources eco3-cases-copy eco3-cases-bench

grade1500-copy: $(GRADE1500_SRC)/patched.stamp
eco3-cases-copy: $(ECO3_CASES_SRC)/patched.stamp

# Digests of the patches and sources, rewritten only when one differs. Each
# copy has a rule of its own, so that makes running side by side do not
# write one file at once.
$(GRADE1500_SUMS): grade1500-sources
	@$(call write_sums,$(GRADE1500_PATCHES) $(ECO1_BASE))

$(ECO3_CASES_SUMS): grade1500-sources
	@$(call write_sums,$(ECO3_CASES_PATCHES) $(ECO1_BASE))

# $(1) folder, $(2) patches
# The RTL's own digest changes only with its content, so that a bench edit
# does not synthesize the grade again.
define grade1500_copy
	find $(1) -mindepth 1 -maxdepth 1 ! -name sources.sha256 ! -name rtl.sha256 -exec rm -rf {} +
	cp -r design.json rtl model tb sim $(1)/
	for patch in $(2); do \
	    patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(1) && sha256sum rtl/* > rtl.sha256.new
	if cmp -s $(1)/rtl.sha256.new $(1)/rtl.sha256; then rm $(1)/rtl.sha256.new; \
	    else mv $(1)/rtl.sha256.new $(1)/rtl.sha256; fi
	touch $(1)/patched.stamp
endef

$(GRADE1500_SRC)/rtl.sha256: $(GRADE1500_SRC)/patched.stamp

$(GRADE1500_SRC)/patched.stamp: $(GRADE1500_SUMS)
	$(call grade1500_copy,$(GRADE1500_SRC),$(GRADE1500_PATCHES))

$(ECO3_CASES_SRC)/patched.stamp: $(ECO3_CASES_SUMS)
	$(call grade1500_copy,$(ECO3_CASES_SRC),$(ECO3_CASES_PATCHES))

grade1500-bench: grade1500-copy
	$(MAKE) --no-print-directory -C $(GRADE1500_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(GRADE1500_DIR))/tb \
	    BENCH_PERIOD_NS=0.666

eco3-cases-bench: eco3-cases-copy
	$(MAKE) --no-print-directory -C $(ECO3_CASES_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO3_CASES_DIR))/tb

# A deliberate bug planted in the grade's copy, for sign-off's faults: the
# copy is made, then the bug's patch applied to it (MUTANT=tests/faults/...)
.PHONY: grade1500-plant

grade1500-plant: grade1500-copy
	test -n "$(MUTANT)"
	head -n 1 $(MUTANT) | grep -q '^deliberate test bug'
	patch -d $(GRADE1500_SRC) -p1 --forward --no-backup-if-mismatch < $(MUTANT)
