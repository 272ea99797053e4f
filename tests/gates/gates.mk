# ============================================================================
# gates.mk : proofs and lockstep comparison of the idle-off gates
# ============================================================================

# The including makefile keeps its own default goal.
gates_default_goal := $(.DEFAULT_GOAL)

GATES_DIR           := build/gates
GATES_THREADS       ?= 2
GATES_SEEDS         ?= 8
GATES_PROOF_SECONDS ?= 300

.PHONY: gate-checks

# Simulations run on one thread each, inside the checks' own thread count.
gate-checks: SIM_THREADS = 1
gate-checks: lp-source eco-source
	@rm -rf $(GATES_DIR) && mkdir -p $(GATES_DIR)
	python3 tests/gates/gate_checks.py --gated $(LP_SOURCE) --reference $(ECO_SOURCE) --work $(GATES_DIR) \
	    --threads $(GATES_THREADS) --seeds $(GATES_SEEDS) --proof-timeout $(GATES_PROOF_SECONDS) \
	    --simulate '$(call SIMULATE,{list},{top},{seed})' \
	    --simulate-random '$(call SIMULATE_RANDOM_START,{list},{top},{seed},{module})' \
	    2>&1 | tee $(GATES_DIR)/gate_checks.log

.DEFAULT_GOAL := $(gates_default_goal)
