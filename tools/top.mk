# ===========================================================================
# top.mk : top-level synthesis, layout and final outputs
# ===========================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_BUILD    := $(BUILD)/top
TOP_THREADS  ?= 8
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

# The router's repairs also buffer nets into and over hardened blocks against crosstalk, which no limit
# asks for (7,498 buffers on the first top route); the layout scripts read this setting after each load.
TOP_TOOL_SETTINGS := $(TOP_BUILD)/tool_settings.tcl
export TOP_TOOL_SETTINGS

# The file is rewritten only when its line changes, so edits elsewhere in this include rebuild nothing.
$(TOP_TOOL_SETTINGS): tools/top.mk
	@mkdir -p $(@D)
	@echo "set_signoff_parts -noise_cures 0" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LIB) $(TOP_LANE_LEF) flow/top/floorplan.tcl flow/top/pins.csv $(TOP_SETTINGS) $(TOP_SDC)
	$(call top_run,2_floorplan,$(LAYPNR) -exit flow/top/floorplan.tcl)
	@grep "^floorplan:" $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SETTINGS) $(TOP_TOOL_SETTINGS)
	$(call top_run,3_pdn,$(LAYPNR) -exit flow/top/pdn.tcl)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl $(TOP_SETTINGS) $(TOP_TOOL_SETTINGS)
	$(call top_run,4_scan,$(LAYPNR) -exit flow/top/scan.tcl)
	@grep "^scan:" $(TOP_BUILD)/logs/4_scan.log

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
.PHONY: top-place
top-place: $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/top_placed.png

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb flow/top/place.tcl flow/top/stations.tcl flow/spares.tcl flow/spare_protect.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_TOOL_SETTINGS)
	$(call top_run,5_place,$(LAYPNR) -exit flow/top/place.tcl)
	@grep -E "^(scan|place|spares):" $(TOP_BUILD)/logs/5_place.log

# The units' colours need the viewer itself, run hidden.
$(TOP_BUILD)/top_placed.png: $(TOP_BUILD)/5_place.odb flow/top/image.tcl scripts/unit_picture.tcl
	$(call top_run,top_placed,QT_QPA_PLATFORM=offscreen TOP_IMAGE_DEF=$(TOP_BUILD)/5_place.def \
	  TOP_IMAGE=$@ TOP_IMAGE_UNITS=1 $(OPENROAD) -no_init -gui -exit flow/top/image.tcl)

# ---------------------------------------------------------------------------
# Clock tree, routing and final outputs
# ---------------------------------------------------------------------------
KLAYOUT  ?= klayout
LANE_GDS ?= $(BUILD)/lane/6_final.gds

.PHONY: top-cts top-route top-gds top-final
top-cts:   $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb
top-gds:   $(TOP_BUILD)/6_final.gds
top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/top_routed.png

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb flow/top/cts.tcl flow/top/lane_tree.tcl flow/hold_recovery.tcl flow/spare_protect.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_TOOL_SETTINGS) \
                      $(LANE_ABSTRACT_DIR)/vsu_lane_ff.lib
	$(call top_run,6_cts,$(LAYPNR) -exit flow/top/cts.tcl)
	@grep "^cts:" $(TOP_BUILD)/logs/6_cts.log

# The route stage also writes the final DEF, netlist and SPEF.
$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/6_cts.odb flow/top/route.tcl $(ROUTE_HOOK) flow/top/lane_tree.tcl flow/hold_recovery.tcl flow/spare_protect.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_TOOL_SETTINGS) \
                        $(LANE_ABSTRACT_DIR)/vsu_lane_ff.lib
	$(call top_run,7_route,$(LAYPNR) -exit flow/top/route.tcl)
	@grep "^route:" $(TOP_BUILD)/logs/7_route.log

$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/7_route.odb

# The lanes' cell takes the lane's GDS; the register files have no drawn layout.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(LANE_GDS) flow/top/gds.py
	$(call top_run,6_final_gds,TOP_GDS_DEF=$(TOP_BUILD)/6_final.def TOP_GDS=$@ TOP_LANE_LEF=$(TOP_LANE_LEF) \
	  TOP_LANE_GDS=$(LANE_GDS) TOP_GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -r flow/top/gds.py)
	@grep "^gds:" $(TOP_BUILD)/logs/6_final_gds.log

