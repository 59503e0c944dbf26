# ===========================================================================
# split.mk : resets falling inside AHB accesses, gate level
# ===========================================================================

GATESYN       ?= gatesyn
POPPY         ?= poppy
SPLIT_BUILD   := $(BUILD)/split
SPLIT_THREADS ?= 4
SPLIT_SEED    ?= 1
SPLIT_PATCH   := tests/cases/core_reset_read_as_data.patch

# ---------------------------------------------------------------------------
# Synthesis of csr_ahb alone
# ---------------------------------------------------------------------------
SPLIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SPLIT_LIBS    := $(wildcard $(SPLIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_2*.lib.gz) \
                 $(wildcard $(SPLIT_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_2*.lib.gz) \
                 $(wildcard $(SPLIT_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_2*.lib.gz) \
                 $(wildcard $(SPLIT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_2*.lib.gz) \
                 $(SPLIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                 $(SPLIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The synthesis script's cell choice: DFFHQN flops only, RVT cells only where the RTL instantiates them
SPLIT_DONT_USE := '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4*' 'DFFL*' 'DFFASRHQN*' 'DHL*' 'DLL*' \
                  '*_ASAP7_75t_R'

# Files below an RTL folder
SPLIT_RTL := common/reset_sync.sv common/sync_2ff.sv spine/revision_cell.sv \
             spine/csr_fabric.sv spine/csr_core.sv spine/csr_ahb.sv

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit's flip-flops are taken out of the generated models and replaced by
# the bench's own, which resolve a late change of D at random.
SPLIT_MODELS := $(SPLIT_BUILD)/models
SPLIT_FLOPS  := tb/crossing/kit_flops.sv
SPLIT_BENCH  := tb/crossing/aperture_pkg.sv tb/crossing/aperture_flop.sv tb/crossing/core_reset_split_tb.sv

$(SPLIT_MODELS)/cells.v: scripts/scan_shift.py
	@mkdir -p $(@D)
	@python3 scripts/scan_shift.py models --kit $(PLATFORM_DIR)/verilog/stdcell --out $(@D)/asap7_cells.v > /dev/null
	@awk '/^module (DFF|SDF)[A-Za-z0-9_]*_ASAP7_75t_/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
	  $(@D)/asap7_cells.v > $@.new
	@kit=$$(grep -c -E '^module (DFF|SDF)' $(@D)/asap7_cells.v); left=$$(grep -c -E '^module (DFF|SDF)' $@.new); \
	if [ $$kit -eq 0 ] || [ $$left -ne 0 ]; then \
	  echo "core-reset-split: the kit's flops were not taken out of the models ($$kit found, $$left left)"; exit 1; \
	fi
	@mv $@.new $@

$(SPLIT_MODELS)/kit_flops.sv: $(SPLIT_FLOPS)
	@mkdir -p $(@D)
	@{ cat $<; for suffix in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $<; done; } > $@

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
# $(1) run folder, $(2) RTL folder, $(3) the bench's groups (all when empty)
define split_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(GATESYN) --top csr_ahb $(foreach library,$(SPLIT_LIBS),--lib $(library)) \
	  $(foreach pattern,$(SPLIT_DONT_USE),--dont-use $(pattern)) --same-polarity --threads $(SPLIT_THREADS) \
	  -o $(1)/csr_ahb.v $(addprefix $(2)/,$(SPLIT_RTL)) > $(1)/synth.log 2>&1 \
	  || { tail -n 20 $(1)/synth.log; echo "$@: FAIL, synthesis stopped (log $(1)/synth.log)"; exit 1; }
	@grep -E 'FLOW-040' $(1)/synth.log | sed 's/^/  /'
	@$(POPPY) sim $(SPLIT_MODELS)/cells.v $(SPLIT_MODELS)/kit_flops.sv $(1)/csr_ahb.v $(SPLIT_BENCH) \
	  --top core_reset_split_tb -nospecify --timescale 1ns/1ps --seed $(SPLIT_SEED) --threads $(SPLIT_THREADS) \
	  +seed=$(SPLIT_SEED) $(if $(3),+groups=$(3)) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
	@grep -E '^MISS' $(1)/sim.log | head -n 5 | sed 's/^/  /'
	@grep -E '^SPLIT' $(1)/sim.log | sed 's/^/  /'
endef

# Pass: exit 0, no error line, and PASS as the last line
.PHONY: core-reset-split
core-reset-split: $(SPLIT_MODELS)/cells.v $(SPLIT_MODELS)/kit_flops.sv $(SPLIT_BENCH) $(addprefix rtl/,$(SPLIT_RTL))
	@mkdir -p $(SPLIT_BUILD) && date +%s.%N > $(SPLIT_BUILD)/$@.start
	@echo "core-reset-split: rtl"
	$(call split_run,$(SPLIT_BUILD)/rtl,rtl)
	@log=$(SPLIT_BUILD)/rtl/sim.log; status=$$(cat $(SPLIT_BUILD)/rtl/status); start=$$(cat $(SPLIT_BUILD)/$@.start); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	if [ "$$status" = 0 ] && ! grep -q -E '^(ERROR|FATAL|%Error|error)' $$log && [ "$$(tail -n 1 $$log)" = "SPLIT PASS" ]; then \
	  echo "core-reset-split: PASS in $$seconds s"; \
	else \
	  tail -n 5 $$log | sed 's/^/  /'; \
	  echo "core-reset-split: FAIL in $$seconds s (exit $$status, log $$log)"; exit 1; \
	fi

# Fault cases on copies of the RTL. Each passes only when the bench runs to
# its end and fails on misses of the protocol checks. Release 3.1's slave
# reads the core reset as data. The direct synchronizer alone misses a core
# reset that no hclk edge catches, which only the short trials can show.
# Both run the long and short groups. The caught synchronizer fed from the
# reset synchronizer hides a second short reset falling after the second
# hclk edge of a release, which only the double reset group shows, in trials
# with the second fall after the address edge. The slave in rtl/ misses
# double reset trials too, but only with the fall before the address edge,
# so the verdict counts those after it. Release 3.2's slave toggles the
# request from the fabric reset synchronizer's output, which only the fabric
# group shows.
SPLIT_FAULTS       := $(SPLIT_BUILD)/faults
SPLIT_FAULT_SRC    := $(SPLIT_FAULTS)/src
SPLIT_LEVEL_PATCH  := tests/cases/core_reset_level_only.patch
SPLIT_LEVEL        := $(SPLIT_FAULTS)/level_only
SPLIT_CAUGHT_PATCH := tests/cases/core_reset_caught_late.patch
SPLIT_CAUGHT       := $(SPLIT_FAULTS)/caught_late
SPLIT_TOGGLE_PATCH := tests/cases/fabric_reset_toggle_split.patch
SPLIT_TOGGLE       := $(SPLIT_FAULTS)/fabric_toggle
SPLIT_FAULT_GROUPS := long,short

# $(1) RTL copy, $(2) patch
define split_patch
	@rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/
	@patch -d $(1) -p1 -s --fuzz=0 --no-backup-if-mismatch < $(2) \
	  || { echo "core-reset-split-faults: FAIL $(2) does not apply"; exit 1; }
endef

# $(1) run folder, $(2) case, $(3) misses that must add up to more than 0:
# all (long and short trials), short, late (double reset trials with the
# second fall after the address edge) or fabric
define split_fault_verdict
	@log=$(1)/sim.log; status=$$(cat $(1)/status); \
	long=$$(sed -n 's/^SPLIT figure: .*, \([0-9]*\) misses$$/\1/p' $$log); \
	short=$$(sed -n 's/^SPLIT short figure: .*, \([0-9]*\) misses$$/\1/p' $$log); \
	double=$$(sed -n 's/^SPLIT double figure: .*, \([0-9]*\) misses (\([0-9]*\) with .*)$$/\1/p' $$log); \
	late=$$(sed -n 's/^SPLIT double figure: .*, \([0-9]*\) misses (\([0-9]*\) with .*)$$/\2/p' $$log); \
	fabric=$$(sed -n 's/^SPLIT fabric figure: .*, \([0-9]*\) double performances, \([0-9]*\) lost events, \([0-9]*\) misses$$/\3 \1 \2/p' $$log); \
	case "$(3)" in \
	  all)    figures="$$long $$short"; counted=$$(( $${long:-0} + $${short:-0} )); \
	          found="$$long missed trials and $$short missed short trials";; \
	  short)  figures="$$long $$short"; counted=$${short:-0}; \
	          found="$$long missed trials and $$short missed short trials";; \
	  fabric) set -- $$fabric; figures="$$1 $$2"; counted=$${1:-0}; \
	          found="$$1 missed fabric reset trials, $$2 double performances and $$3 lost events";; \
	  *)      figures="$$double $$late"; counted=$${late:-0}; \
	          found="$$double missed double reset trials, $$late with the second fall after the address edge";; \
	esac; \
	if [ "$$(tail -n 1 $$log)" = "SPLIT FAIL" ] && [ $$(echo $$figures | wc -w) -eq 2 ] && [ "$$counted" -gt 0 ] \
	   && [ "$$status" != 0 ]; then \
	  echo "core-reset-split-faults: $(2) failed as it must, on $$found"; \
	else \
	  tail -n 5 $$log | sed 's/^/  /'; \
	  echo "core-reset-split-faults: FAIL, the test did not fail on protocol misses with $(2) (exit $$status, misses '$$figures', log $$log)"; \
	  exit 1; \
	fi
endef

.PHONY: core-reset-split-faults
core-reset-split-faults: $(SPLIT_MODELS)/cells.v $(SPLIT_MODELS)/kit_flops.sv $(SPLIT_BENCH) $(SPLIT_PATCH) \
                         $(SPLIT_LEVEL_PATCH) $(SPLIT_CAUGHT_PATCH) $(SPLIT_TOGGLE_PATCH) $(addprefix rtl/,$(SPLIT_RTL))
	@mkdir -p $(SPLIT_BUILD) && date +%s.%N > $(SPLIT_BUILD)/$@.start
	@echo "core-reset-split-faults: rtl with $(SPLIT_PATCH)"
	$(call split_patch,$(SPLIT_FAULT_SRC),$(SPLIT_PATCH))
	$(call split_run,$(SPLIT_FAULTS)/run,$(SPLIT_FAULT_SRC)/rtl,$(SPLIT_FAULT_GROUPS))
	$(call split_fault_verdict,$(SPLIT_FAULTS)/run,release 3.1's slave,all)
	@echo "core-reset-split-faults: rtl with $(SPLIT_LEVEL_PATCH)"
	$(call split_patch,$(SPLIT_LEVEL)/src,$(SPLIT_LEVEL_PATCH))
	$(call split_run,$(SPLIT_LEVEL)/run,$(SPLIT_LEVEL)/src/rtl,$(SPLIT_FAULT_GROUPS))
	$(call split_fault_verdict,$(SPLIT_LEVEL)/run,the direct synchronizer alone,short)
	@echo "core-reset-split-faults: rtl with $(SPLIT_CAUGHT_PATCH)"
	$(call split_patch,$(SPLIT_CAUGHT)/src,$(SPLIT_CAUGHT_PATCH))
	$(call split_run,$(SPLIT_CAUGHT)/run,$(SPLIT_CAUGHT)/src/rtl,double)
	$(call split_fault_verdict,$(SPLIT_CAUGHT)/run,the caught synchronizer fed from the reset synchronizer,late)
	@echo "core-reset-split-faults: rtl with $(SPLIT_TOGGLE_PATCH)"
	$(call split_patch,$(SPLIT_TOGGLE)/src,$(SPLIT_TOGGLE_PATCH))
	$(call split_run,$(SPLIT_TOGGLE)/run,$(SPLIT_TOGGLE)/src/rtl,fabric)
	$(call split_fault_verdict,$(SPLIT_TOGGLE)/run,release 3.2's slave,fabric)
	@start=$$(cat $(SPLIT_BUILD)/$@.start); seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	echo "core-reset-split-faults: PASS in $$seconds s"
