# ===========================================================================
# lane.mk : lane synthesis, layout and abstract
# ===========================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LANE_BUILD         := $(BUILD)/lane
LANE_THREADS       ?= 8
LANE_ABSTRACT_FROM ?= 7_route
LANE_RTL           := $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/common/*.sv))
LANE_SDC           := constraints/vsu_lane.func.sdc
LANE_SETTINGS      := flow/lane/settings.tcl

# The route stages' repair on extracted wires and wiring check use the tool's own commands.
ROUTE_HOOK := tools/hooks/routed_repair.tcl

export PLATFORM_DIR LANE_BUILD LANE_THREADS ROUTE_HOOK

# The project's own layout checks outside the flow run on the place-and-route tool too.
LAYOUT_SHELL := $(LAYPNR) -exit

# Runs a stage and keeps its log; on failure the log's end is shown.
define lane_run
	@mkdir -p $(LANE_BUILD)/logs
	@echo "lane: $(1)"
	@$(2) > $(LANE_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(LANE_BUILD)/logs/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
.PHONY: lane-synth
lane-synth: $(LANE_BUILD)/1_synth.v

$(LANE_BUILD)/1_synth.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
	$(call lane_run,1_synth,$(GATESYN) tools/synth.tcl -top vsu_lane -sdc $(LANE_SDC) \
	  -netlist $@ -reports $(LANE_BUILD)/reports -threads $(LANE_THREADS) $(LANE_RTL))
	@grep -E "FLOW-040|PROOF-001" $(LANE_BUILD)/logs/1_synth.log

# ---------------------------------------------------------------------------
# Floorplan, power grid and scan
# ---------------------------------------------------------------------------
.PHONY: lane-floorplan lane-pdn lane-scan
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn:       $(LANE_BUILD)/3_pdn.odb
lane-scan:      $(LANE_BUILD)/4_scan.odb

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.v flow/lane/floorplan.tcl flow/lane/pins.csv $(LANE_SETTINGS) $(LANE_SDC)
	$(call lane_run,2_floorplan,$(LAYPNR) -exit flow/lane/floorplan.tcl)
	@grep "^floorplan:" $(LANE_BUILD)/logs/2_floorplan.log

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/2_floorplan.odb flow/lane/pdn.tcl $(LANE_SETTINGS)
	$(call lane_run,3_pdn,$(LAYPNR) -exit flow/lane/pdn.tcl)

$(LANE_BUILD)/4_scan.odb: $(LANE_BUILD)/3_pdn.odb flow/lane/scan.tcl $(LANE_SETTINGS)
	$(call lane_run,4_scan,$(LAYPNR) -exit flow/lane/scan.tcl)
	@grep "^scan:" $(LANE_BUILD)/logs/4_scan.log

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
.PHONY: lane-place
lane-place: $(LANE_BUILD)/5_place.odb $(LANE_BUILD)/lane_placed.png

$(LANE_BUILD)/5_place.odb: $(LANE_BUILD)/4_scan.odb flow/lane/place.tcl flow/spares.tcl flow/spare_protect.tcl $(LANE_SETTINGS) $(LANE_SDC)
	$(call lane_run,5_place,$(LAYPNR) -exit flow/lane/place.tcl)
	@grep -E "^(place|spares):" $(LANE_BUILD)/logs/5_place.log

# The units' colours need the viewer itself, run hidden.
$(LANE_BUILD)/lane_placed.png: $(LANE_BUILD)/5_place.odb flow/lane/image.tcl scripts/unit_picture.tcl
	$(call lane_run,lane_placed,QT_QPA_PLATFORM=offscreen LANE_IMAGE_DEF=$(LANE_BUILD)/5_place.def \
	  LANE_IMAGE=$@ LANE_IMAGE_UNITS=1 $(OPENROAD) -no_init -gui -exit flow/lane/image.tcl)

# ---------------------------------------------------------------------------
# Clock tree, routing and final outputs
# ---------------------------------------------------------------------------
KLAYOUT ?= klayout

.PHONY: lane-cts lane-route lane-final
lane-cts:   $(LANE_BUILD)/6_cts.odb
lane-route: $(LANE_BUILD)/7_route.odb
lane-final: $(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/lane_routed.png lane-abstract

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/5_place.odb flow/lane/cts.tcl flow/hold_recovery.tcl flow/spare_protect.tcl $(LANE_SETTINGS) $(LANE_SDC)
	$(call lane_run,6_cts,$(LAYPNR) -exit flow/lane/cts.tcl)
	@grep "^cts:" $(LANE_BUILD)/logs/6_cts.log | tail -1

$(LANE_BUILD)/7_route.odb: $(LANE_BUILD)/6_cts.odb flow/lane/route.tcl $(ROUTE_HOOK) flow/hold_recovery.tcl flow/spare_protect.tcl $(LANE_SETTINGS) $(LANE_SDC)
	$(call lane_run,7_route,$(LAYPNR) -exit flow/lane/route.tcl)
	@grep "^route:" $(LANE_BUILD)/logs/7_route.log

$(LANE_BUILD)/6_final.def: $(LANE_BUILD)/7_route.odb flow/lane/final.tcl $(ROUTE_HOOK)
	$(call lane_run,6_final,$(LAYPNR) -exit flow/lane/final.tcl)
	@grep "^final:" $(LANE_BUILD)/logs/6_final.log

# The register file has no drawn layout, so its cell stays empty.
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.def flow/lane/gds.py
	$(call lane_run,6_final_gds,LANE_GDS_DEF=$< LANE_GDS=$@ LANE_GDS_ALLOW_EMPTY='fake.*' \
	  $(KLAYOUT) -zz -r flow/lane/gds.py)
	@grep "^gds:" $(LANE_BUILD)/logs/6_final_gds.log

$(LANE_BUILD)/lane_routed.png: $(LANE_BUILD)/6_final.def flow/lane/image.tcl
	$(call lane_run,lane_routed,QT_QPA_PLATFORM=offscreen LANE_IMAGE_DEF=$< \
	  LANE_IMAGE=$@ $(OPENROAD) -no_init -exit flow/lane/image.tcl)

# ---------------------------------------------------------------------------
# Abstract for the top: LEF and a timing view for each corner
# ---------------------------------------------------------------------------
LANE_ABSTRACT := $(LANE_BUILD)/abstract

.PHONY: lane-abstract
lane-abstract: $(LANE_ABSTRACT)/vsu_lane.lef $(LANE_ABSTRACT)/vsu_lane_ss.lib $(LANE_ABSTRACT)/vsu_lane_ff.lib $(LANE_ABSTRACT)/vsu_lane_tt.lib

# The abstract keeps the lane's wiring within this band of its edges and closes the rest.
LANE_ABSTRACT_BAND := 2.0
export LANE_ABSTRACT_BAND

$(LANE_ABSTRACT)/vsu_lane_raw.lef: $(LANE_ABSTRACT)/vsu_lane_ss.lib

# The pins take their own wires out of the obstructions, and the vias near the edges join them.
$(LANE_ABSTRACT)/vsu_lane.lef: $(LANE_ABSTRACT)/vsu_lane_raw.lef $(LANE_BUILD)/6_final.def flow/lane/abstract_pins.py
	$(call lane_run,abstract_pins,python3 flow/lane/abstract_pins.py $< $(LANE_BUILD)/6_final.def \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LANE_ABSTRACT_BAND) $@)
	@grep "^abstract_pins:" $(LANE_BUILD)/logs/abstract_pins.log

# One corner a session; the runs follow one another, so make -j keeps them apart.
$(LANE_ABSTRACT)/vsu_lane_ss.lib: $(LANE_BUILD)/$(LANE_ABSTRACT_FROM).odb flow/lane/abstract.tcl tools/hooks/lane_abstract_lef.tcl
	$(call lane_run,abstract_ss,LANE_CORNER=ss LANE_ABSTRACT_FROM=$(LANE_ABSTRACT_FROM) \
	  LANE_ABSTRACT_LEF_HOOK=tools/hooks/lane_abstract_lef.tcl $(LAYPNR) -exit flow/lane/abstract.tcl)

$(LANE_ABSTRACT)/vsu_lane_ff.lib: $(LANE_ABSTRACT)/vsu_lane_ss.lib
	$(call lane_run,abstract_ff,LANE_CORNER=ff LANE_ABSTRACT_FROM=$(LANE_ABSTRACT_FROM) \
	  $(LAYPNR) -exit flow/lane/abstract.tcl)

$(LANE_ABSTRACT)/vsu_lane_tt.lib: $(LANE_ABSTRACT)/vsu_lane_ff.lib
	$(call lane_run,abstract_tt,LANE_CORNER=tt LANE_ABSTRACT_FROM=$(LANE_ABSTRACT_FROM) \
	  $(LAYPNR) -exit flow/lane/abstract.tcl)
