# ===========================================================================
# eqcheck.mk : lane netlists against the lane RTL
# ===========================================================================

EQCHECK         ?= eqcheck
GATESYN         ?= gatesyn
EQCHECK_BUILD   := $(BUILD)/eqcheck
EQUIV_THREADS   ?= 4
EQCHECK_THREADS ?= $(EQUIV_THREADS)
EQCHECK_WALL    ?= 600

# Netlists under test, copied into each check's folder
LANE_EQCHECK_SYNTH_NETLIST ?= $(BUILD)/lane/1_synth.v
LANE_EQCHECK_PLACE_NETLIST ?= $(BUILD)/lane/5_place.v
LANE_EQCHECK_RTL           := $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/common/*.sv))
LANE_EQCHECK_SDC           := constraints/vsu_lane.func.sdc

# Slow-corner libraries as synthesis reads them, the macro last
EQCHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQCHECK_LIBS    := $(foreach vt,LVT SLVT,\
                     $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
                     $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                   $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                   $(EQCHECK_LIB_DIR)/fakeregfile_128x64.lib

# ---------------------------------------------------------------------------
# Inner stages of synthesis, the hints of both checks
# ---------------------------------------------------------------------------
# Synthesis is repeated with its stages kept. The same inputs give the same
# netlist, so a difference from the flow's netlist means that it is stale.
LANE_EQCHECK_STAGES := $(EQCHECK_BUILD)/lane_stages

$(LANE_EQCHECK_STAGES)/ladder.txt: $(LANE_EQCHECK_RTL) $(LANE_EQCHECK_SDC) tools/synth.tcl
	@rm -rf $(LANE_EQCHECK_STAGES) && mkdir -p $(LANE_EQCHECK_STAGES)
	@echo "eqcheck: lane synthesis with its stages"
	@$(GATESYN) tools/synth.tcl -top vsu_lane -sdc $(LANE_EQCHECK_SDC) \
	  -netlist $(EQCHECK_BUILD)/lane_stages.v -reports $(EQCHECK_BUILD)/lane_stages_reports \
	  -threads $(EQCHECK_THREADS) -stages $(LANE_EQCHECK_STAGES) $(LANE_EQCHECK_RTL) \
	  > $(EQCHECK_BUILD)/lane_stages.log 2>&1 || { tail -20 $(EQCHECK_BUILD)/lane_stages.log; exit 1; }

# ---------------------------------------------------------------------------
# One check: reference, netlist copy, job and run
# ---------------------------------------------------------------------------
# $(1) check name, $(2) netlist, $(3) job template, $(4) ports taken off both
define lane_eqcheck
	@rm -rf $(EQCHECK_BUILD)/$(1) && mkdir -p $(EQCHECK_BUILD)/$(1)/in $(EQCHECK_BUILD)/$(1)/out
	@$(GATESYN) ref --top vsu_lane $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(4)) \
	  -o $(EQCHECK_BUILD)/$(1)/in/ref.v --findings $(EQCHECK_BUILD)/$(1)/in/findings.txt $(LANE_EQCHECK_RTL) \
	  > $(EQCHECK_BUILD)/$(1)/ref.log 2>&1 || { tail -20 $(EQCHECK_BUILD)/$(1)/ref.log; exit 1; }
	@if [ -n "$(4)" ]; then \
	  python3 tools/eqcheck/drop_ports.py $(2) $(EQCHECK_BUILD)/$(1)/in/net.v $(4); \
	else \
	  cp $(2) $(EQCHECK_BUILD)/$(1)/in/net.v; \
	fi
	@cp -r $(LANE_EQCHECK_STAGES) $(EQCHECK_BUILD)/$(1)/in/stages
	@libraries=$$(printf "'%s', " $(EQCHECK_LIBS) | sed 's/, $$//'); \
	sed -e "s|@LIBERTY_FILES@|$$libraries|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@WALL_SECONDS@|$(EQCHECK_WALL)|" $(3) > $(EQCHECK_BUILD)/$(1)/job.yaml
	@cd "$$(readlink -f $(EQCHECK_BUILD)/$(1))" && start=$$(date +%s.%N); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	verdict=$$(grep -o 'Verdict: .*' run.log | tail -n 1 | cut -c1-160); \
	echo "eqcheck: $(1) exit $$status in $$seconds s, $${verdict:-no verdict}"; \
	if [ $$status -ne 0 ]; then echo "eqcheck: $(1) FAIL, see $(EQCHECK_BUILD)/$(1)/run.log"; exit 1; fi; \
	echo "eqcheck: $(1) PASS"
endef

# ---------------------------------------------------------------------------
# Lane checks
# ---------------------------------------------------------------------------
.PHONY: lane-equiv lane-equiv-synth lane-equiv-place
lane-equiv: lane-equiv-synth lane-equiv-place

lane-equiv-synth: $(LANE_EQCHECK_SYNTH_NETLIST) $(LANE_EQCHECK_STAGES)/ladder.txt tools/eqcheck/lane_synth.yaml
	@cmp -s $(EQCHECK_BUILD)/lane_stages.v $(LANE_EQCHECK_SYNTH_NETLIST) || \
	  echo "eqcheck: note: $(LANE_EQCHECK_SYNTH_NETLIST) differs from a synthesis of the present RTL"
	$(call lane_eqcheck,lane_synth,$(LANE_EQCHECK_SYNTH_NETLIST),tools/eqcheck/lane_synth.yaml,)

# Scan is compared in functional mode with scan_en held at 0.
lane-equiv-place: $(LANE_EQCHECK_PLACE_NETLIST) $(LANE_EQCHECK_STAGES)/ladder.txt tools/eqcheck/lane_place.yaml \
                    tools/eqcheck/drop_ports.py
	$(call lane_eqcheck,lane_place,$(LANE_EQCHECK_PLACE_NETLIST),tools/eqcheck/lane_place.yaml,scan_out)

# The flow writes both netlists beside its databases.
$(BUILD)/lane/5_place.v: $(BUILD)/lane/5_place.odb
