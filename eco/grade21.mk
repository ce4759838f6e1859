# Release 2.1: the 1.5 GHz grade with the port mends, laid out anew
#
#   make grade21-copy    the grade's sources with the patches of eco/grade21,
#                        in build/grade21/src

GRADE21_DIR     := build/grade21
GRADE21_SRC     := $(GRADE21_DIR)/src
GRADE21_PATCHES := $(GRADE1500_PATCHES) $(sort $(wildcard eco/grade21/*.patch))
GRADE21_SUMS    := $(GRADE21_SRC)/sources.sha256

.PHONY: grade21-copy grade21-sources

grade21-copy: $(GRADE21_SRC)/patched.stamp

$(GRADE21_SUMS): grade21-sources
	@mkdir -p $(GRADE21_SRC)
	@sha256sum $(GRADE21_PATCHES) $(ECO1_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE21_SRC)/rtl.sha256: $(GRADE21_SRC)/patched.stamp

$(GRADE21_SRC)/patched.stamp: $(GRADE21_SUMS)
	$(call grade1500_copy,$(GRADE21_SRC),$(GRADE21_PATCHES))
