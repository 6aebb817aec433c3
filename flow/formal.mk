# Mutant proofs by the open formal tools

# Property-directed reachability
# SymbiYosys with abc pdr proves a mutant of gl_merge against the RTL's unit
# on the miter tests/mutants/miter_merge.sv. MUTANT_SBY_TIMEOUT (s, 5400 by
# default) bounds each run. Exit 0 is a proof, 1 a difference, 2 no answer.
MUTANT_SBY ?= core26_func
MUTANT_SBY_DIR := build/mutant_sby

.PHONY: mutant-proofs-sby mutant-proofs-sby-fault
mutant-proofs-sby:
	scripts/mutant_sby.sh $(MUTANT_SBY) $(MUTANT_SBY_DIR)

# Check a lost reset
# late_cnt without reset (tests/mutants/merge_late_noreset_func.patch) shows
# at the unit's outputs, so it must end as a difference with a trace.
mutant-proofs-sby-fault:
	status=0; MUTANT_SBY_TIMEOUT=1800 scripts/mutant_sby.sh merge_late_noreset_func $(MUTANT_SBY_DIR) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mutant-proofs-sby-fault: merge_late_noreset_func ended with exit $$status, not as a difference"; exit 1; fi; \
	ls $(MUTANT_SBY_DIR)/merge_late_noreset_func/merge_late_noreset_func/engine_0/trace*

# Prove the same miter by ABC's dprove
# It runs on the AIGER that mutant-proofs-sby wrote for MUTANT_SBY, with PDR
# as its last engine for MUTANT_DPROVE_PDR_S seconds.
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
