# Mutant proofs

MUTANT_PROOF_DIR := build/mutant_proofs

# Proofs: the RTL patch of each, and the proof tops, lie in tests/mutants; its
# eqcheck job fragment in tools/eqcheck/mutants
# A unit's name proves the mutated unit alone with every input free; _func
# holds scan_en at 0, as the whole core's claim does. A name ending in _chain
# proves the mutated unit joined to the units that its differing outputs reach
# (tests/mutants/gl_proof_chain.v), every other input free. A name
# ending in _core proves it in the whole core, with the test inputs held at
# their functional values.
MUTANT_PROOFS ?= core92 core99_core core26_func chip90_chain core30_chain

# The whole-core proofs of the same mutants, kept for the record: each ended
# undecided within its budget
MUTANT_PROOFS_CORE := chip90_core core26_core core30_core

# MUTANT_BUDGET_S in the environment replaces each fragment's budget_wall_s.
# Only exit 0 is a proof. Exit 1 is a difference, 2 no answer within the
# budget (undecided), any other the proof could not run; each is a miss.
.PHONY: mutant-proofs mutant-proofs-core
mutant-proofs:
	@$(call run_mutant_proofs,$(MUTANT_PROOFS))

mutant-proofs-core:
	@$(call run_mutant_proofs,$(MUTANT_PROOFS_CORE))

define run_mutant_proofs
proved=""; missed=""; \
for proof in $(1); do \
    status=0; \
    tools/eqcheck/mutant_proof.sh $$proof $(MUTANT_PROOF_DIR) $(THREADS) || status=$$?; \
    case $$status in \
        0) proved="$$proved $$proof" ;; \
        1) missed="$$missed $$proof(differs)" ;; \
        2) missed="$$missed $$proof(undecided)" ;; \
        *) missed="$$missed $$proof(not run, exit $$status)" ;; \
    esac; \
done; \
echo "mutant-proofs: proved:$${proved:- none}"; \
if [ -n "$$missed" ]; then echo "mutant-proofs: miss:$$missed"; exit 1; fi; \
echo "mutant-proofs: all proved"
endef
