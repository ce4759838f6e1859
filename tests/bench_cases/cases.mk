# Bank hazard runs of the 1.5 GHz grade, on the 1.3 copy and the grade's copy
#
#   make eco3-cases                 sameword and rowready on the 1.3 copy
#   make grade1500-cases            the same runs on the grade's copy
#   make eco3-cases-mutants         each 1.3 bug of tests/faults caught by them
#   make grade1500-cases-mutants    each grade bug of tests/faults caught by them
#
# A mutant target fails when a bug survives both runs or its copy, build or
# run breaks.

CASES_RUNS              := sameword rowready
ECO3_CASES_MUTANTS      := $(sort $(wildcard tests/faults/eco3_*.patch))
GRADE1500_CASES_MUTANTS := $(sort $(wildcard tests/faults/grade1500_*.patch))

.PHONY: eco3-cases grade1500-cases eco3-cases-mutants grade1500-cases-mutants

eco3-cases: eco3-cases-copy
	$(MAKE) --no-print-directory -C $(ECO3_CASES_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(ECO3_CASES_DIR))/tb \
	    BENCH_RUNS="$(CASES_RUNS)"

grade1500-cases: grade1500-copy
	$(MAKE) --no-print-directory -C $(GRADE1500_SRC) -f tb/bench.mk bench BENCH_DIR=$(abspath $(GRADE1500_DIR))/tb \
	    BENCH_RUNS="$(CASES_RUNS)" BENCH_PERIOD_NS=0.666

# $(1) copy, $(2) bugs, $(3) folder for the planted copies, $(4) clock period in ns
define cases_mutants
	@[ -n "$(2)" ] || { echo "no bug patches found for $(1)"; exit 1; }
	@missed=0; \
	for bug in $(2); do \
	    BENCH_PERIOD_NS=$(4) tests/bench_cases/mutant.sh $(1) $$bug $(3)/$$(basename $$bug .patch) $(CASES_RUNS) \
	        || missed=$$((missed + 1)); \
	done; \
	echo "$$missed of $(words $(2)) bugs missed or broken"; \
	[ $$missed -eq 0 ]
endef

eco3-cases-mutants: eco3-cases-copy
	$(call cases_mutants,$(ECO3_CASES_SRC),$(ECO3_CASES_MUTANTS),$(ECO3_CASES_DIR)/mutants,0.709)

grade1500-cases-mutants: grade1500-copy
	$(call cases_mutants,$(GRADE1500_SRC),$(GRADE1500_CASES_MUTANTS),$(GRADE1500_DIR)/mutants,0.666)
