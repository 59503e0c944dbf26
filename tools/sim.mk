# ===========================================================================
# sim.mk : testbench runs in Poppy, two-state and four-state
# ===========================================================================

POPPY       ?= poppy
SIM_DIR     := $(BUILD)/tb
SIM_PERIOD  := 0.937
SIM_THREADS := $(if $(THREADS),$(THREADS),4)

# Sources in compile order; the reference package precedes the bench
SIM_RTL     := $(wildcard rtl/common/*.sv) $(wildcard rtl/spine/*.sv) $(wildcard rtl/lane/*.sv) rtl/noyon_vsu.sv
SIM_MODELS  := tests/models/fakeregfile_128x64.sv tests/models/asap7_cells.sv
SIM_BENCH   := tb/vsu_ref_pkg.sv tb/vsu_ahb_master.sv tb/noyon_vsu_tb.sv
SIM_FILES   := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_TOP     := noyon_vsu_tb

# One entry per run; commas separate plusargs
SIM_RUNS    := test=latency test=operands test=hazard test=credit_pair test=ahb,err_info test=status_race \
               test=reset_core test=reset_fabric test=back_to_back test=workload test=random,seed=1 \
               test=random,seed=2

# Pass: exit 0, no BENCH FAIL or error, and BENCH PASS as the last bench line
define sim_check
	if [ $$status -eq 0 ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' $$log && \
	   [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS $$run ($$seconds s)"; \
	else \
	  echo "FAIL $$run ($$seconds s, log $$log)"; fail=1; \
	fi
endef

# ---------------------------------------------------------------------------
# Poppy, two-state through its Verilator interface
# ---------------------------------------------------------------------------
# The build folder is Poppy's own and holds files of its own.
SIM_TWO_STATE_DIR := $(SIM_DIR)/two-state
SIM_TWO_STATE     := $(SIM_TWO_STATE_DIR)/V$(SIM_TOP)

$(SIM_TWO_STATE): $(SIM_FILES)
	@mkdir -p $(SIM_TWO_STATE_DIR)
	$(POPPY) verilate --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) -Mdir $(SIM_TWO_STATE_DIR) $(SIM_FILES) > $(SIM_DIR)/two-state.log 2>&1 || \
	  { tail -n 30 $(SIM_DIR)/two-state.log; exit 1; }
	@grep '^poppy: note' $(SIM_DIR)/two-state.log || true

.PHONY: sim
sim: $(SIM_TWO_STATE)
	@fail=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/two-state-$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_TWO_STATE) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  $(sim_check); \
	  grep '^FIGURE' $$log | sed 's/^/  /'; \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$total_start" | bc | xargs printf '%.2f') s"; \
	exit $$fail

# ---------------------------------------------------------------------------
# Poppy, four-state
# ---------------------------------------------------------------------------
SIM_POPPY_LIST := $(SIM_DIR)/poppy/files.f

$(SIM_POPPY_LIST): $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/poppy
	@printf '%s\n' $(abspath $(SIM_FILES)) > $@

.PHONY: sim-four-state
sim-four-state: $(SIM_POPPY_LIST)
	@fail=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(SIM_DIR)/poppy-$$run.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(SIM_POPPY_LIST) --top $(SIM_TOP) --timescale 1ns/1ps --seed $${seed:-1} \
	    --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  $(sim_check); \
	done; \
	exit $$fail

# ---------------------------------------------------------------------------
# Race of an error bit with its clear, run with the opposite expectation
# ---------------------------------------------------------------------------
# Passes only when the run fails on exactly the three coincident trials.
.PHONY: sim-race-fault
sim-race-fault: $(SIM_TWO_STATE)
	@log=$(SIM_DIR)/two-state-status_race-inverted.log; \
	$(SIM_TWO_STATE) +test=status_race +clear_wins +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	grep -e '^ERROR' -e '^BENCH' $$log | sed 's/^/  /'; \
	errors=$$(grep -c '^ERROR' $$log); \
	coincident=$$(grep -c '^ERROR.*access edge of a write of 1: read 1, expected 0$$' $$log); \
	if [ $$status -eq 0 ] && grep -q '^BENCH FAIL' $$log && [ $$errors -eq 3 ] && [ $$coincident -eq 3 ]; then \
	  echo "status_race with the clear winning: failed as it must"; \
	else \
	  echo "status_race with the clear winning: did not fail (exit $$status, log $$log)"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Slide latency table from the latency run
# ---------------------------------------------------------------------------
.PHONY: latency-table
latency-table: $(SIM_TWO_STATE)
	@log='$(SIM_DIR)/two-state-test=latency.log'; \
	$(SIM_TWO_STATE) +test=latency +period_ns=$(SIM_PERIOD) > "$$log" 2>&1; \
	[ "$$(grep -v '^- ' "$$log" | tail -n 1)" = "BENCH PASS" ] || { echo "latency run failed, log $$log"; exit 1; }; \
	python3 scripts/latency_table.py "$$log" --source 'run test=latency' --out $(SIM_DIR)/latency_table.rst
	@cat $(SIM_DIR)/latency_table.rst
