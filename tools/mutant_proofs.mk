# Mutant proofs

MUTANT_PROOF_DIR := build/mutant_proofs

# Proofs
# A name ending _func holds scan_en at 0, _chain adds the units that the
# outputs reach, and _core proves the whole core. A name that begins with
# revb_ proves a mutant of revision B's RTL copy, which the target builds first.
MUTANT_PROOFS ?= core92 core99_core core26_func chip90_chain core30_chain revb_chip32_chain

# Whole-core proofs, each undecided within its budget
MUTANT_PROOFS_CORE := chip90_core core26_core core30_core

# Run the proofs
# MUTANT_BUDGET_S in the environment replaces each fragment's budget_wall_s.
.PHONY: mutant-proofs mutant-proofs-core
mutant-proofs: revb-src
	@$(call run_mutant_proofs,$(MUTANT_PROOFS))

mutant-proofs-core:
	@$(call run_mutant_proofs,$(MUTANT_PROOFS_CORE))

define run_mutant_proofs
proved=""; missed=""; \
for proof in $(1); do \
    status=0; \
    tools/equivalence/mutant_proof.sh $$proof $(MUTANT_PROOF_DIR) $(THREADS) || status=$$?; \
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