$(TOP_BUILD)/top_routed.png: $(TOP_BUILD)/6_final.def flow/top/image.tcl
	$(call top_run,top_routed,QT_QPA_PLATFORM=offscreen TOP_IMAGE_DEF=$< \
	  TOP_IMAGE=$@ $(OPENROAD) -no_init -exit flow/top/image.tcl)

# ---------------------------------------------------------------------------
# Power sources and static drop
# ---------------------------------------------------------------------------
.PHONY: top-power
TOP_POWER_TABLE := signoff/noyon_vsu.power.toml
export TOP_POWER_TABLE

top-power: $(TOP_BUILD)/reports/power.metrics

# The power stage also writes the bump sources of sign-off's [power] table.
$(TOP_BUILD)/reports/power.metrics: $(TOP_BUILD)/7_route.odb flow/top/power.tcl $(TOP_SETTINGS) \
                                    $(LANE_ABSTRACT_DIR)/vsu_lane_tt.lib
	$(call top_run,power,$(LAYPNR) -exit flow/top/power.tcl)
	@grep "^power:" $(TOP_BUILD)/logs/power.log

# ---------------------------------------------------------------------------
# Flat timing of the top and its lanes
# ---------------------------------------------------------------------------
# Each lane copy takes the routed lane's netlist and parasitics, extracted here from the lane's final DEF.
# Every run is made before the target fails, so all reports stand; typical is timed for the views only.
FLAT_REPORTS  := $(TOP_BUILD)/flat
FLAT_LANE_DEF ?= $(BUILD)/lane/6_final.def
FLAT_RUNS     := func:ss func:ff shift:ss shift:ff func:tt
VIEW_CORNERS  := ss ff tt
FLAT_INPUTS   := FLAT_REPORTS=$(FLAT_REPORTS) FLAT_TOP_NETLIST=$(TOP_BUILD)/6_final.v \
                 FLAT_TOP_SPEF=$(TOP_BUILD)/6_final.spef FLAT_LANE_NETLIST=$(FLAT_REPORTS)/vsu_lane.v \
                 FLAT_LANE_SPEF=$(FLAT_REPORTS)/vsu_lane.spef

.PHONY: top-flat
top-flat: $(FLAT_REPORTS)/vsu_lane.spef $(TOP_BUILD)/7_route.odb scripts/flat_timing.tcl scripts/view_timing.tcl \
          scripts/budget_table.py scripts/view_compare.py $(foreach corner,$(VIEW_CORNERS),$(LANE_ABSTRACT_DIR)/vsu_lane_$(corner).lib) \
          scripts/top_port_times.tcl scripts/top_view_timing.tcl scripts/top_view_compare.py
	@rm -f $(FLAT_REPORTS)/flat_* $(FLAT_REPORTS)/view_* $(FLAT_REPORTS)/budgets.rst $(FLAT_REPORTS)/lane_views.* \
	  $(FLAT_REPORTS)/top_view_* $(FLAT_REPORTS)/top_views.*
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_REPORTS)/flat_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_INPUTS) \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep "^flat $$mode $$corner:" $$log || { tail -20 $$log; status=1; }; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(FLAT_REPORTS)/view_func_$$corner.log; \
	  VIEW_CORNER=$$corner VIEW_LANE_LIB=$(LANE_ABSTRACT_DIR)/vsu_lane_$$corner.lib $(FLAT_INPUTS) \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/view_timing.tcl > $$log 2>&1 || status=1; \
	  grep "^view func $$corner:" $$log || { tail -20 $$log; status=1; }; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(FLAT_REPORTS)/top_view_func_$$corner.log; \
	  VIEW_CORNER=$$corner TOP_VIEW_LIB=$(TOP_VIEWS)/noyon_vsu_$$corner.lib FLAT_REPORTS=$(FLAT_REPORTS) \
	    $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/top_view_timing.tcl > $$log 2>&1 || status=1; \
	  grep "^top view func $$corner:" $$log || { tail -20 $$log; status=1; }; \
	done; \
	python3 scripts/budget_table.py --out $(FLAT_REPORTS)/budgets.rst \
	  $(foreach run,func_ss func_ff shift_ss shift_ff,$(FLAT_REPORTS)/flat_$(run)_budgets.csv) || status=1; \
	python3 scripts/view_compare.py --csv $(FLAT_REPORTS)/lane_views.csv --rst $(FLAT_REPORTS)/lane_views.rst \
	  $(foreach corner,$(VIEW_CORNERS),$(corner):$(FLAT_REPORTS)/view_func_$(corner)_ports.csv:$(FLAT_REPORTS)/flat_func_$(corner)_ports.csv) \
	  || status=1; \
	python3 scripts/top_view_compare.py --csv $(FLAT_REPORTS)/top_views.csv --rst $(FLAT_REPORTS)/top_views.rst \
	  $(foreach corner,$(VIEW_CORNERS),$(corner):$(FLAT_REPORTS)/top_view_func_$(corner)_ports.csv:$(FLAT_REPORTS)/flat_func_$(corner)_top_ports.csv:$(FLAT_REPORTS)/top_view_func_$(corner)_resets.csv:$(FLAT_REPORTS)/flat_func_$(corner)_top_resets.csv) \
	  || status=1; \
	exit $$status

