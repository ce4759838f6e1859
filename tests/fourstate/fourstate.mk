# Four-state check of the control outputs from the end of reset on
#   make fourstate          the RTL top
#   make fourstate-broken   the same with a copy of the stream output whose
#                           m_axis_tuser has no reset, which must fail
# A patched copy of the sources (design.json, rtl/ and sim/ in one folder):
#   make fourstate FOURSTATE_SRC=SRC FOURSTATE_DIR=OUT

FOURSTATE_DIR    ?= build/fourstate
FOURSTATE_SRC    ?= .
fourstate_src     = $(patsubst ./%,%,$(FOURSTATE_SRC)/)
FOURSTATE_RTL    := $(addprefix $(fourstate_src),$(shell python3 -c "import json, sys; \
                        print(' '.join(json.load(open(sys.argv[1]))['files']))" $(fourstate_src)design.json))
FOURSTATE_MODELS := $(sort $(wildcard $(fourstate_src)sim/*.v $(fourstate_src)sim/*.sv))

.PHONY: fourstate fourstate-broken

# Run on the RTL files $(1) with log $(2): macro and clock-gate models, RTL,
# then the bench
fourstate_run = mkdir -p $(FOURSTATE_DIR) && \
	printf '%s\n' $(FOURSTATE_MODELS) $(1) tests/fourstate/fourstate_tb.sv > $(2:.log=.f) && \
	{ $(call FOURSTATE_SIM,$(FOURSTATE_DIR)/cache) -f $(2:.log=.f) --top fourstate_tb > $(2) 2>&1; \
	  status=$$?; grep -m 5 'ERROR' $(2); tail -n 2 $(2); \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "FOURSTATE PASS" ]; }

fourstate: $(FOURSTATE_RTL) tests/fourstate/fourstate_tb.sv
	test -n "$(FOURSTATE_RTL)"
	$(call fourstate_run,$(FOURSTATE_RTL),$(FOURSTATE_DIR)/fourstate.log)

fourstate_output = $(fourstate_src)rtl/udc_axis_out.sv

fourstate-broken: $(FOURSTATE_RTL) tests/fourstate/fourstate_tb.sv
	mkdir -p $(FOURSTATE_DIR)/broken
	sed "/m_axis_tuser <= 1'b0;/d" $(fourstate_output) > $(FOURSTATE_DIR)/broken/udc_axis_out.sv
	! cmp -s $(fourstate_output) $(FOURSTATE_DIR)/broken/udc_axis_out.sv
	$(call fourstate_run,$(subst $(fourstate_output),$(FOURSTATE_DIR)/broken/udc_axis_out.sv,$(FOURSTATE_RTL)),$(FOURSTATE_DIR)/broken.log) || true
	[ "$$(tail -n 1 $(FOURSTATE_DIR)/broken.log | cut -c1-14)" = "FOURSTATE FAIL" ]
	@echo "fourstate-broken: the missing reset was caught"
