# ===========================================================================
# Makefile : Noyon-VSU build, simulation, layout and sign-off
# ===========================================================================

BUILD    ?= build
THREADS  ?= 8
SIGNOFF  ?= signoff
OPENROAD ?= openroad

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

.PHONY: all
all: lane-place top-place

.PHONY: help
help:
	@echo "simulation:  sim sim-four-state reset-x lane-scan-sim"
	@echo "crossing:    core-reset-split core-reset-split-faults"
	@echo "layout:      lane-synth lane-place lane-route top-synth top-place top-route"
	@echo "checks:      lane-check-floorplan top-check-floorplan lane-equiv hold-cells"
	@echo "proofs:      saturation-proof saturation-proof-mutants slide-tag-proof"
	@echo "change:      spare-trial spare-trial-faults (SPARE_TRIAL_DB=database)"
	@echo "sign-off:    signoff-bench signoff-early signoff model"
	@echo "landing:     ci"

-include tools/*.mk
-include model/model.mk

# ---------------------------------------------------------------------------
# Floorplan checks
# ---------------------------------------------------------------------------
.PHONY: lane-check-floorplan top-check-floorplan
lane-check-floorplan: $(BUILD)/lane/5_place.odb
	CHECK_LEVEL=lane CHECK_FLOORPLAN_DEF=$(BUILD)/lane/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/lane/5_place.def \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(BUILD)/lane/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|[0-9]+ passed)" $(BUILD)/lane/logs/check_floorplan.log; exit $$status

top-check-floorplan: $(BUILD)/top/5_place.odb
	CHECK_LEVEL=top CHECK_FLOORPLAN_DEF=$(BUILD)/top/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/top/5_place.def \
	  CHECK_EXTRA_LEFS="$(BUILD)/lane/abstract/vsu_lane.lef" \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(BUILD)/top/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|[0-9]+ passed)" $(BUILD)/top/logs/check_floorplan.log; exit $$status

# The check must fail on a copy of the placed lane with a turned macro, a pin
# on the wrong edge, a spare cluster on a macro and a spare deleted, on exactly
# those four items.
.PHONY: lane-check-floorplan-faults
lane-check-floorplan-faults: $(BUILD)/lane/5_place.odb tests/cases/floorplan_faults.py
	@mkdir -p $(BUILD)/faults
	python3 tests/cases/floorplan_faults.py $(BUILD)/lane/5_place.def $(BUILD)/faults/5_place_faulty.def
	@CHECK_LEVEL=lane CHECK_FLOORPLAN_DEF=$(BUILD)/lane/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/faults/5_place_faulty.def \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(BUILD)/faults/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|[0-9]+ passed)" $(BUILD)/faults/check_floorplan.log; \
	  failed=$$(grep -E "^FAIL " $(BUILD)/faults/check_floorplan.log | awk '{print $$2}' | tr -d : | sort | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ "$$failed" = "lane_macro_orientation lane_pin_sides lane_spare_mix lane_spare_places " ]; then \
	    echo "floorplan check on the faulty lane: failed as it must"; \
	  else \
	    echo "floorplan check on the faulty lane: exit $$status, failed items '$$failed', expected lane_macro_orientation, lane_pin_sides, lane_spare_mix and lane_spare_places"; exit 1; \
	  fi

# ---------------------------------------------------------------------------
# Spare gate drive
# ---------------------------------------------------------------------------
# Every spare gate type of both levels must hold the slew limit at SS over the reach of a metal-only fix.
# With the weakest four-input gates added, the check must fail on exactly those two.
SPARE_SLEW_WEAK := NAND4xp25_ASAP7_75t_L NOR4xp25_ASAP7_75t_L

.PHONY: spare-slew spare-slew-faults
spare-slew: scripts/spare_slew.tcl flow/lane/settings.tcl flow/top/settings.tcl
	@mkdir -p $(BUILD)/spare_slew
	@SPARE_SLEW_OUT=$(BUILD)/spare_slew $(LAYOUT_SHELL) scripts/spare_slew.tcl > $(BUILD)/spare_slew/spare_slew.log 2>&1; \
	  status=$$?; grep "^spare slew:" $(BUILD)/spare_slew/spare_slew.log || tail -20 $(BUILD)/spare_slew/spare_slew.log; exit $$status

spare-slew-faults: scripts/spare_slew.tcl flow/lane/settings.tcl flow/top/settings.tcl
	@mkdir -p $(BUILD)/spare_slew/faults
	@SPARE_SLEW_OUT=$(BUILD)/spare_slew/faults SPARE_SLEW_EXTRA="$(SPARE_SLEW_WEAK)" \
	  $(LAYOUT_SHELL) scripts/spare_slew.tcl > $(BUILD)/spare_slew/faults/spare_slew.log 2>&1; \
	  status=$$?; grep "^spare slew: FAIL" $(BUILD)/spare_slew/faults/spare_slew.log; \
	  failed=$$(grep "^spare slew: FAIL" $(BUILD)/spare_slew/faults/spare_slew.log | awk '{print $$4}' | sort | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ "$$failed" = "$(SPARE_SLEW_WEAK) " ]; then \
	    echo "spare slew with the weakest four-input gates: failed as it must"; \
	  else \
	    echo "spare slew with the weakest four-input gates: exit $$status, failed '$$failed', expected $(SPARE_SLEW_WEAK)"; exit 1; \
	  fi

# ---------------------------------------------------------------------------
# Hold cells by the end point they protect
# ---------------------------------------------------------------------------
# Reads each level's routed database at one corner and writes hold_cells/ beside it. The lane's parasitics
# are its hand-off SPEF, which the top's flat timing extracts. The targets have no prerequisites, so they
# never rebuild a level, and the script fails on a missing input instead.
HOLD_CELLS_CORNER    ?= ff
HOLD_CELLS_THREADS   ?= 4
HOLD_CELLS_MASTERS   ?=
HOLD_CELLS_NAMES     ?=
HOLD_CELLS_LANE_SPEF ?= $(BUILD)/top/flat/vsu_lane.spef
HOLD_CELLS_TOP_SPEF  ?= $(BUILD)/top/6_final.spef

define hold_cells_level
	@mkdir -p $(BUILD)/$(1)/hold_cells
	@rm -f $(BUILD)/$(1)/hold_cells/hold_cells*.* $(BUILD)/$(1)/hold_cells/hold_classes.csv
	@echo "hold-cells: $(1) at $(HOLD_CELLS_CORNER)"
	@HOLD_CELLS_LEVEL=$(1) HOLD_CELLS_CORNER=$(HOLD_CELLS_CORNER) HOLD_CELLS_DB=$(BUILD)/$(1)/7_route.odb \
	  HOLD_CELLS_SPEF=$(2) HOLD_CELLS_OUT=$(BUILD)/$(1)/hold_cells HOLD_CELLS_THREADS=$(HOLD_CELLS_THREADS) \
	  HOLD_CELLS_MASTERS="$(HOLD_CELLS_MASTERS)" HOLD_CELLS_NAMES="$(HOLD_CELLS_NAMES)" \
	  LANE_THREADS=$(HOLD_CELLS_THREADS) TOP_THREADS=$(HOLD_CELLS_THREADS) \
	  $(LAYOUT_SHELL) scripts/hold_cells.tcl > $(BUILD)/$(1)/hold_cells/hold_cells.log 2>&1 \
	  || { grep -iE "^(error|\[error)" $(BUILD)/$(1)/hold_cells/hold_cells.log \
	       || tail -20 $(BUILD)/$(1)/hold_cells/hold_cells.log; exit 1; }
	@grep "^hold_cells: $(1) at" $(BUILD)/$(1)/hold_cells/hold_cells.log
	@python3 scripts/hold_cells.py --level $(1) --dir $(BUILD)/$(1)/hold_cells
endef

.PHONY: hold-cells hold-cells-lane hold-cells-top
hold-cells: hold-cells-lane hold-cells-top

hold-cells-lane:
	$(call hold_cells_level,lane,$(HOLD_CELLS_LANE_SPEF))

hold-cells-top:
	$(call hold_cells_level,top,$(HOLD_CELLS_TOP_SPEF))

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-bench signoff-bench-lane signoff-bench-top signoff-early signoff
signoff-bench: signoff-bench-lane signoff-bench-top

signoff-bench-lane:
	$(SIGNOFF) run signoff/vsu_lane.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/bench_vsu_lane

signoff-bench-top:
	$(SIGNOFF) run signoff/noyon_vsu.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/bench_noyon_vsu

signoff-early: $(BUILD)/lane/5_place.odb $(BUILD)/top/1_synth.v lane-abstract
	$(SIGNOFF) run signoff/vsu_lane.toml --early $(BUILD)/lane/5_place.def -j $(THREADS) --out $(BUILD)/signoff/early_vsu_lane
	$(SIGNOFF) run signoff/noyon_vsu.toml --early $(BUILD)/top/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/early_noyon_vsu

# Whole sign-off: both levels built to GDS from the committed files, the sign-off command at each level, then
# the project's own checks on the final layouts and netlists. Every step runs; the target fails if any
# failed, and the summary lists each step's result. SIGNOFF_ARGS passes --record or --release through.
SIGNOFF_ARGS   ?=
SIGNOFF_SUMMARY = $(BUILD)/signoff/summary.txt

SIGNOFF_BUILD_STEPS := lane-final top-final top-power
SIGNOFF_LEVEL_STEPS := signoff-lane signoff-top
SIGNOFF_OWN_STEPS   := lane-check-final top-check-final lane-scan-final top-scan-final reset-x top-flat top-flat-drop \
                       latency-table top-ring-coupling hop-table top-spare-trial saturation-proof saturation-proof-mutants \
                       core-reset-split core-reset-split-faults top-reset-reads reset-reads-split reset-reads-faults
SIGNOFF_LEVELS      := vsu_lane noyon_vsu

.PHONY: signoff-lane signoff-top lane-check-final top-check-final lane-scan-final top-scan-final
# Each level's log stands beside its output folder, which every run empties.
define signoff_level
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --out $(BUILD)/signoff/$(1) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/$(1).log 2>&1; status=$$?; cat $(BUILD)/signoff/$(1).log; exit $$status
endef

signoff-lane:
	$(call signoff_level,vsu_lane)

signoff-top:
	$(call signoff_level,noyon_vsu)

lane-check-final: $(BUILD)/lane/6_final.def
	@mkdir -p $(BUILD)/lane/logs
	CHECK_LEVEL=lane CHECK_FLOORPLAN_DEF=$(BUILD)/lane/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/lane/6_final.def \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(BUILD)/lane/logs/check_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|[0-9]+ passed)" $(BUILD)/lane/logs/check_final.log; exit $$status

top-check-final: $(BUILD)/top/6_final.def
	@mkdir -p $(BUILD)/top/logs
	CHECK_LEVEL=top CHECK_FLOORPLAN_DEF=$(BUILD)/top/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/top/6_final.def \
	  CHECK_EXTRA_LEFS="$(BUILD)/lane/abstract/vsu_lane.lef" \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(BUILD)/top/logs/check_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|[0-9]+ passed)" $(BUILD)/top/logs/check_final.log; exit $$status

# ---------------------------------------------------------------------------
# Resets read as data
# ---------------------------------------------------------------------------
# The core and fabric resets enter the AHB slave through reset synchronizers on hclk, which assert
# asynchronously. The core reset's synchronizer output and catch register may reach only asynchronous
# reset pins and a synchronizer's first stage. The fabric reset's synchronizer output also reaches the
# registers named below, each of which the specification (section 6.3) names with the reason the read
# does no harm. The faults cases run on release 3.1's slave, where the data phase read the core reset as
# data, and on release 3.2's, where both request registers read the fabric reset at one edge.
RESET_READS       := python3 scripts/reset_reads.py --first-stage '*_sync.stage1*'
RESET_READS_NAMED := u_fabric_sample open_pending request_loaded request_waiting error_first hreadyout_q hresp_q \
                     hrdata_q
reset_reads_args   = --source $(1)u_fabric.u_core_reset_sync.u_stage2 --source $(1)u_fabric.u_core_catch \
                     --source $(1)u_fabric.u_fabric_reset_sync.u_stage2 \
                     $(foreach name,$(RESET_READS_NAMED),--named '$(1)u_fabric.$(name)*')
RESET_READS_SPLIT := $(call reset_reads_args,)
RESET_READS_TOP   := $(call reset_reads_args,u_csr_ahb.)
RESET_READS_3_2   := $(BUILD)/split/faults/fabric_toggle/run/csr_ahb.v

# $(1) log, $(2) what must have failed, $(3) the line that the failure must print
define reset_reads_fault
	@status=$$(cat $(1).status); line=$$(tail -n 1 $(1)); echo "  $$line"; \
	  if [ $$status -eq 1 ] && echo "$$line" | grep -q -E "$(3)"; then \
	    echo "reset-reads-faults: the check failed on $(2), as it must"; \
	  else echo "reset-reads-faults: FAIL, the check did not find the reads on $(2) (exit $$status)"; exit 1; fi
endef

.PHONY: top-reset-reads reset-reads-split reset-reads-faults
top-reset-reads: $(BUILD)/top/6_final.v scripts/reset_reads.py
	@$(RESET_READS) $(RESET_READS_TOP) $< > $(BUILD)/top/logs/reset_reads.log; \
	  status=$$?; grep -E "(synchronizer|reset|data)$$" $(BUILD)/top/logs/reset_reads.log; \
	  grep -c -E " named$$" $(BUILD)/top/logs/reset_reads.log | sed 's/^/  named reads: /'; \
	  tail -n 1 $(BUILD)/top/logs/reset_reads.log; exit $$status

reset-reads-split: core-reset-split scripts/reset_reads.py
	@$(RESET_READS) $(RESET_READS_SPLIT) $(BUILD)/split/rtl/csr_ahb.v > $(BUILD)/split/reset_reads.log; \
	  status=$$?; tail -n 1 $(BUILD)/split/reset_reads.log; exit $$status

reset-reads-faults: core-reset-split-faults scripts/reset_reads.py
	@$(RESET_READS) --source u_fabric.u_core_reset_sync.u_stage2 $(BUILD)/split/faults/run/csr_ahb.v \
	  > $(BUILD)/split/reset_reads_faults.log; echo $$? > $(BUILD)/split/reset_reads_faults.log.status
	$(call reset_reads_fault,$(BUILD)/split/reset_reads_faults.log,release 3.1's slave,FAIL, [0-9]+ register pins read an asynchronously)
	@$(RESET_READS) $(RESET_READS_SPLIT) $(RESET_READS_3_2) > $(BUILD)/split/reset_reads_faults_3_2.log; \
	  echo $$? > $(BUILD)/split/reset_reads_faults_3_2.log.status
	$(call reset_reads_fault,$(BUILD)/split/reset_reads_faults_3_2.log,release 3.2's slave,FAIL, [0-9]+ register pins read an asynchronously)
	@grep -q -E "request_state.* data$$" $(BUILD)/split/reset_reads_faults_3_2.log \
	  && grep -q -E "u_request/D .* data$$" $(BUILD)/split/reset_reads_faults_3_2.log \
	  || { echo "reset-reads-faults: FAIL, the request registers' reads of the fabric reset were not among those found"; exit 1; }

# The next change's mapping trial reads the routed top of this build.
.PHONY: top-spare-trial
top-spare-trial: $(BUILD)/top/7_route.odb
	+@$(MAKE) --no-print-directory spare-trial SPARE_TRIAL_DB=$(BUILD)/top/7_route.odb

lane-scan-final:
	$(MAKE) --no-print-directory lane-scan-sim LANE_SCAN_NETLIST=$(BUILD)/lane/6_final.v

top-scan-final:
	$(MAKE) --no-print-directory top-scan-sim TOP_SCAN_DEF=$(BUILD)/top/6_final.def \
	  TOP_SCAN_LANE_NETLIST=$(BUILD)/lane/6_final.v

signoff:
	@mkdir -p $(BUILD)/signoff; : > $(SIGNOFF_SUMMARY); failed=0; \
	for step in $(SIGNOFF_BUILD_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> $(SIGNOFF_SUMMARY); \
	  else echo "FAIL $$step" >> $(SIGNOFF_SUMMARY); failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: the build failed, nothing was judged"; cat $(SIGNOFF_SUMMARY); exit 1; fi; \
	for step in $(SIGNOFF_LEVEL_STEPS) $(SIGNOFF_OWN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> $(SIGNOFF_SUMMARY); \
	  else echo "FAIL $$step" >> $(SIGNOFF_SUMMARY); failed=1; fi; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: $$(grep -E '^SIGNOFF ' $(BUILD)/signoff/$$level.log 2>/dev/null | tail -n 1 || true)" >> $(SIGNOFF_SUMMARY); \
	done; \
	echo "signoff summary:"; cat $(SIGNOFF_SUMMARY); exit $$failed

# ---------------------------------------------------------------------------
# Spare mapping trial
# ---------------------------------------------------------------------------
# The trial reads a database of the base and writes nothing back. SPARE_TRIAL_DB names it (placed or
# routed top). Its change is a sample written against the RTL and applied to a copy: SCRATCH ignores
# writes once it holds all ones, and the revision becomes 0x31. The revision moves by exchanging the nets
# of bit 0's two tie cells, so no gate serves it.
SPARE_TRIAL_PATCH ?= trial/sample_change.patch
SPARE_MIX         ?= INVx2 BUFx2 NAND2x1 NOR2x1 NAND4xp75 NOR4xp75 AOI22x1 OAI22x1 AO22x1 XOR2x1
SPARE_EXCHANGE    ?= u_csr_ahb.u_core.g_revision[0].u_cell.u_high u_csr_ahb.u_core.g_revision[0].u_cell.u_low
SPARE_REACH       ?= 25
# A counter's detect reuses the incrementer's carry of its bits 0 to 21 at most. On release 2.0's top the
# carry of bits 0 to 29 arrived so late that gating the increment with it left -68.5 ps of setup at SS, and
# bits 0 to 25 left -44.5 ps; the bits above 21 are read by the detect's own gates.
SPARE_CARRY_LIMIT ?= 21
SPARE_SLEW_LIMIT  ?= 320

TRIAL_RTL := $(shell find rtl -type f 2>/dev/null)

$(SPARE_TRIAL_SRC)/applied: $(SPARE_TRIAL_PATCH) $(TRIAL_RTL)
	@rm -rf $(SPARE_TRIAL_SRC)
	@mkdir -p $(SPARE_TRIAL_SRC)
	@cp -r rtl $(SPARE_TRIAL_SRC)/
	@patch -d $(SPARE_TRIAL_SRC) -p1 -s --fuzz=0 --no-backup-if-mismatch < $(SPARE_TRIAL_PATCH) \
	  || { echo "spare-trial: $(SPARE_TRIAL_PATCH) does not apply"; exit 1; }
	@touch $@

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
# The two levels' sign-off groups and the lane flow run side by side. Each
# job gets its own share of the 15 cores, and make prints a job's output
# when it ends.
CI_LANE_SIGNOFF_THREADS ?= 3
CI_TOP_SIGNOFF_THREADS  ?= 4
CI_FLOW_THREADS         ?= 4

.PHONY: ci ci-signoff-lane ci-signoff-top ci-flow
ci:
	@start=$$(date +%s); \
	$(MAKE) -j 3 --output-sync=target --no-print-directory ci-signoff-lane ci-signoff-top ci-flow; \
	status=$$?; \
	echo "ci: wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "ci: a step failed"; exit $$status; fi; \
	echo "ci: all steps passed"

ci-signoff-lane:
	+@$(MAKE) --no-print-directory signoff-bench-lane THREADS=$(CI_LANE_SIGNOFF_THREADS)

ci-signoff-top:
	+@$(MAKE) --no-print-directory signoff-bench-top THREADS=$(CI_TOP_SIGNOFF_THREADS)

PROOF_DIR := $(BUILD)/proof

# The counters stop at all ones, so induction on csr_core must close.
.PHONY: saturation-proof
saturation-proof: tb/proof/csr_saturation.ys tb/proof/csr_saturation.sv rtl/spine/csr_core.sv
	@mkdir -p $(PROOF_DIR)
	@log=$(PROOF_DIR)/csr_saturation.log; \
	if yosys -q -l $$log -s tb/proof/csr_saturation.ys > /dev/null 2>&1 \
	   && grep -q "Induction step proven: SUCCESS!" $$log; then \
	  echo "saturation-proof: PASS csr_core, $$(grep -o 'Base case for induction length [0-9]* proven' $$log | tail -1)"; \
	else echo "saturation-proof: FAIL csr_core (see $$log)"; exit 1; fi

# Each case of tb/proof/mutants, applied to a copy of the RTL, must give the saturation proof a
# counterexample in its base case: three counter mutants, and release 2.0's counters, which wrap. The
# bench cannot kill them, since 2^32 micro-ops cannot be simulated.
SATURATION_MUTANTS ?= $(wildcard tb/proof/mutants/*.patch)

.PHONY: saturation-proof-mutants
saturation-proof-mutants: tb/proof/csr_saturation.ys tb/proof/csr_saturation.sv $(SATURATION_MUTANTS) $(TRIAL_RTL)
	@test -n "$(SATURATION_MUTANTS)" || { echo "saturation-proof-mutants: FAIL no case in tb/proof/mutants"; exit 1; }
	@status=0; \
	for patch in $(SATURATION_MUTANTS); do \
	  name=$$(basename $$patch .patch); dir=$(PROOF_DIR)/mutants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/src; cp -r rtl $$dir/src/; \
	  if ! patch -d $$dir/src -p1 -s --fuzz=0 --no-backup-if-mismatch < $$patch; then \
	    echo "saturation-proof-mutants: FAIL $$name does not apply"; status=1; continue; \
	  fi; \
	  sed "s|rtl/spine/csr_core.sv|$$dir/src/rtl/spine/csr_core.sv|" tb/proof/csr_saturation.ys > $$dir/csr_saturation.ys; \
	  if ! grep -q "$$dir/src/rtl/spine/csr_core.sv" $$dir/csr_saturation.ys; then \
	    echo "saturation-proof-mutants: FAIL the script of $$name was not written"; status=1; continue; \
	  fi; \
	  if ! yosys -q -l $$dir/proof.log -s $$dir/csr_saturation.ys > /dev/null 2>&1 \
	     && grep -q "model found for base case: FAIL!" $$dir/proof.log; then \
	    length=$$(grep -o 'Trying induction with length [0-9]*' $$dir/proof.log | tail -1 | awk '{print $$NF}'); \
	    echo "saturation-proof-mutants: PASS $$name killed, counterexample in the base case of length $$length"; \
	  else \
	    echo "saturation-proof-mutants: FAIL $$name gave no counterexample (see $$dir/proof.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

CI_FLOW_SETTINGS := THREADS=$(CI_FLOW_THREADS) LANE_THREADS=$(CI_FLOW_THREADS) \
                    TOP_THREADS=$(CI_FLOW_THREADS) EQUIV_THREADS=$(CI_FLOW_THREADS)

ci-flow:
	$(MAKE) lane-place $(CI_FLOW_SETTINGS)
	$(MAKE) lane-check-floorplan $(CI_FLOW_SETTINGS)
	$(MAKE) lane-check-floorplan-faults $(CI_FLOW_SETTINGS)
	$(MAKE) spare-slew spare-slew-faults $(CI_FLOW_SETTINGS)
	$(MAKE) lane-equiv $(CI_FLOW_SETTINGS)
	$(MAKE) signoff-early $(CI_FLOW_SETTINGS)
	$(MAKE) slide-tag-proof
	$(MAKE) saturation-proof
	$(MAKE) saturation-proof-mutants
	$(MAKE) core-reset-split core-reset-split-faults reset-reads-split reset-reads-faults

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Each level's folder takes its files, as NAME=ORIGIN, from the targets that build them. The lane's
# abstract and timing views are the files that the top's build and its sign-off configuration read.
HANDOFF     ?= $(BUILD)/handoff
HANDOFF_TOP ?= $(BUILD)/top

LANE_HANDOFF := \
  vsu_lane.gds=$(BUILD)/lane/6_final.gds \
  vsu_lane.lef=$(BUILD)/lane/abstract/vsu_lane.lef \
  vsu_lane_ss.lib=$(BUILD)/lane/abstract/vsu_lane_ss.lib \
  vsu_lane_tt.lib=$(BUILD)/lane/abstract/vsu_lane_tt.lib \
  vsu_lane_ff.lib=$(BUILD)/lane/abstract/vsu_lane_ff.lib \
  vsu_lane.v=$(BUILD)/lane/6_final.v \
  vsu_lane.spef=$(HANDOFF_TOP)/flat/vsu_lane.spef \
  vsu_lane.func.sdc=constraints/vsu_lane.func.sdc \
  vsu_lane.shift.sdc=constraints/vsu_lane.shift.sdc \
  vsu_lane_pins.csv=flow/lane/pins.csv

TOP_HANDOFF := \
  noyon_vsu.gds=$(HANDOFF_TOP)/6_final.gds \
  noyon_vsu.lef=$(HANDOFF_TOP)/abstract/noyon_vsu.lef \
  noyon_vsu_ss.lib=$(HANDOFF_TOP)/abstract/noyon_vsu_ss.lib \
  noyon_vsu_tt.lib=$(HANDOFF_TOP)/abstract/noyon_vsu_tt.lib \
  noyon_vsu_ff.lib=$(HANDOFF_TOP)/abstract/noyon_vsu_ff.lib \
  noyon_vsu.v=$(HANDOFF_TOP)/6_final.v \
  noyon_vsu.spef=$(HANDOFF_TOP)/6_final.spef \
  noyon_vsu.func.sdc=constraints/noyon_vsu.func.sdc \
  noyon_vsu.shift.sdc=constraints/noyon_vsu.shift.sdc \
  noyon_vsu_pins.csv=flow/top/pins.csv

handoff_origins = $(foreach item,$(1),$(word 2,$(subst =, ,$(item))))

# The final netlists and the top's parasitics are written with the DEFs they belong to.
$(BUILD)/lane/6_final.v: $(BUILD)/lane/6_final.def
$(BUILD)/top/6_final.v $(BUILD)/top/6_final.spef: $(BUILD)/top/7_route.odb

HANDOFF_SPEF_NOTE := The kit has one set of extraction rules, so this one SPEF serves the SS, TT and FF corners, \
  as it does in the flow's flat timing.
HANDOFF_VIEWS_NOTE := The timing views are written from the routed top with each corner's lane view, for functional \
  mode. They keep the reset inputs' hold false path and the held scan ports, and need none of the bounds between clk \
  and hclk, which no port path crosses. The reset inputs' bound of 937 ps without clock latency is not kept: it becomes \
  a setup arc against the clock pin with the clock insertion counted, so it is looser there than in the design \
  (Noyon-VSU integration notes, sections 6 and 10).
HANDOFF_SRAM_NOTE := The register file macro has no drawn layout in the kit, so its cell in the GDS is empty, \
  and its timing is a typical view under the constraints' 10% derate, so every figure through it is an estimate.

# The top's make rules follow the lane's LEF and slow view alone, though its clock tree and routing stages
# read the fast view too. A lane view written after the top was routed is then not the one that the top was
# built with, and the hand-off stops on it.
HANDOFF_LANE_VIEWS := $(foreach view,vsu_lane.lef vsu_lane_ss.lib vsu_lane_ff.lib vsu_lane_tt.lib,$(BUILD)/lane/abstract/$(view))

.PHONY: handoff
handoff: $(call handoff_origins,$(LANE_HANDOFF) $(TOP_HANDOFF)) doc/integration.rst scripts/pin_tables.py scripts/handoff.py
	@rm -rf $(HANDOFF)
	@for view in $(HANDOFF_LANE_VIEWS); do \
	  if [ $$view -nt $(BUILD)/top/7_route.odb ]; then \
	    echo "handoff: FAIL $$view is newer than the routed top, which was built with an earlier one"; exit 1; \
	  fi; \
	done
	@python3 scripts/pin_tables.py --lane-table flow/lane/pins.csv --top-table flow/top/pins.csv \
	  --lane-def $(BUILD)/lane/6_final.def --top-def $(HANDOFF_TOP)/6_final.def --doc doc/integration.rst
	@python3 scripts/handoff.py --level vsu_lane --out $(HANDOFF)/vsu_lane \
	  --note "The abstract and timing views are the files that the top's build and its sign-off configuration read." \
	  --note "$(HANDOFF_SPEF_NOTE)" --note "$(HANDOFF_SRAM_NOTE)" $(LANE_HANDOFF)
	@python3 scripts/handoff.py --level noyon_vsu --out $(HANDOFF)/noyon_vsu \
	  $(if $(HANDOFF_TOP_NOTE),--note "$(HANDOFF_TOP_NOTE)") \
	  --note "The lanes' cells in the GDS hold the lane's own GDS." --note "$(HANDOFF_VIEWS_NOTE)" \
	  --note "$(HANDOFF_SPEF_NOTE)" --note "$(HANDOFF_SRAM_NOTE)" $(TOP_HANDOFF)

# ---------------------------------------------------------------------------
# Layout pictures for the run records (ImageMagick scales the routed views)
# ---------------------------------------------------------------------------
# The placed views, with their units in colour, are kept at full size so
# that single cells stay visible.
.PHONY: pictures
pictures: $(BUILD)/top/top_routed.png $(BUILD)/lane/lane_routed.png $(BUILD)/top/top_placed.png $(BUILD)/lane/lane_placed.png
	convert $(BUILD)/top/top_routed.png -resize 300x360 runs/top_small.png
	convert $(BUILD)/top/top_routed.png -resize 800x950 runs/top_routed.png
	convert $(BUILD)/lane/lane_routed.png -resize 1000x510 runs/lane_routed.png
	cp $(BUILD)/lane/lane_placed.png runs/lane_placed.png
	cp $(BUILD)/top/top_placed.png runs/top_placed.png

# ---------------------------------------------------------------------------
# Generated tables of the integration notes
# ---------------------------------------------------------------------------
DOC_FLAT    ?= $(BUILD)/top/flat
DOC_LATENCY ?= $(BUILD)/tb/latency_table.rst

.PHONY: doc-tables

doc-tables:
	@for file in $(DOC_FLAT)/budgets.rst $(DOC_FLAT)/lane_views.rst $(DOC_FLAT)/top_views.rst \
	              $(DOC_LATENCY); do \
	  test -s $$file || { echo "doc-tables: $$file is missing"; exit 1; }; \
	  awk 'NR == 3 && /^=+$$/ { titled = 1 } { line[NR] = $$0 } END { for (n = 1; n <= NR; n++) { \
	    if (titled && n >= 2 && n <= 5) continue; text = line[n]; if (titled && text ~ /^=+$$/) gsub(/=/, "-", text); \
	    print text } }' $$file > doc/generated/$$(basename $$file); \
	done
	@echo "doc-tables: doc/generated holds the tables of the last flat timing and latency runs"