# The ring hold guarantee must fail at every hop when the lane's ring inputs ask for a minimum delay that
# no hop gives. A copy of the constraints takes that minimum, and one functional run at SS is made on it.
FLAT_FAULTS         := $(FLAT_REPORTS)/faults
FLAT_FAULT_RING_MIN ?= 250

.PHONY: top-flat-faults
top-flat-faults: $(FLAT_REPORTS)/vsu_lane.spef $(TOP_BUILD)/7_route.odb scripts/flat_timing.tcl constraints/vsu_lane.func.sdc
	@rm -rf $(FLAT_FAULTS)
	@mkdir -p $(FLAT_FAULTS)
	@cp -r constraints $(FLAT_FAULTS)/constraints
	@sed -i -E 's/^(set_input_delay +\{\*\}\$$outside +-min +)15( +\$$ring_inputs)$$/\1$(FLAT_FAULT_RING_MIN)\2/' \
	  $(FLAT_FAULTS)/constraints/vsu_lane.func.sdc
	@grep -qE '^set_input_delay +\{\*\}\$$outside +-min +$(FLAT_FAULT_RING_MIN) +\$$ring_inputs$$' \
	  $(FLAT_FAULTS)/constraints/vsu_lane.func.sdc || { echo "flat faults: no ring input minimum of 15 ps to raise"; exit 1; }
	@FLAT_MODE=func FLAT_CORNER=ss $(FLAT_INPUTS) FLAT_REPORTS=$(FLAT_FAULTS) FLAT_CONSTRAINTS=$(FLAT_FAULTS)/constraints \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_FAULTS)/flat_func_ss.log 2>&1; status=$$?; \
	  seen=$$(grep -cE '^flat func ss: hop [0-7]: ring minimum input delay $(FLAT_FAULT_RING_MIN) ps above' \
	    $(FLAT_FAULTS)/flat_func_ss.log); \
	  grep -E '^flat func ss: (setup|hop [0-7]: ring)' $(FLAT_FAULTS)/flat_func_ss.log; \
	  if [ $$status -ne 0 ] && [ $$seen -eq 8 ]; then \
	    echo "flat timing with a ring input minimum of $(FLAT_FAULT_RING_MIN) ps: failed at all 8 hops as it must"; \
	  else \
	    echo "flat timing with a ring input minimum of $(FLAT_FAULT_RING_MIN) ps: exit $$status, $$seen of 8 hops failed"; exit 1; \
	  fi

$(FLAT_REPORTS)/vsu_lane.spef: $(FLAT_LANE_DEF) flow/top/lane_extract.tcl
	@mkdir -p $(FLAT_REPORTS)
	$(call top_run,lane_extract,FLAT_LANE_DEF=$< FLAT_REPORTS=$(FLAT_REPORTS) $(LAYPNR) -exit flow/top/lane_extract.tcl)

