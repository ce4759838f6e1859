# Formal equivalence proofs of surviving mutants against the RTL
# make mutant-equiv proves mutant 92. MUTANT_EQUIV_CASE=differs runs a mutant
# that does change an output, and must fail. MUTANT_EQUIV_CASE=mutant17 is
# not decided within 900 s (MUTANT_EQUIV_BUDGET=900), so it fails too.

MUTANT_EQUIV_CASE ?= mutant92
MUTANT_EQUIV_BUDGET ?= 600

.PHONY: mutant-equiv

mutant-equiv:
	mkdir -p build/mutant_equiv
	set -o pipefail; MUTANT_EQUIV_BUDGET=$(MUTANT_EQUIV_BUDGET) \
	    bash tests/mutant_equiv/run.sh $(MUTANT_EQUIV_CASE) 2>&1 | tee build/mutant_equiv/$(MUTANT_EQUIV_CASE).log
