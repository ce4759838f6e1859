# The release 1.3 bench on the release 1.2 RTL
#
#   make eco3-bench-on-eco2   the row rebuild test of the 1.3 bench, run on the
#                             1.2 RTL, must fail, and only on the checks that
#                             ROW_REBUILD and REVISION 3 bring
#
# The RTL, macros and design file come from the 1.2 copy and the bench and
# model from the 1.3 copy. The run goes on past its first error so that every
# check is seen. It passes when the run ends in BENCH FAIL, every failure is
# one that a block without bit 3 gives, and each kind of them is there.

ECO3_ON_ECO2_DIR ?= $(ECO3_DIR)/bench_on_eco2
ECO3_ON_ECO2_RTL ?= $(ECO2_SRC)
ECO3_ON_ECO2_LOG := $(ECO3_ON_ECO2_DIR)/run.rebuild.log

# The sweeps place their resets and clears around R2, which the plain rounds
# find from the rise of irq. The 1.2 RTL never raises it for a rebuild, so the
# run takes R2 as the 1.3 RTL's plain rounds find it, in clk_core edges after
# the frame is queued, in phase 0 and phase 1. Its row 0 rebuilds come at the
# same edges, since 1.3 adds only the event after them.
ECO3_ON_ECO2_R2 ?= +rebuild_r2_phase0=533 +rebuild_r2_phase1=532

# Failures that the 1.2 RTL must give
ECO3_ON_ECO2_REQUIRED := \
	'ID gives revision 2, expected 3$$' \
	'late kernel write, IRQ_ENABLE 0: IRQ_STATUS 1, expected 9$$' \
	'late kernel write: irq did not rise from clk_core edge [0-9]+ to [0-9]+, expected it at R2$$' \
	'plain round, .*: irq did not rise, so R2 is not found$$' \
	'list aborted in row 31, IRQ_ENABLE 0: IRQ_STATUS 3, expected b$$' \
	'plain round, .*IRQ_STATUS bit 3 is 0, expected 1 ' \
	'core reset round, .*IRQ_STATUS bit 3 is 0, expected 1 ' \
	'W1C round, .*IRQ_STATUS bit 3 is 0, expected 1 '

# Failures that it may give, all for bit 3 or REVISION
ECO3_ON_ECO2_ALLOWED := \
	-e 'ID gives revision 2, expected 3$$' \
	-e 'ID reads 5544c02[0-9a-f]$$' \
	-e 'ID reads 5544c02[0-9a-f]( after the sweeps)?, expected 5544c03[0-9a-f]$$' \
	-e ': IRQ_STATUS (1, expected 9|0, expected 8|3, expected b)$$' \
	-e ': IRQ_STATUS bit 3 is 0, expected 1 ' \
	-e ': irq is 0 with IRQ_STATUS 8 and IRQ_ENABLE [0-9a-f]+$$' \
	-e ': irq rose at -1 and fell at -1, expected [0-9]+ and (-1|[0-9]+) ' \
	-e ': irq did not rise from clk_core edge [0-9]+ to [0-9]+, expected it at R2$$' \
	-e ': irq did not rise, so R2 is not found$$'

.PHONY: eco3-bench-on-eco2

eco3-bench-on-eco2: eco2-copy eco3-copy
	rm -rf $(ECO3_ON_ECO2_DIR)
	mkdir -p $(ECO3_ON_ECO2_DIR)/src
	cp -r $(ECO3_ON_ECO2_RTL)/design.json $(ECO3_ON_ECO2_RTL)/rtl $(ECO3_ON_ECO2_RTL)/sim $(ECO3_ON_ECO2_DIR)/src/
	cp -r $(ECO3_SRC)/model $(ECO3_SRC)/tb $(ECO3_ON_ECO2_DIR)/src/
	$(MAKE) --no-print-directory -C $(ECO3_ON_ECO2_DIR)/src -f tb/bench.mk bench-build \
	    BENCH_DIR=$(abspath $(ECO3_ON_ECO2_DIR))/tb
	$(ECO3_ON_ECO2_DIR)/tb/obj/Vdibber_udc_tb +test=rebuild +period_ns=0.709 $(ECO3_ON_ECO2_R2) \
	    +verilator+error+limit+100000 \
	    > $(ECO3_ON_ECO2_LOG) 2>&1 || true
	@log=$(ECO3_ON_ECO2_LOG); \
	verdict="$$(grep -v '^FIGURE \|^- \|^-Info: ' $$log | grep . | tail -1)"; \
	if [ "$$verdict" != "BENCH FAIL" ]; then \
	    echo "eco3-bench-on-eco2: the rebuild run ended in '$$verdict', not BENCH FAIL"; exit 1; \
	fi; \
	if ! grep -q '^rebuild: [0-9]* sweep rounds$$' $$log; then \
	    echo "eco3-bench-on-eco2: the rebuild run stopped before the end of its sweeps"; exit 1; \
	fi; \
	failures=$$(grep -c 'Assertion failed in dibber_udc_tb.fail' $$log); \
	other=$$(grep 'Assertion failed in dibber_udc_tb.fail' $$log | grep -v -E $(ECO3_ON_ECO2_ALLOWED)); \
	if [ -n "$$other" ]; then \
	    echo "eco3-bench-on-eco2: failures that bit 3 and REVISION do not explain:"; echo "$$other" | head -20; exit 1; \
	fi; \
	for pattern in $(ECO3_ON_ECO2_REQUIRED); do \
	    if ! grep -q -E "$$pattern" $$log; then echo "eco3-bench-on-eco2: no failure matches '$$pattern'"; exit 1; fi; \
	done; \
	echo "eco3-bench-on-eco2: the rebuild run fails on the 1.2 RTL as expected, $$failures failed checks, all for bit 3 or REVISION"
