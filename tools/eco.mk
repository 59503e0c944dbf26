# ===========================================================================
# eco.mk : release 2.1 change on release 2.0's routed top
# ===========================================================================

ECO_MAP_DIR := $(ECO_DIR)/map
ECO_WORK    := $(ECO_DIR)/work
ECO_TOP     := $(ECO_DIR)/top
ECO_BINDING := $(ECO_MAP_DIR)/run/binding.tsv
ECO_SYNTH   := $(ECO_MAP_DIR)/patched.v

ECO_ENV = ECO_DIR=$(ECO_WORK) ECO_TOP=$(ECO_TOP) ECO_BASE_DB=$(BUILD)/top/7_route.odb ECO_BINDING=$(ECO_BINDING) \
          ECO_NET_PREFIX=$(ECO_NET_PREFIX) ECO_REVISION_CELL='$(ECO_REVISION_CELL)' \
          ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) ECO_ROUTE_CEILING=$(ECO_ROUTE_CEILING) \
          ECO_REGISTERS='$(ECO_REGISTERS)'

define eco_run
	@mkdir -p $(ECO_WORK)/logs
	@echo "eco: $(1)"
	@$(2) > $(ECO_WORK)/logs/$(1).log 2>&1 || { tail -30 $(ECO_WORK)/logs/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Base
# ---------------------------------------------------------------------------
# The change starts only from a rebuild of release 2.0 with the recorded sums.
.PHONY: eco-base eco-base-fault
eco-base: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(BUILD)/top/6_final.def $(BUILD)/top/6_final.v $(BUILD)/top/6_final.spef $(BUILD)/top/7_route.odb \
                    $(BUILD)/lane/6_final.gds eco/base.sha256 scripts/check_sums.py
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/check_sums.py --sums eco/base.sha256 --root $(BUILD)
	@touch $@

# One byte of a copy of the base's netlist changed must stop it.
eco-base-fault: $(ECO_DIR)/base.ok
	@rm -rf $(ECO_DIR)/base_fault && mkdir -p $(ECO_DIR)/base_fault/top $(ECO_DIR)/base_fault/lane/abstract
	@for file in $$(grep -v '^#' eco/base.sha256 | awk '{print $$2}'); do cp $(BUILD)/$$file $(ECO_DIR)/base_fault/$$file; done
	@sed -i '0,/wire /s//wire  /' $(ECO_DIR)/base_fault/top/6_final.v
	@if python3 scripts/check_sums.py --sums eco/base.sha256 --root $(ECO_DIR)/base_fault > $(ECO_DIR)/base_fault/check.log; then \
	  cat $(ECO_DIR)/base_fault/check.log; echo "eco-base-fault: FAIL the changed netlist passed"; exit 1; \
	else grep FAIL $(ECO_DIR)/base_fault/check.log; echo "eco-base-fault: the changed netlist failed as it must"; fi

# ---------------------------------------------------------------------------
# Mapping onto spares
# ---------------------------------------------------------------------------
.PHONY: eco-map
eco-map: $(ECO_BINDING)

$(ECO_BINDING): $(ECO_DIR)/base.ok eco/rtl.patch scripts/spare_trial.py scripts/spare_trial.tcl scripts/eco_cones.py tools/synth.tcl
	+@$(MAKE) --no-print-directory spare-trial SPARE_TRIAL_DIR=$(ECO_MAP_DIR) SPARE_TRIAL_DB=$(BUILD)/top/7_route.odb \
	  > $(ECO_DIR)/map.log 2>&1 || { tail -30 $(ECO_DIR)/map.log; exit 1; }
	@grep -E "^spare_trial: (PASS|FAIL)" $(ECO_DIR)/map.log

# ---------------------------------------------------------------------------
# Connection, old wires, new routes
# ---------------------------------------------------------------------------
.PHONY: eco-connect eco-route eco-final
eco-connect: $(ECO_WORK)/connect.def
eco-route:   $(ECO_TOP)/6_final.def
eco-final:   $(ECO_TOP)/7_route.odb

$(ECO_WORK)/connect.def: $(ECO_BINDING) flow/top/eco.tcl flow/top/settings.tcl
	$(call eco_run,connect,ECO_STEP=connect $(ECO_ENV) $(LAYPNR) -exit flow/top/eco.tcl)
	@grep "^eco:" $(ECO_WORK)/logs/connect.log

$(ECO_WORK)/pruned.def: $(ECO_WORK)/connect.def scripts/eco_wires.py
	$(call eco_run,prune,python3 scripts/eco_wires.py prune --connect $< --changed $(ECO_WORK)/changed_nets.tsv \
	  --shapes $(ECO_WORK)/shapes.tsv --pins $(ECO_WORK)/pins.tsv --out $@ --report $(ECO_WORK)/pruned.tsv)
	@grep "^eco_wires:" $(ECO_WORK)/logs/prune.log

$(ECO_WORK)/routed.def: $(ECO_WORK)/pruned.def flow/top/eco.tcl $(ROUTE_HOOK) flow/top/settings.tcl
	$(call eco_run,route,ECO_STEP=route $(ECO_ENV) $(LAYPNR) -threads $(TOP_THREADS) -exit flow/top/eco.tcl)
	@grep "^eco:" $(ECO_WORK)/logs/route.log

$(ECO_TOP)/6_final.def: $(ECO_WORK)/routed.def scripts/eco_wires.py
	@mkdir -p $(@D)
	$(call eco_run,splice,python3 scripts/eco_wires.py splice --base $(BUILD)/top/6_final.def \
	  --pruned $(ECO_WORK)/pruned.def --routed $< --changed $(ECO_WORK)/changed_nets.tsv \
	  --frozen "$(ECO_FROZEN_LAYERS)" --out $@ --report $(ECO_WORK)/routes.tsv)
	@grep "^eco_wires:" $(ECO_WORK)/logs/splice.log

$(ECO_TOP)/7_route.odb: $(ECO_TOP)/6_final.def flow/top/eco.tcl $(ROUTE_HOOK) flow/top/settings.tcl
	$(call eco_run,before,ECO_STEP=before $(ECO_ENV) $(LAYPNR) -threads $(TOP_THREADS) -exit flow/top/eco.tcl)
	$(call eco_run,final,ECO_STEP=final $(ECO_ENV) $(LAYPNR) -threads $(TOP_THREADS) -exit flow/top/eco.tcl)
	@grep "^eco:" $(ECO_WORK)/logs/final.log

$(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/7_route.odb

# ---------------------------------------------------------------------------
# Picture of the north band
# ---------------------------------------------------------------------------
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/north_band.png

$(ECO_TOP)/north_band.png: $(ECO_TOP)/6_final.def flow/top/eco_image.tcl scripts/unit_picture.tcl
	$(call eco_run,north_band,QT_QPA_PLATFORM=offscreen ECO_IMAGE_DEF=$< ECO_IMAGE_BINDING=$(ECO_BINDING) \
	  ECO_IMAGE_NETS=$(ECO_WORK)/changed_nets.tsv ECO_IMAGE=$@ $(OPENROAD) -no_init -gui -exit flow/top/eco_image.tcl)
