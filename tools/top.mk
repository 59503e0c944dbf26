# ===========================================================================
# top.mk : top-level synthesis and layout through placement
# ===========================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_BUILD    := $(BUILD)/top
TOP_THREADS  ?= 4
TOP_SDC      := constraints/noyon_vsu.func.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_NETLIST  := $(TOP_BUILD)/1_synth.v

# The lane is a black box, declared by its own RTL and timed by its abstract.
TOP_RTL           := rtl/noyon_vsu.sv $(sort $(wildcard rtl/spine/*.sv)) $(sort $(wildcard rtl/common/*.sv))
LANE_DECLARATION  := $(sort $(wildcard rtl/lane/*.sv))
LANE_ABSTRACT_DIR ?= $(BUILD)/lane/abstract
TOP_LANE_LEF      := $(LANE_ABSTRACT_DIR)/vsu_lane.lef
TOP_LANE_LIB      := $(LANE_ABSTRACT_DIR)/vsu_lane_ss.lib

export PLATFORM_DIR TOP_BUILD TOP_THREADS TOP_SDC TOP_NETLIST TOP_LANE_LEF TOP_LANE_LIB

# Runs a stage and keeps its log; on failure the log's end is shown.
define top_run
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $(1)"
	@$(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(LANE_DECLARATION) $(TOP_LANE_LIB) $(TOP_SDC) tools/synth.tcl
	$(call top_run,1_synth,$(GATESYN) tools/synth.tcl -top noyon_vsu -sdc $(TOP_SDC) \
	  -netlist $@ -reports $(TOP_BUILD)/reports -threads $(TOP_THREADS) \
	  -blackbox vsu_lane -lib $(TOP_LANE_LIB) $(LANE_DECLARATION) $(TOP_RTL))
	@grep -E "FLOW-040|PROOF-001" $(TOP_BUILD)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Floorplan, power grid and scan
# ---------------------------------------------------------------------------
.PHONY: top-floorplan top-pdn top-scan
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-scan:      $(TOP_BUILD)/4_scan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LIB) flow/top/floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC)
	$(call top_run,2_floorplan,$(LAYPNR) -exit flow/top/floorplan.tcl)
	@grep "^floorplan:" $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SETTINGS)
	$(call top_run,3_pdn,$(LAYPNR) -exit flow/top/pdn.tcl)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl $(TOP_SETTINGS)
	$(call top_run,4_scan,$(LAYPNR) -exit flow/top/scan.tcl)
	@grep "^scan:" $(TOP_BUILD)/logs/4_scan.log

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
.PHONY: top-place
top-place: $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/top_placed.png

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb flow/top/place.tcl $(TOP_SETTINGS) $(TOP_SDC)
	$(call top_run,5_place,$(LAYPNR) -exit flow/top/place.tcl)
	@grep -E "^(scan|place):" $(TOP_BUILD)/logs/5_place.log

$(TOP_BUILD)/top_placed.png: $(TOP_BUILD)/5_place.odb flow/top/image.tcl
	$(call top_run,top_placed,QT_QPA_PLATFORM=offscreen TOP_IMAGE_DEF=$(TOP_BUILD)/5_place.def \
	  TOP_IMAGE=$@ $(OPENROAD) -no_init -exit flow/top/image.tcl)
