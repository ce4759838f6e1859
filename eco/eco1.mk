# Release 1.1: the highlight drop count, as an ECO on the released layout
#
#   make eco1-copy    the released RTL, model and bench copied to build/eco1/src
#                     with the patches of eco/eco1 applied
#   make eco1-bench   the testbench runs on the patched copy
#
# The released rtl/, model/ and tb/ stay as they are, so that make still
# builds the release 1.0 layout from them.

# Digests of the files $(1) into the target, rewritten only when one differs,
# so that a patched copy follows their content and not their time stamps.
# Each make writes a temporary file of its own, so that makes side by side
# do not clash, and a missing file stops the recipe.
write_sums = mkdir -p $(@D) && sums=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$sums && \
	{ if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; fi; }

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE    := design.json $(wildcard rtl/*.sv model/*.sv tb/* sim/*)

.PHONY: eco1-copy eco1-bench

eco1-copy: $(ECO1_SRC)/patched.stamp

$(ECO1_SRC)/patched.stamp: $(ECO1_PATCHES) $(ECO1_BASE)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r design.json rtl model tb sim $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco1-bench: eco1-copy
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO1_DIR))/tb

# Settings of the ECO layout stage: the buffer that parts new loads from a
# start net, the clock gate of new gated registers, and the repair margins
# over the flow's estimates
ECO1_SETTINGS := ECO_ISOLATION_BUFFER=BUFx4_ASAP7_75t_R ECO_CLOCK_GATE=ICGx4_ASAP7_75t_R ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10

