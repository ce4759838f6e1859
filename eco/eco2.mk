# Release 1.2: the metal-programmable revision, as a second ECO on the
# release 1.1 layout
#
#   make eco2-copy    the released RTL, model and bench copied to build/eco2/src
#                     with the patches of eco/eco1 and then those of eco/eco2
#   make eco2-bench   the testbench runs on the patched copy
#
# The released rtl/, model/ and tb/ stay as they are, and so does the 1.1
# copy in build/eco1/src.

ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_BASE    := $(ECO1_BASE)
ECO2_SUMS    := $(ECO2_SRC)/sources.sha256

.PHONY: eco2-copy eco2-bench eco2-sources

eco2-copy: $(ECO2_SRC)/patched.stamp

# Digests of the patches and sources, rewritten only when one differs, so
# that the copy follows their content and not their time stamps
$(ECO2_SUMS): eco2-sources
	@$(call write_sums,$(ECO2_PATCHES) $(ECO2_BASE))

# Patches in order: those of release 1.1, then those of release 1.2
$(ECO2_SRC)/patched.stamp: $(ECO2_SUMS)
	find $(ECO2_SRC) -mindepth 1 -maxdepth 1 ! -name $(notdir $(ECO2_SUMS)) -exec rm -rf {} +
	cp -r design.json rtl model tb sim $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco2-bench: eco2-copy
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO2_DIR))/tb

# The tie cells that set REVISION (bits 7:4 of ID), from release 1.2 on; the
# spares stage of every later layout gives each an alternate of the other
# value
ECO2_REVISION_TIES := u_revision.*bit.([4-7])