# ---------------------------------------------------------------------------
# Flat static drop of the top and its lanes
# ---------------------------------------------------------------------------
# Cell powers come from the power check of each level's sign-off run.
FLAT_DROP_DIR        := $(TOP_BUILD)/flat_drop
FLAT_DROP_THREADS    ?= 4
FLAT_DROP_LANE_POWER ?= $(BUILD)/signoff/vsu_lane/power/instances.tsv
FLAT_DROP_TOP_POWER  ?= $(BUILD)/signoff/noyon_vsu/power/instances.tsv
FLAT_DROP_MACRO_LEF  ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLAT_DROP_LEFS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLAT_DROP_MACRO_LEF)
FLAT_DROP_FAULT_LANE ?= u_lane3
FLAT_DROP_SCRIPTS    := scripts/flat_drop.py scripts/flat_drop.tcl flow/top/settings.tcl
FLAT_DROP_OUTPUTS    := flat.def powers.tsv probes.lef sources_* VDD.* VSS.* flat_drop.* status

# Builds the flat grid of top DEF $(1) in folder $(2), analyses it there and leaves the status in $(2)/status.
define flat_drop
	@mkdir -p $(2)
	@rm -f $(addprefix $(2)/,$(FLAT_DROP_OUTPUTS))
	@python3 scripts/flat_drop.py --top-def $(1) --lane-def $(FLAT_LANE_DEF) --lane-master vsu_lane \
	  $(foreach lef,$(FLAT_DROP_LEFS),--lef $(lef)) --top-power $(FLAT_DROP_TOP_POWER) \
	  --lane-power $(FLAT_DROP_LANE_POWER) --lane-limits signoff/vsu_lane.limits.toml \
	  --sources $(TOP_POWER_TABLE) --out $(2) > $(2)/flat_drop.log 2>&1 \
	&& FLAT_DROP_DIR=$(2) FLAT_DROP_MACRO_LEF=$(FLAT_DROP_MACRO_LEF) TOP_THREADS=$(FLAT_DROP_THREADS) \
	  $(LAYPNR) -threads $(FLAT_DROP_THREADS) -exit scripts/flat_drop.tcl >> $(2)/flat_drop.log 2>&1; \
	  echo $$? > $(2)/status; grep -E "^(flat drop:|  )" $(2)/flat_drop.log || tail -20 $(2)/flat_drop.log
endef

.PHONY: top-flat-drop top-flat-drop-faults
top-flat-drop: $(TOP_BUILD)/6_final.def $(FLAT_LANE_DEF) $(FLAT_DROP_SCRIPTS)
	$(call flat_drop,$(TOP_BUILD)/6_final.def,$(FLAT_DROP_DIR))
	@exit $$(cat $(FLAT_DROP_DIR)/status)

# With the top's M7 straps cut over one lane, that lane's grid is fed from nowhere: the analysis must
# stop on both rails and name that lane alone.
top-flat-drop-faults: $(TOP_BUILD)/6_final.def $(FLAT_LANE_DEF) $(FLAT_DROP_SCRIPTS) tests/cases/drop_faults.py
	@mkdir -p $(FLAT_DROP_DIR)/faults
	python3 tests/cases/drop_faults.py $(TOP_BUILD)/6_final.def $(TOP_LANE_LEF) $(FLAT_DROP_FAULT_LANE) \
	  $(FLAT_DROP_DIR)/faults/6_final_faulty.def
	$(call flat_drop,$(FLAT_DROP_DIR)/faults/6_final_faulty.def,$(FLAT_DROP_DIR)/faults)
	@status=$$(cat $(FLAT_DROP_DIR)/faults/status); \
	  stopped=$$(grep -cE "^flat drop: FAIL (VDD|VSS) grid: analysis stopped .*lanes \{$(FLAT_DROP_FAULT_LANE)\}" \
	    $(FLAT_DROP_DIR)/faults/flat_drop.log); \
	  if [ $$status -ne 0 ] && [ $$stopped -eq 2 ]; then \
	    echo "flat drop on the top without M7 straps over $(FLAT_DROP_FAULT_LANE): failed as it must"; \
	  else \
	    echo "flat drop on the top without M7 straps over $(FLAT_DROP_FAULT_LANE): exit $$status, $$stopped of 2 rails stopped on that lane alone"; exit 1; \
	  fi

