# Trace of the ID register's REVISION field to its tie cells
#   make revision-trace        the release 1.2 layout's netlist and DEF
#   make revision-trace-synth  the release 1.2 synthesis, without placement
#   make revision-trace-bad    the release 1.1 layout, whose read logic holds
#                              REVISION as a constant, which must fail
#   make revision-trace-grade-bad  the same for GRADE on the 1.5 GHz grade's layout
# Another layout: make revision-trace REVISION_NETLIST=FINAL.v REVISION_DEF=FINAL.def,
# with REVISION_EXPECT its revision (3 for release 1.3). The defaults name
# the 1.1 and 1.2 ECO layouts, which are outside the build since release 1.4
# and are built at commit 3c6d6ca; CI gives each current layout's files and
# takes its bad input from revision-trace-grade-bad.

REVISION_DIR      ?= build/eco2/revision
REVISION_NETLIST  ?= build/eco2/flow/results/asap7/dibber_udc/base/6_final.v
REVISION_DEF      ?= $(REVISION_NETLIST:.v=.def)
REVISION_SYNTH    ?= build/eco2/synth/dibber_udc.v
REVISION_BAD      ?= build/eco1/flow/results/asap7/dibber_udc/base/6_final
REVISION_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
REVISION_EXPECT   ?= 2
# GRADE to trace as well, where the layout sets it with ties (the two-lane derivative)
REVISION_GRADE    ?=
REVISION_TRACE     = python3 tests/revision/revision_trace.py --platform $(REVISION_PLATFORM)

.PHONY: revision-trace revision-trace-synth revision-trace-bad

# Run on netlist and DEF $(1) with log $(2) and options $(3). The inputs are read where their
# own runs leave them and are never prerequisites, so that no check starts a
# synthesis or layout run.
revision_run = mkdir -p $(REVISION_DIR) && \
	for input in $(1); do \
	    [ -f $$input ] || { echo "REVISION TRACE FAIL: no file $$input" | tee $(2); exit 1; }; \
	done && \
	{ $(REVISION_TRACE) $(3) $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "REVISION TRACE PASS" ]; }

revision-trace: tests/revision/revision_trace.py
	$(call revision_run,$(REVISION_NETLIST) $(REVISION_DEF),$(REVISION_DIR)/revision_trace.log,--revision $(REVISION_EXPECT) \
	    $(if $(REVISION_GRADE),--grade $(REVISION_GRADE)))

revision-trace-synth: tests/revision/revision_trace.py
	$(call revision_run,$(REVISION_SYNTH),$(REVISION_DIR)/revision_trace_synth.log)

# Release 1.1 folds REVISION 1 into the address decode of the read
# multiplexer, so the trace must find no tie for any of the four bits.
revision-trace-bad: tests/revision/revision_trace.py
	$(call revision_run,$(REVISION_BAD).v $(REVISION_BAD).def,$(REVISION_DIR)/revision_trace_bad.log) || true
	[ "$$(tail -n 1 $(REVISION_DIR)/revision_trace_bad.log)" = "REVISION TRACE FAIL" ]
	[ "$$(grep -c '^MISS bit [4-7]: no tie cell sets it' $(REVISION_DIR)/revision_trace_bad.log)" -eq 4 ]
	@echo "revision-trace-bad: the 1.1 layout's constant REVISION was caught on all four bits"

# The 1.5 GHz grade sets GRADE as a constant of the read logic, so a trace of
# GRADE on its layout must find no tie for any of the four bits
REVISION_GRADE_BAD ?= build/grade1500/layout/results/asap7/dibber_udc/base/6_final

.PHONY: revision-trace-grade-bad

revision-trace-grade-bad: tests/revision/revision_trace.py
	$(call revision_run,$(REVISION_GRADE_BAD).v $(REVISION_GRADE_BAD).def,$(REVISION_DIR)/revision_trace_grade_bad.log,\
	    --revision 0 --grade 1) || true
	[ "$$(tail -n 1 $(REVISION_DIR)/revision_trace_grade_bad.log)" = "REVISION TRACE FAIL" ]
	grep -q '^MISS bit 8: no tie cell sets it' $(REVISION_DIR)/revision_trace_grade_bad.log
