# ===========================================================================
# top_eco.mk : release 1.2 change on the released routed top
# ===========================================================================

ECO_NETLIST     := $(ECO_DIR)/1_synth.v
ECO_TOP_RTL      = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_LANE_RTL     = $(addprefix $(ECO_SRC)/,$(LANE_DECLARATION))

define eco_run
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: $(1)"
	@$(2) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -40 $(ECO_DIR)/logs/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The same script and settings as the released top, so that unchanged logic maps as it did.
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The staging register's logic must fit in what the released slot compare leaves of the clock, so the
# change is synthesized for a shorter core clock; unchanged logic is taken from the layout by function
# and is not affected.
ECO_SYNTH_PERIOD ?= 700
ECO_SYNTH_SDC    := $(ECO_DIR)/synth.sdc

$(ECO_SYNTH_SDC): $(TOP_SDC) tools/top_eco.mk
	@mkdir -p $(@D)
	@sed -E 's/^(create_clock -name clk +-period )937( .*)$$/\1$(ECO_SYNTH_PERIOD)\2/' $< > $@
	@grep -q "create_clock -name clk  -period $(ECO_SYNTH_PERIOD) " $@ || { echo "eco: clock not found in $<"; exit 1; }

$(ECO_NETLIST): $(ECO_SRC)/applied $(TOP_LANE_LIB) $(ECO_SYNTH_SDC) tools/synth.tcl
	$(call eco_run,1_synth,$(GATESYN) tools/synth.tcl -top noyon_vsu -sdc $(ECO_SYNTH_SDC) \
	  -netlist $@ -reports $(ECO_DIR)/reports -threads $(TOP_THREADS) \
	  -blackbox vsu_lane -lib $(TOP_LANE_LIB) $(ECO_LANE_RTL) $(ECO_TOP_RTL))
	@grep -E "FLOW-040|PROOF-001" $(ECO_DIR)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Changed cones
# ---------------------------------------------------------------------------
# Typical Liberty gives each cell's function.
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
                $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)))) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
ECO_PATCH   := $(ECO_DIR)/cones.txt

.PHONY: eco-cones
eco-cones: $(ECO_PATCH)

# The released layout's own netlist is the reference, so that a net taken from it is the net the layout
# holds, whatever the released repairs did to it.
$(ECO_PATCH): $(ECO_NETLIST) $(TOP_BUILD)/6_final.v $(TOP_BUILD)/7_route.odb scripts/eco_cones.py
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: cones"
	@python3 scripts/eco_cones.py --old $(TOP_BUILD)/6_final.v --new $(ECO_NETLIST) --layout-netlist $(TOP_BUILD)/6_final.v \
	  $(addprefix --lib ,$(ECO_LIBERTY)) --rounds 12 --patch $@ > $(ECO_DIR)/logs/cones.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/cones.log; exit 1; }
	@grep -E "^eco_cones: [0-9]+ (new|sinks)" $(ECO_DIR)/logs/cones.log

# ---------------------------------------------------------------------------
# Capture path estimate on the released top
# ---------------------------------------------------------------------------
.PHONY: eco-estimate
eco-estimate: $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/6_final.spef flow/top/eco_estimate.tcl
	@mkdir -p $(ECO_DIR)/logs
	@ECO_START_DB=$(TOP_BUILD)/7_route.odb ECO_START_SPEF=$(TOP_BUILD)/6_final.spef \
	  ECO_ESTIMATE_REPORT=$(ECO_DIR)/estimate_released.rpt $(LAYPNR) -exit flow/top/eco_estimate.tcl \
	  > $(ECO_DIR)/logs/estimate.log 2>&1 || { tail -20 $(ECO_DIR)/logs/estimate.log; exit 1; }
	@grep "^eco estimate:" $(ECO_DIR)/logs/estimate.log

# ---------------------------------------------------------------------------
# Layout of the change
# ---------------------------------------------------------------------------
# The changed top mirrors the released top's folder, so that the checks of a top run on it unchanged.
ECO_TOP := $(ECO_DIR)/top

# The checks of a top run on the changed top by naming it as the top's folder; these rules then stand aside.
ifneq ($(abspath $(TOP_BUILD)),$(abspath $(ECO_TOP)))

.PHONY: eco-layout eco-final
eco-layout: $(ECO_TOP)/7_route.odb
eco-final:  $(ECO_TOP)/6_final.gds $(ECO_TOP)/top_routed.png

$(ECO_TOP)/7_route.odb: $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/6_final.spef $(ECO_PATCH) flow/top/eco.tcl $(TOP_SETTINGS) \
                        $(TOP_SDC) $(TOP_TOOL_SETTINGS) $(LANE_ABSTRACT_DIR)/vsu_lane_ff.lib
	@mkdir -p $(ECO_TOP)/logs
	@cp $(TOP_BUILD)/2_floorplan.def $(ECO_TOP)/2_floorplan.def
	@echo "eco: layout"
	@TOP_BUILD=$(ECO_TOP) TOP_NETLIST=$(ECO_NETLIST) ECO_PATCH=$(ECO_PATCH) ECO_START_DB=$(TOP_BUILD)/7_route.odb \
	  ECO_START_SPEF=$(TOP_BUILD)/6_final.spef $(LAYPNR) -exit flow/top/eco.tcl > $(ECO_TOP)/logs/eco.log 2>&1 \
	  || { tail -40 $(ECO_TOP)/logs/eco.log; exit 1; }
	@grep "^eco:" $(ECO_TOP)/logs/eco.log

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/7_route.odb

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_TOP)/7_route.odb $(LANE_GDS) flow/top/gds.py
	@echo "eco: gds"
	@TOP_GDS_DEF=$(ECO_TOP)/6_final.def TOP_GDS=$@ TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_GDS=$(LANE_GDS) \
	  TOP_GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -r flow/top/gds.py > $(ECO_TOP)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/6_final_gds.log; exit 1; }
	@grep "^gds:" $(ECO_TOP)/logs/6_final_gds.log

$(ECO_TOP)/top_routed.png: $(ECO_TOP)/6_final.def $(ECO_TOP)/7_route.odb flow/top/image.tcl
	@QT_QPA_PLATFORM=offscreen TOP_BUILD=$(ECO_TOP) TOP_IMAGE_DEF=$< TOP_IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/top/image.tcl > $(ECO_TOP)/logs/top_routed.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/top_routed.log; exit 1; }

endif
