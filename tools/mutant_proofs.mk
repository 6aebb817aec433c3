# Mutant proofs

MUTANT_PROOF_DIR := build/mutant_proofs

# Proofs: the RTL patch of each, and the proof tops, lie in tests/mutants; its
# eqcheck job fragment in tools/equivalence/mutants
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

# A second engine: property-directed reachability (SymbiYosys, abc pdr) on a
# mutant of gl_merge against the RTL's unit (tools/sby/mutant_sby.sh, the
# miter tests/mutants/miter_merge.sv). core26_func holds scan_en at 0, as
# eqcheck's job of that name does. MUTANT_SBY_TIMEOUT (s, 5400 by default)
# bounds each run; exit as above.
MUTANT_SBY ?= core26_func
MUTANT_SBY_DIR := build/mutant_sby

.PHONY: mutant-proofs-sby mutant-proofs-sby-fault
mutant-proofs-sby:
	tools/sby/mutant_sby.sh $(MUTANT_SBY) $(MUTANT_SBY_DIR)

# The same claim on a lost reset that shows at the unit's outputs: late_cnt
# without reset (tests/mutants/merge_late_noreset_func.patch) must be reported
# as a difference, with its trace.
mutant-proofs-sby-fault:
	status=0; MUTANT_SBY_TIMEOUT=1800 tools/sby/mutant_sby.sh merge_late_noreset_func $(MUTANT_SBY_DIR) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-proofs-sby-fault: merge_late_noreset_func ended with exit $$status, not as a difference"; exit 1; fi; \
	ls $(MUTANT_SBY_DIR)/merge_late_noreset_func/merge_late_noreset_func/engine_0/trace*

# A third engine on the same miter: ABC's dprove (BMC, retiming, induction,
# interpolation, then PDR for MUTANT_DPROVE_PDR_S seconds) on the AIGER that
# mutant-proofs-sby wrote for MUTANT_SBY. "Networks are equivalent" is a
# proof; "not equivalent" a difference; anything else undecided.
MUTANT_DPROVE_PDR_S ?= 2400

.PHONY: mutant-proofs-dprove
mutant-proofs-dprove:
	aig=$(MUTANT_SBY_DIR)/$(MUTANT_SBY)/$(MUTANT_SBY)/model/design_aiger.aig; \
	test -s $$aig || { echo "mutant-proofs-dprove: no $$aig (run make mutant-proofs-sby first)"; exit 4; }; \
	yosys-abc -c "read_aiger $$aig; fold; strash; print_stats; dprove -v -T $(MUTANT_DPROVE_PDR_S)" \
	    > $(MUTANT_SBY_DIR)/$(MUTANT_SBY)/dprove.log 2>&1 || { echo "mutant-proofs-dprove: ABC failed"; exit 5; }; \
	grep -E 'Networks are|Reached timeout' $(MUTANT_SBY_DIR)/$(MUTANT_SBY)/dprove.log; \
	if grep -q 'Networks are equivalent' $(MUTANT_SBY_DIR)/$(MUTANT_SBY)/dprove.log; then echo "mutant-proofs-dprove: $(MUTANT_SBY) PROVED"; \
	elif grep -q 'Networks are not equivalent' $(MUTANT_SBY_DIR)/$(MUTANT_SBY)/dprove.log; then echo "mutant-proofs-dprove: $(MUTANT_SBY) DIFFERS"; exit 1; \
	else echo "mutant-proofs-dprove: $(MUTANT_SBY) UNDECIDED"; exit 2; fi
