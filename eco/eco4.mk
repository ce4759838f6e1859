# Release 1.4: the 1.3 function with the port mends, laid out anew
#
#   make eco4-copy    the released sources with the patches of eco/eco1 to
#                     eco/eco3, then those of eco/eco4, in build/eco4/src

ECO4_DIR     := build/eco4
ECO4_SRC     := $(ECO4_DIR)/src
ECO4_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard eco/eco4/*.patch))
ECO4_SUMS    := $(ECO4_SRC)/sources.sha256

.PHONY: eco4-copy eco4-sources

eco4-copy: $(ECO4_SRC)/patched.stamp

$(ECO4_SUMS): eco4-sources
	@mkdir -p $(ECO4_SRC)
	@sha256sum $(ECO4_PATCHES) $(ECO1_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO4_SRC)/rtl.sha256: $(ECO4_SRC)/patched.stamp

$(ECO4_SRC)/patched.stamp: $(ECO4_SUMS)
	$(call grade1500_copy,$(ECO4_SRC),$(ECO4_PATCHES))
