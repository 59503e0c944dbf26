# ===========================================================================
# sim.mk : testbench runs in Verilator and in Poppy
# ===========================================================================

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
SIM_RUNS    := test=latency test=operands test=hazard test=credit_pair test=ahb test=reset_core \
               test=reset_fabric test=back_to_back test=workload test=random,seed=1 test=random,seed=2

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
# Verilator
# ---------------------------------------------------------------------------
SIM_VERILATOR := $(SIM_DIR)/verilator/V$(SIM_TOP)

$(SIM_VERILATOR): $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator $(SIM_FILES) > $(SIM_DIR)/verilator.log 2>&1 || \
	  { tail -n 30 $(SIM_DIR)/verilator.log; exit 1; }

.PHONY: sim
sim: $(SIM_VERILATOR)
	@fail=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/verilator-$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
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
	  poppy sim -f $(SIM_POPPY_LIST) --top $(SIM_TOP) --timescale 1ns/1ps --seed $${seed:-1} \
	    --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  $(sim_check); \
	done; \
	exit $$fail
