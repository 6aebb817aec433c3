# Mutant proofs

MUTANT_PROOF_DIR := build/mutant_proofs

# Proofs: the patch and job fragment of each lie in tools/eqcheck/mutants
# A unit's name proves the mutated unit alone with every input free; a name
# ending in _core proves it in the whole core, with the test inputs held at
# their functional values.
MUTANT_PROOFS ?= core92 core99_core core26_core core30_core chip90_core

.PHONY: mutant-proofs
mutant-proofs:
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	    tools/eqcheck/mutant_proof.sh $$proof $(MUTANT_PROOF_DIR) $(THREADS) || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: not proved:$$failed"; exit 1; fi; \
	echo "mutant-proofs: all proved"
