# Release 3.0: the two-lane derivative of the 1.3 function
#
#   make lanes2-copy     the released sources with the patches of eco/eco1 to
#                        eco/eco3, the bank and rebuild cases of release 2.0,
#                        then the derivative's own, in build/lanes2/src
#   make lanes2-bench    the testbench on the derivative's copy
#   make lanes2-plant    a deliberate bug planted in that copy (MUTANT=...)
#   make lanes2-cases-on-present
#                        the runs of eco/lanes2/tb_ports.patch, on a copy with
#                        every patch but eco/lanes2/rtl_ports.patch and the
#                        ENABLE mends, where each must fail
#   make lanes2-cases-on-ports
#                        the runs of eco/lanes2/tb_enable.patch, on a copy with
#                        every patch but eco/lanes2/rtl_enable.patch, where each
#                        must fail

LANES2_DIR     := build/lanes2
LANES2_SRC     := $(LANES2_DIR)/src
LANES2_PORTS   := eco/lanes2/rtl_ports.patch
LANES2_ENABLE  := eco/lanes2/rtl_enable.patch
LANES2_PATCHES := $(ECO3_PATCHES) $(GRADE1500_CASES) $(sort $(wildcard eco/lanes2/cases*.patch)) \
	$(filter-out $(LANES2_PORTS) $(LANES2_ENABLE),$(sort $(wildcard eco/lanes2/rtl*.patch))) \
	$(wildcard eco/lanes2/model.patch eco/lanes2/tb.patch) $(LANES2_PORTS) eco/lanes2/tb_ports.patch \
	$(LANES2_ENABLE) eco/lanes2/tb_enable.patch
LANES2_SUMS    := $(LANES2_SRC)/sources.sha256

LANES2_PRESENT_DIR     := build/lanes2_present
LANES2_PRESENT_SRC     := $(LANES2_PRESENT_DIR)/src
LANES2_PRESENT_PATCHES := $(filter-out $(LANES2_PORTS) $(LANES2_ENABLE) eco/lanes2/tb_enable.patch,$(LANES2_PATCHES))
LANES2_PRESENT_SUMS    := $(LANES2_PRESENT_SRC)/sources.sha256

LANES2_PORTS_DIR     := build/lanes2_ports
LANES2_PORTS_SRC     := $(LANES2_PORTS_DIR)/src
LANES2_PORTS_PATCHES := $(filter-out $(LANES2_ENABLE),$(LANES2_PATCHES))
LANES2_PORTS_SUMS    := $(LANES2_PORTS_SRC)/sources.sha256

.PHONY: lanes2-copy lanes2-bench lanes2-sources lanes2-plant lanes2-present-copy lanes2-cases-on-present \
	lanes2-ports-copy lanes2-cases-on-ports

lanes2-copy: $(LANES2_SRC)/patched.stamp

$(LANES2_SUMS): lanes2-sources
	@$(call write_sums,$(LANES2_PATCHES) $(ECO1_BASE))

$(LANES2_PRESENT_SUMS): lanes2-sources
	@$(call write_sums,$(LANES2_PRESENT_PATCHES) $(ECO1_BASE))

$(LANES2_PORTS_SUMS): lanes2-sources
	@$(call write_sums,$(LANES2_PORTS_PATCHES) $(ECO1_BASE))

$(LANES2_SRC)/rtl.sha256: $(LANES2_SRC)/patched.stamp

$(LANES2_SRC)/patched.stamp: $(LANES2_SUMS)
	$(call grade1500_copy,$(LANES2_SRC),$(LANES2_PATCHES))

lanes2-present-copy: $(LANES2_PRESENT_SRC)/patched.stamp

$(LANES2_PRESENT_SRC)/patched.stamp: $(LANES2_PRESENT_SUMS)
	$(call grade1500_copy,$(LANES2_PRESENT_SRC),$(LANES2_PRESENT_PATCHES))

lanes2-ports-copy: $(LANES2_PORTS_SRC)/patched.stamp

$(LANES2_PORTS_SRC)/patched.stamp: $(LANES2_PORTS_SUMS)
	$(call grade1500_copy,$(LANES2_PORTS_SRC),$(LANES2_PORTS_PATCHES))

lanes2-bench: lanes2-copy
	$(MAKE) --no-print-directory -C $(LANES2_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(LANES2_DIR))/tb

lanes2-plant: lanes2-copy
	test -n "$(MUTANT)"
	head -n 1 $(MUTANT) | grep -q '^deliberate test bug'
	patch -d $(LANES2_SRC) -p1 --forward --no-backup-if-mismatch < $(MUTANT)

# Passes when each run fails with the failures that tests/bench_cases/cases_fail.txt
# asks of it, and fails when a run passes
lanes2-cases-on-present: lanes2-present-copy
	tests/bench_cases/cases_fail.sh $(LANES2_PRESENT_SRC) $(LANES2_PRESENT_DIR) $(CASES_FAIL_RUNS)

lanes2-cases-on-ports: lanes2-ports-copy
	CASES_FAIL_PATTERNS=$(ENABLE_FAIL_PATTERNS) tests/bench_cases/cases_fail.sh $(LANES2_PORTS_SRC) $(LANES2_PORTS_DIR) \
	    $(CASES_FAIL_RUNS)
