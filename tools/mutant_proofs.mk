# Unit proofs of the mutants that the sign-off's mutants check left undecided in clock-gated logic

.PHONY: mutant-proofs

MUTANT_DIR ?= build/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 1800
export MUTANT_THREADS MUTANT_BUDGET_S

# Mutant numbers of the release run, 11 once more with scan_en held low, and a control that must differ
MUTANT_PROOFS := 1 23 11 11-functional control

mutant-proofs: $(foreach name,$(MUTANT_PROOFS),$(MUTANT_DIR)/$(name).pass)

$(MUTANT_DIR)/%.pass: tools/mutant_proof.sh tools/mutant_synth.tcl rtl/tsf_close_control.sv rtl/tsf_seed_queue.sv \
		rtl/tsf_pkg.sv rtl/tsf_clock_gate.sv rtl/tsf_window_bounds.sv
	@mkdir -p $(MUTANT_DIR)
	rm -f $@
	bash tools/mutant_proof.sh $* $(MUTANT_DIR)/$*
	touch $@
