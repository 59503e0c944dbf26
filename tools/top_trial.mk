# ===========================================================================
# top_trial.mk : spare cell mapping trial on a base database
# ===========================================================================

SPARE_TRIAL_DIR     := $(BUILD)/trial
SPARE_TRIAL_SRC     := $(SPARE_TRIAL_DIR)/src
SPARE_TRIAL_PATCHED := $(SPARE_TRIAL_DIR)/patched.v
SPARE_TRIAL_RUN     ?= $(SPARE_TRIAL_DIR)/run
SPARE_TRIAL_TOP_RTL  = $(addprefix $(SPARE_TRIAL_SRC)/,$(LANE_DECLARATION) $(TOP_RTL))

# Cone proofs of the trial and of the cone comparison, one equivalence run each
export CONE_EQUIV ?= python3 tools/eqcheck/cone_equiv.py

# Typical Liberty gives each cell's function.
SPARE_TRIAL_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                        $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)))) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# ---------------------------------------------------------------------------
# Patched top with the released settings
# ---------------------------------------------------------------------------
$(SPARE_TRIAL_PATCHED): $(SPARE_TRIAL_SRC)/applied $(TOP_LANE_LIB) $(TOP_SDC) tools/synth.tcl
	@mkdir -p $(SPARE_TRIAL_DIR)/logs
	@echo "spare-trial: patched synthesis"
	@$(GATESYN) tools/synth.tcl -top noyon_vsu -sdc $(TOP_SDC) -netlist $@ -reports $(SPARE_TRIAL_DIR)/patched_reports \
	  -threads $(TOP_THREADS) -blackbox vsu_lane -lib $(TOP_LANE_LIB) $(SPARE_TRIAL_TOP_RTL) \
	  > $(SPARE_TRIAL_DIR)/logs/patched.log 2>&1 || { tail -20 $(SPARE_TRIAL_DIR)/logs/patched.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SPARE_TRIAL_DIR)/logs/patched.log

# ---------------------------------------------------------------------------
# Trial on the base database
# ---------------------------------------------------------------------------
# The database is read twice and never written. The new logic is mapped with every gate outside the
# spare mix barred, then bound to spares and connected in memory for its slews.
SPARE_TRIAL_COMMON = --base $(SPARE_TRIAL_RUN)/base.v --patched $(SPARE_TRIAL_PATCHED) \
                     $(addprefix --lib ,$(SPARE_TRIAL_LIBERTY)) --plan $(SPARE_TRIAL_RUN)/plan.json \
                     $(if $(SPARE_EXCHANGE),--exchange $(SPARE_EXCHANGE))

define spare_trial_step
	@echo "spare-trial: $(1)"
	@$(2) > $(SPARE_TRIAL_RUN)/$(1).log 2>&1 || { tail -20 $(SPARE_TRIAL_RUN)/$(1).log; exit 1; }
endef

.PHONY: spare-trial spare-trial-faults
spare-trial: $(SPARE_TRIAL_PATCHED) $(TOP_TOOL_SETTINGS) scripts/spare_trial.py scripts/spare_trial.tcl scripts/eco_cones.py \
             tools/eqcheck/cone_equiv.py tools/eqcheck/cone.yaml
	@test -n "$(SPARE_TRIAL_DB)" || { echo "spare-trial: FAIL SPARE_TRIAL_DB names no database"; exit 1; }
	@test -f "$(SPARE_TRIAL_DB)" || { echo "spare-trial: FAIL no database $(SPARE_TRIAL_DB)"; exit 1; }
	@rm -rf $(SPARE_TRIAL_RUN)
	@mkdir -p $(SPARE_TRIAL_RUN)
	$(call spare_trial_step,read,SPARE_TRIAL_STEP=read SPARE_TRIAL_DB=$(SPARE_TRIAL_DB) SPARE_TRIAL_DIR=$(SPARE_TRIAL_RUN) \
	  $(LAYPNR) -exit scripts/spare_trial.tcl)
	$(call spare_trial_step,logic,python3 scripts/spare_trial.py logic $(SPARE_TRIAL_COMMON) \
	  $(if $(SPARE_CARRY_LIMIT),--carry-limit $(SPARE_CARRY_LIMIT)) --module $(SPARE_TRIAL_RUN)/spare_patch.v)
	@grep "^spare_trial:" $(SPARE_TRIAL_RUN)/logic.log
	@: > $(SPARE_TRIAL_RUN)/unclocked.sdc
	$(call spare_trial_step,map,$(GATESYN) tools/synth.tcl -top spare_patch -sdc $(SPARE_TRIAL_RUN)/unclocked.sdc \
	  -netlist $(SPARE_TRIAL_RUN)/mapped.v -reports $(SPARE_TRIAL_RUN)/map_reports -threads $(TOP_THREADS) -vt LVT \
	  -gates "$(addsuffix _ASAP7_75t_L,$(SPARE_MIX))" $(SPARE_TRIAL_RUN)/spare_patch.v)
	@grep "FLOW-040" $(SPARE_TRIAL_RUN)/map.log
	$(call spare_trial_step,bind,python3 scripts/spare_trial.py bind $(SPARE_TRIAL_COMMON) \
	  --mapped $(SPARE_TRIAL_RUN)/mapped.v --mix "$(addsuffix _ASAP7_75t_L,$(SPARE_MIX))" \
	  --places $(SPARE_TRIAL_RUN)/places.tsv --north-band $(SPARE_TRIAL_RUN)/north_band.txt --reach $(SPARE_REACH) \
	  --database $(SPARE_TRIAL_DB) --binding $(SPARE_TRIAL_RUN)/binding.tsv --result $(SPARE_TRIAL_RUN)/result.json)
	@grep "^spare_trial:" $(SPARE_TRIAL_RUN)/bind.log
	$(call spare_trial_step,slew,SPARE_TRIAL_STEP=slew SPARE_TRIAL_DB=$(SPARE_TRIAL_DB) SPARE_TRIAL_DIR=$(SPARE_TRIAL_RUN) \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/spare_trial.tcl)
	@python3 scripts/spare_trial.py report --result $(SPARE_TRIAL_RUN)/result.json --slews $(SPARE_TRIAL_RUN)/slews.tsv \
	  --read-nets $(SPARE_TRIAL_RUN)/read_nets.tsv --slew-limit $(SPARE_SLEW_LIMIT) --out $(SPARE_TRIAL_RUN)/trial.rst

# With a reach of 5 um the same trial must fail, and name the gates that reach too far.
spare-trial-faults:
	@mkdir -p $(SPARE_TRIAL_DIR)
	@$(MAKE) --no-print-directory spare-trial SPARE_REACH=5 SPARE_TRIAL_RUN=$(SPARE_TRIAL_DIR)/faults \
	  > $(SPARE_TRIAL_DIR)/faults.log 2>&1; status=$$?; \
	  reach=$$(grep -c "^spare_trial: FAIL .* reaches " $(SPARE_TRIAL_DIR)/faults.log); \
	  if [ $$status -ne 0 ] && [ $$reach -gt 0 ]; then \
	    echo "spare trial with a 5 um reach: failed as it must, $$reach gates beyond reach"; \
	  else \
	    echo "spare trial with a 5 um reach: exit $$status, $$reach gates beyond reach"; exit 1; \
	  fi
