# BANK EQUIVALENCE PROOFS

FORMAL_BUILD ?= build/formal
FORMAL_PROOFS := $(patsubst formal/mutants/%.patch,formal-proof-%,$(wildcard formal/mutants/*.patch))
FORMAL_CASES := $(patsubst tests/cases/%.patch,formal-case-%,$(wildcard tests/cases/bank_equiv_*.patch))

.PHONY: formal formal-selftest formal-case-scan-low $(FORMAL_PROOFS) $(FORMAL_CASES)

formal: $(FORMAL_PROOFS)

# These show only while scan_en is high, so they are proved in functional mode
FORMAL_SCAN_LOW := gate_a4_control_lane_3_always_on

$(FORMAL_PROOFS): formal-proof-%:
	formal/bank_equiv.sh $(if $(filter $*,$(FORMAL_SCAN_LOW)),--scan-low) formal/mutants/$*.patch $(FORMAL_BUILD)

# Each bad input must end in a counterexample, so an error or a time-out fails here as well
formal-selftest: $(FORMAL_CASES) formal-case-scan-low

# The functional-mode proof must still see a fault that needs no scan
formal-case-scan-low:
	formal/bank_equiv.sh --scan-low tests/cases/bank_equiv_gate_a4_control.patch $(FORMAL_BUILD)/selftest; test $$? -eq 1

$(FORMAL_CASES): formal-case-%:
	formal/bank_equiv.sh tests/cases/$*.patch $(FORMAL_BUILD)/selftest; test $$? -eq 1
