# BANK EQUIVALENCE PROOFS

FORMAL_BUILD ?= build/formal
FORMAL_PROOFS := $(patsubst formal/mutants/%.patch,formal-proof-%,$(wildcard formal/mutants/*.patch))
FORMAL_CASES := $(patsubst tests/cases/%.patch,formal-case-%,$(wildcard tests/cases/bank_equiv_*.patch))

.PHONY: formal formal-selftest $(FORMAL_PROOFS) $(FORMAL_CASES)

formal: $(FORMAL_PROOFS)

$(FORMAL_PROOFS): formal-proof-%:
	formal/bank_equiv.sh formal/mutants/$*.patch $(FORMAL_BUILD)

# Each bad input must end in a counterexample, so an error or a time-out fails here as well
formal-selftest: $(FORMAL_CASES)

$(FORMAL_CASES): formal-case-%:
	formal/bank_equiv.sh tests/cases/$*.patch $(FORMAL_BUILD)/selftest; test $$? -eq 1
