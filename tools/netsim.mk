# ===========================================================================
# netsim.mk : scan shift and reset simulations in Poppy
# ===========================================================================

POPPY          ?= poppy
LAYPNR         ?= laypnr
NETSIM_BUILD   := $(BUILD)/netsim
NETSIM_THREADS ?= 4
NETSIM_SRAM    := tests/models/fakeregfile_128x64.sv

# Pass: exit 0, no error line, and PASS as the bench's last verdict line
# $(1) log, $(2) verdict word of the bench, $(3) name of the run
define netsim_check
	verdict=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -n 1); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	grep -E '^$(2) ' $(1) | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && ! grep -q -E '^(ERROR|%Error|error)' $(1) && [ "$$verdict" = "$(2) PASS" ]; then \
	  echo "$(3): PASS in $$seconds s"; \
	else \
	  grep -E '^(ERROR|%Error|error)' $(1) | head -n 5 | sed 's/^/  /'; \
	  echo "$(3): FAIL in $$seconds s (exit $$status, log $(1))"; exit 1; \
	fi
endef

# ---------------------------------------------------------------------------
# Kit cell models for every threshold
# ---------------------------------------------------------------------------
NETSIM_CELLS := $(NETSIM_BUILD)/models/asap7_cells.v

$(NETSIM_CELLS): scripts/scan_shift.py
	@mkdir -p $(dir $@)
	@python3 scripts/scan_shift.py models --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
# $(1) run name, $(2) top module, $(3) netlists, $(4) tracing options
SCAN_OUTSIDE := --allow-outside 'DFFASRHQNx1_ASAP7_75t_*' --allow-outside 'DFFLQNx1_ASAP7_75t_*'

define scan_sim
	@rm -rf $(NETSIM_BUILD)/$(1) && mkdir -p $(NETSIM_BUILD)/$(1)
	@for netlist in $(3); do cp $$netlist $(NETSIM_BUILD)/$(1)/; done
	@python3 scripts/scan_shift.py trace --top $(2) --out $(NETSIM_BUILD)/$(1) $(4) $(SCAN_OUTSIDE) \
	  $(foreach netlist,$(3),--netlist $(NETSIM_BUILD)/$(1)/$(notdir $(netlist)))
	@start=$$(date +%s.%N); \
	$(POPPY) sim $(NETSIM_CELLS) $(foreach netlist,$(3),$(NETSIM_BUILD)/$(1)/$(notdir $(netlist))) $(NETSIM_SRAM) \
	  tb/scan/scan_shift_tb.sv -I $(NETSIM_BUILD)/$(1) --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	  --threads $(NETSIM_THREADS) > $(NETSIM_BUILD)/$(1)/sim.log 2>&1; status=$$?; \
	$(call netsim_check,$(NETSIM_BUILD)/$(1)/sim.log,SCAN,$(1))
endef

LANE_SCAN_NETLIST ?= $(BUILD)/lane/5_place.v

.PHONY: lane-scan-sim
lane-scan-sim: $(LANE_SCAN_NETLIST) $(NETSIM_CELLS) scripts/scan_shift.py tb/scan/scan_shift_tb.sv $(NETSIM_SRAM)
	$(call scan_sim,lane_scan,vsu_lane,$(LANE_SCAN_NETLIST),--clock clk --high rst_n --high scan_en)

# ---------------------------------------------------------------------------
# Four-state reset from an unknown start
# ---------------------------------------------------------------------------
RESET_X_RTL    ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/spine/*.sv)) \
                  $(sort $(wildcard rtl/lane/*.sv)) rtl/noyon_vsu.sv
RESET_X_MODELS := $(NETSIM_SRAM) tests/models/asap7_cells.sv
RESET_X_DIR    := $(NETSIM_BUILD)/reset_x

.PHONY: reset-x
reset-x: $(RESET_X_RTL) $(RESET_X_MODELS) tb/reset_x/reset_x_tb.sv
	@mkdir -p $(RESET_X_DIR)
	@start=$$(date +%s.%N); \
	$(POPPY) sim $(RESET_X_RTL) $(RESET_X_MODELS) tb/reset_x/reset_x_tb.sv --top reset_x_tb --timescale 1ns/1ps \
	  --seed 1 --threads $(NETSIM_THREADS) > $(RESET_X_DIR)/sim.log 2>&1; status=$$?; \
	$(call netsim_check,$(RESET_X_DIR)/sim.log,RESET_X,reset-x)

# ---------------------------------------------------------------------------
# Scan shift at the top, with the lane's own netlist in every lane
# ---------------------------------------------------------------------------
# The top's flow keeps DEF only, so OpenROAD writes its netlist. The lane's
# LEF comes with the top's placement, which reads the lane's abstract.
TOP_SCAN_DEF          ?= $(BUILD)/top/5_place.def
TOP_SCAN_LANE_LEF     ?= $(BUILD)/lane/abstract/vsu_lane.lef
TOP_SCAN_LANE_NETLIST ?= $(BUILD)/lane/5_place.v
TOP_SCAN_NETLIST_DIR  := $(NETSIM_BUILD)/top_netlist
TOP_SCAN_NETLIST      := $(TOP_SCAN_NETLIST_DIR)/noyon_vsu.v

.PHONY: top-scan-sim
top-scan-sim: $(TOP_SCAN_DEF) $(TOP_SCAN_LANE_NETLIST) $(NETSIM_CELLS) scripts/scan_shift.py \
              scripts/scan_shift_netlist.tcl tb/scan/scan_shift_tb.sv $(NETSIM_SRAM)
	@mkdir -p $(TOP_SCAN_NETLIST_DIR)
	@SCAN_DEF=$(TOP_SCAN_DEF) SCAN_EXTRA_LEFS="$(TOP_SCAN_LANE_LEF)" SCAN_NETLIST=$(TOP_SCAN_NETLIST) \
	  $(LAYPNR) -exit scripts/scan_shift_netlist.tcl > $(TOP_SCAN_NETLIST_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(TOP_SCAN_NETLIST_DIR)/netlist.log; exit 1; }
	$(call scan_sim,top_scan,noyon_vsu,$(TOP_SCAN_NETLIST) $(TOP_SCAN_LANE_NETLIST),\
	  --clock clk --clock hclk --high rst_n --high hresetn --high scan_en --high scan_mode)

$(BUILD)/top/5_place.def: $(BUILD)/top/5_place.odb
