# ===========================================================================
# eco_sim.mk : release 2.1 testbench runs on the patched copy
# ===========================================================================

# The rules of sim.mk and netsim.mk run in a sub-make with their sources and
# folders moved to the patched copy. These lists are expanded in recipes only,
# because sim.mk and netsim.mk are read after this file.
ECO_SIM_DIR   := $(ECO_DIR)/tb
# The ahb run also takes the ERR_INFO cases, which release 2.0's run list left out.
ECO_SIM_FILES  = SIM_DIR=$(ECO_SIM_DIR) SIM_RTL="$(addprefix $(ECO_SRC)/,$(SIM_RTL))" \
                 SIM_BENCH="$(addprefix $(ECO_SRC)/,$(SIM_BENCH))" \
                 SIM_RUNS="$(patsubst test=ahb,test=ahb$(comma)err_info,$(SIM_RUNS))"
comma := ,

.PHONY: eco-sim eco-sim-four-state eco-sim-frozen-fault eco-reset-x eco-latency-table eco-sim-mutant

# ---------------------------------------------------------------------------
# Twelve runs, two-state and four-state
# ---------------------------------------------------------------------------
eco-sim: $(ECO_SRC)/applied
	+@$(MAKE) --no-print-directory sim $(ECO_SIM_FILES)

eco-sim-four-state: $(ECO_SRC)/applied
	+@$(MAKE) --no-print-directory sim-four-state $(ECO_SIM_FILES)

# ---------------------------------------------------------------------------
# Patched bench on release 2.0's RTL
# ---------------------------------------------------------------------------
# The frozen RTL still reads ID 0x5653_5520. The ahb run must end in BENCH FAIL
# with every error a read of ID giving that value against 0x5653_5521, and the
# reset value among them, so that a run failing for any other cause is no pass.
ECO_FAULT_DIR := $(ECO_DIR)/frozen_fault
ECO_FAULT_ID  := read of 00 gave 56535520, expected 56535521

eco-sim-frozen-fault: $(ECO_SRC)/applied
	@rm -f '$(ECO_FAULT_DIR)/two-state-test=ahb.log'
	+@$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_FAULT_DIR) SIM_RUNS=test=ahb \
	  SIM_BENCH="$(addprefix $(ECO_SRC)/,$(SIM_BENCH))" || true
	@log='$(ECO_FAULT_DIR)/two-state-test=ahb.log'; \
	test -s "$$log" || { echo "eco-sim-frozen-fault: FAIL no log of the ahb run"; exit 1; }; \
	grep '^ERROR' "$$log" | sed 's/^/  /'; \
	errors=$$(grep -c '^ERROR' "$$log"); \
	id_errors=$$(grep -c '^ERROR .*: ID [a-z ]*: $(ECO_FAULT_ID)$$' "$$log"); \
	if grep -q '^BENCH FAIL' "$$log" && [ $$errors -ge 1 ] && [ $$errors -eq $$id_errors ] && \
	   grep -q '^ERROR .*: ID reset value: $(ECO_FAULT_ID)$$' "$$log"; then \
	  echo "eco-sim-frozen-fault: PASS the ahb run fails on release 2.0's RTL, $$id_errors of $$errors errors on ID"; \
	else \
	  echo "eco-sim-frozen-fault: FAIL the ahb run did not fail on the ID check alone ($$id_errors of $$errors errors on ID, log $$log)"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------------------
# Four-state reset and latency table
# ---------------------------------------------------------------------------
eco-reset-x: $(ECO_SRC)/applied
	+@$(MAKE) --no-print-directory reset-x RESET_X_RTL="$(addprefix $(ECO_SRC)/,$(RESET_X_RTL))" \
	  RESET_X_DIR=$(ECO_DIR)/reset_x

eco-latency-table: $(ECO_SRC)/applied
	+@$(MAKE) --no-print-directory latency-table $(ECO_SIM_FILES)

# ---------------------------------------------------------------------------
# Twelve runs on a counter mutant
# ---------------------------------------------------------------------------
# ECO_MUTANT is one patch of tb/proof/mutants on the patched csr_core. The
# runs are expected to pass, since no run comes near a full counter.
ECO_MUTANT     ?= tb/proof/mutants/uop_detect_low_bits.patch
ECO_MUTANT_DIR  = $(ECO_DIR)/mutant/$(basename $(notdir $(ECO_MUTANT)))

eco-sim-mutant: $(ECO_SRC)/applied $(ECO_MUTANT)
	@rm -rf $(ECO_MUTANT_DIR)/src
	@mkdir -p $(ECO_MUTANT_DIR)/src
	@cp -r $(ECO_SRC)/rtl $(ECO_MUTANT_DIR)/src/
	@patch -d $(ECO_MUTANT_DIR)/src -p1 -s --fuzz=0 --no-backup-if-mismatch < $(ECO_MUTANT) \
	  || { echo "eco-sim-mutant: $(ECO_MUTANT) does not apply"; exit 1; }
	+@$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_MUTANT_DIR)/tb \
	  SIM_RTL="$(addprefix $(ECO_MUTANT_DIR)/src/,$(SIM_RTL))" SIM_BENCH="$(addprefix $(ECO_SRC)/,$(SIM_BENCH))"
