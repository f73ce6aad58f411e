.PHONY: mutant-proofs mutant-proofs-selftest mutant-proofs-open

# Survivors of sign-off's mutation check that no output shows, each proved against its own module
# (tests/mutants/mutants.json). The self-test runs the same proof on mutants that do change an output. The
# open ones are survivors whose proof has not held; their target reports and fails nothing.
MUTANT_DIR     ?= build/verify/mutants
MUTANT_TABLE   := tests/mutants/mutants.json tests/mutants/mutate.py
MUTANT_PROOFS  := $(shell python3 tests/mutants/mutate.py --list equivalent)
MUTANT_FAULTS  := $(shell python3 tests/mutants/mutate.py --list different)
MUTANT_OPEN    := $(shell python3 tests/mutants/mutate.py --list open)

.SECONDARY: $(foreach mutant,$(MUTANT_PROOFS) $(MUTANT_FAULTS) $(MUTANT_OPEN),$(MUTANT_DIR)/$(mutant)/golden.f \
  $(MUTANT_DIR)/$(mutant)/candidate.f $(MUTANT_DIR)/$(mutant)/in/ref.v $(MUTANT_DIR)/$(mutant)/in/net.v \
  $(MUTANT_DIR)/$(mutant)/job.yaml)

$(MUTANT_DIR)/%/golden.f $(MUTANT_DIR)/%/candidate.f &: $(MUTANT_TABLE) $(RTL_FILES) $(SRAM_MODELS)
	python3 tests/mutants/mutate.py $* --out $(MUTANT_DIR)/$*

mutant-proofs: $(addprefix $(MUTANT_DIR)/,$(addsuffix /verdict.txt,$(MUTANT_PROOFS)))
	@status=0; for verdict in $^; do grep -q ' EQUIVALENT ' $$verdict || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "MUTANT PROOFS PASS"; else echo "MUTANT PROOFS FAIL"; fi; exit $$status

mutant-proofs-selftest: $(addprefix $(MUTANT_DIR)/,$(addsuffix /verdict.txt,$(MUTANT_FAULTS)))
	@status=0; for verdict in $^; do \
	  if grep -q ' DIFFERENT: ' $$verdict; then echo "the proof failed on a mutant that changes an output, as it must"; \
	  else echo "the proof did not fail on a mutant that changes an output"; status=1; fi; done; exit $$status

mutant-proofs-open: $(addprefix $(MUTANT_DIR)/,$(addsuffix /verdict.txt,$(MUTANT_OPEN)))
	@cat $^
