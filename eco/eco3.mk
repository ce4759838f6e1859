# Release 1.3: the row rebuild interrupt, as a metal-only change on the
# release 1.2 layout
#
#   make eco3-copy    the released RTL, model and bench copied to build/eco3/src
#                     with the patches of eco/eco1, eco/eco2 and then eco/eco3
#   make eco3-bench   the testbench runs on the patched copy
#
# The released rtl/, model/ and tb/ stay as they are, and so do the 1.1 and
# 1.2 copies in build/eco1/src and build/eco2/src.

ECO3_DIR     := build/eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_BASE    := $(ECO1_BASE)
ECO3_SUMS    := $(ECO3_SRC)/sources.sha256

.PHONY: eco3-copy eco3-bench eco3-sources

eco3-copy: $(ECO3_SRC)/patched.stamp

# Digests of the patches and sources, rewritten only when one differs
$(ECO3_SUMS): eco3-sources
	@$(call write_sums,$(ECO3_PATCHES) $(ECO3_BASE))

# Patches in order: those of releases 1.1 and 1.2, then those of release 1.3
$(ECO3_SRC)/patched.stamp: $(ECO3_SUMS)
	find $(ECO3_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(ECO3_SUMS)) -exec rm -rf {} +
	cp -r design.json rtl model tb sim $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	    patch -d $(ECO3_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco3-bench: eco3-copy
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO3_DIR))/tb
