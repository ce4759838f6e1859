# Timing of the row rebuild interrupt against the commit's write response
#
#   make eco3-rebuildtime                 the run on the 1.3 copy
#   make grade1500-rebuildtime            the run on the grade's copy
#   make eco3-rebuildtime-mutants         each bug below caught by it on the 1.3 copy
#   make grade1500-rebuildtime-mutants    the same on the grade's copy
#
# A mutant target fails when a bug survives the run or its copy, build or
# run breaks. Both bugs apply to either copy, whose lines there are alike.

REBUILDTIME_MUTANTS := tests/faults/rebuild_event_reg_late.patch tests/faults/rebuild_toggle_core_late.patch

.PHONY: eco3-rebuildtime grade1500-rebuildtime eco3-rebuildtime-mutants grade1500-rebuildtime-mutants

eco3-rebuildtime: eco3-cases-copy
	$(MAKE) --no-print-directory -C $(ECO3_CASES_SRC) -f tb/bench.mk bench-rebuildtime \
	    BENCH_DIR=$(abspath $(ECO3_CASES_DIR))/tb

grade1500-rebuildtime: grade1500-copy
	$(MAKE) --no-print-directory -C $(GRADE1500_SRC) -f tb/bench.mk bench-rebuildtime \
	    BENCH_DIR=$(abspath $(GRADE1500_DIR))/tb BENCH_PERIOD_NS=0.666

# $(1) copy, $(2) folder for the planted copies, $(3) clock period in ns
define rebuildtime_mutants
	@missed=0; \
	for bug in $(REBUILDTIME_MUTANTS); do \
	    BENCH_PERIOD_NS=$(3) tests/bench_cases/mutant.sh $(1) $$bug $(2)/$$(basename $$bug .patch) rebuildtime \
	        || missed=$$((missed + 1)); \
	done; \
	echo "$$missed of $(words $(REBUILDTIME_MUTANTS)) bugs missed or broken"; \
	[ $$missed -eq 0 ]
endef

eco3-rebuildtime-mutants: eco3-cases-copy
	$(call rebuildtime_mutants,$(ECO3_CASES_SRC),$(ECO3_CASES_DIR)/rebuildtime_mutants,0.709)

grade1500-rebuildtime-mutants: grade1500-copy
	$(call rebuildtime_mutants,$(GRADE1500_SRC),$(GRADE1500_DIR)/rebuildtime_mutants,0.666)