# ---------------------------------------------------------------------------
# Coupling estimate of the ring hops
# ---------------------------------------------------------------------------
# Any routed top can be estimated (RING_TOP_DB, with the lane views of LANE_ABSTRACT_DIR); reports go
# to RING_REPORTS.
RING_TOP_DB     ?= $(TOP_BUILD)/7_route.odb
RING_REPORTS    ?= $(TOP_BUILD)/ring
RING_FAULT_PIN  ?= u_lane5/ring_out_tag[14]
RING_FAULT_FF   ?= 100
RING_FAULT_SLEW ?= 100
RING_SCRIPTS    := scripts/ring_coupling.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_TOOL_SETTINGS) \
                   $(LANE_ABSTRACT_DIR)/vsu_lane_ss.lib $(LANE_ABSTRACT_DIR)/vsu_lane_ff.lib

# Runs the estimate with extra settings $(2) into folder $(1), and leaves the status in $(1)/status.
define ring_coupling
	@mkdir -p $(1)
	@rm -f $(1)/ring_* $(1)/status
	@RING_TOP_DB=$(RING_TOP_DB) RING_REPORTS=$(1) $(2) $(LAYPNR) -threads $(TOP_THREADS) \
	  -exit scripts/ring_coupling.tcl > $(1)/ring_coupling.log 2>&1; echo $$? > $(1)/status; \
	  grep "ring coupling:" $(1)/ring_coupling.log || tail -20 $(1)/ring_coupling.log
endef

# Each faulty input must stop the estimate with its own message.
define ring_fault
	$(call ring_coupling,$(RING_REPORTS)/faults/$(1),RING_SPEF=$(2))
	@status=$$(cat $(RING_REPORTS)/faults/$(1)/status); \
	  seen=$$(grep -cF '$(3)' $(RING_REPORTS)/faults/$(1)/ring_coupling.log); \
	  if [ $$status -ne 0 ] && [ $$seen -ne 0 ]; then \
	    echo "ring coupling on the $(1) SPEF: failed as it must"; \
	  else \
	    echo "ring coupling on the $(1) SPEF: exit $$status, '$(3)' seen $$seen times"; exit 1; \
	  fi
endef

.PHONY: top-ring-coupling top-ring-coupling-faults
top-ring-coupling: $(RING_TOP_DB) $(RING_SCRIPTS)
	$(call ring_coupling,$(RING_REPORTS))
	@exit $$(cat $(RING_REPORTS)/status)

# One hop gets a large added coupling, one coupling line is cut short, and the file is named wrongly.
# The slew limit is then lowered below every hop's worst slew, so that the least loaded hop, lane 7 to
# lane 0, fails on slew too.
top-ring-coupling-faults: top-ring-coupling tests/cases/ring_coupling_faults.py
	@mkdir -p $(RING_REPORTS)/faults
	python3 tests/cases/ring_coupling_faults.py $(RING_REPORTS)/ring_coupling.spef $(RING_REPORTS)/ring_coupling.csv \
	  '$(RING_FAULT_PIN)' $(RING_FAULT_FF) $(RING_REPORTS)/faults
	$(call ring_fault,coupled,$(RING_REPORTS)/faults/coupled.spef,ps at $(RING_FAULT_PIN) below the margin)
	$(call ring_fault,unparsed,$(RING_REPORTS)/faults/unparsed.spef,unparsed line)
	$(call ring_fault,missing,$(RING_REPORTS)/faults/missing.spef,faults/missing.spef is missing)
	$(call ring_fault,slew_limit,$(RING_REPORTS)/ring_coupling.spef RING_SLEW_LIMIT=$(RING_FAULT_SLEW),FAIL u_lane7-u_lane0 slew)

# ---------------------------------------------------------------------------
# Ring hop table
# ---------------------------------------------------------------------------
# The table reads the outputs of top-flat and top-ring-coupling, which must have run on the same top.
HOP_TABLE := $(TOP_BUILD)/hop_table.rst

.PHONY: hop-table
hop-table: $(TOP_BUILD)/6_final.def $(TOP_LANE_LEF) scripts/hop_table.py
	@rm -f $(HOP_TABLE)
	python3 scripts/hop_table.py --top-def $(TOP_BUILD)/6_final.def --top-netlist $(TOP_BUILD)/6_final.v \
	  --lane-lef $(TOP_LANE_LEF) --insertion $(LANE_ABSTRACT_DIR)/vsu_lane_insertion_ss.txt \
	  --flat $(FLAT_REPORTS) --coupling $(RING_REPORTS)/ring_coupling.csv --out $(HOP_TABLE)
