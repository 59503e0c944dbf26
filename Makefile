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
	@echo "layout:      lane-synth lane-place lane-route top-synth top-place top-route"
	@echo "checks:      lane-check-floorplan top-check-floorplan lane-equiv"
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
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/lane/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|[0-9]+ passed)" $(BUILD)/lane/logs/check_floorplan.log; exit $$status

top-check-floorplan: $(BUILD)/top/5_place.odb
	CHECK_LEVEL=top CHECK_FLOORPLAN_DEF=$(BUILD)/top/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/top/5_place.def \
	  CHECK_EXTRA_LEFS="$(BUILD)/lane/abstract/vsu_lane.lef" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/top/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|[0-9]+ passed)" $(BUILD)/top/logs/check_floorplan.log; exit $$status

# The check must fail on a copy of the placed lane with a turned macro and a
# pin on the wrong edge, on exactly those two items.
.PHONY: lane-check-floorplan-faults
lane-check-floorplan-faults: $(BUILD)/lane/5_place.odb tests/fixtures/floorplan_faults.py
	@mkdir -p $(BUILD)/faults
	python3 tests/fixtures/floorplan_faults.py $(BUILD)/lane/5_place.def $(BUILD)/faults/5_place_faulty.def
	@CHECK_LEVEL=lane CHECK_FLOORPLAN_DEF=$(BUILD)/lane/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/faults/5_place_faulty.def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/faults/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|[0-9]+ passed)" $(BUILD)/faults/check_floorplan.log; \
	  failed=$$(grep -E "^FAIL " $(BUILD)/faults/check_floorplan.log | awk '{print $$2}' | tr -d : | sort | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ "$$failed" = "lane_macro_orientation lane_pin_sides " ]; then \
	    echo "floorplan check on the faulty lane: failed as it must"; \
	  else \
	    echo "floorplan check on the faulty lane: exit $$status, failed items '$$failed', expected lane_macro_orientation and lane_pin_sides"; exit 1; \
	  fi

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
CI_CHECKS ?= lock,design,bench

.PHONY: signoff-bench signoff-early signoff
signoff-bench:
	$(SIGNOFF) run signoff/vsu_lane.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/bench_vsu_lane
	$(SIGNOFF) run signoff/noyon_vsu.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/bench_noyon_vsu

signoff-early: $(BUILD)/lane/5_place.odb $(BUILD)/top/1_synth.v lane-abstract
	$(SIGNOFF) run signoff/vsu_lane.toml --early $(BUILD)/lane/5_place.def -j $(THREADS) --out $(BUILD)/signoff/early_vsu_lane
	$(SIGNOFF) run signoff/noyon_vsu.toml --early $(BUILD)/top/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/early_noyon_vsu

signoff:
	$(SIGNOFF) run signoff/vsu_lane.toml -j $(THREADS)
	$(SIGNOFF) run signoff/noyon_vsu.toml -j $(THREADS)

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
.PHONY: ci
ci:
	$(MAKE) signoff-bench
	$(MAKE) lane-place
	$(MAKE) lane-check-floorplan
	$(MAKE) lane-check-floorplan-faults
	$(MAKE) lane-equiv
	$(MAKE) signoff-early
	@echo "ci: all steps passed"

# ---------------------------------------------------------------------------
# Layout pictures for the run records (ImageMagick scales the routed views)
# ---------------------------------------------------------------------------
.PHONY: pictures
pictures: $(BUILD)/top/top_routed.png $(BUILD)/lane/lane_routed.png
	convert $(BUILD)/top/top_routed.png -resize 300x360 runs/top_small.png
	convert $(BUILD)/top/top_routed.png -resize 800x950 runs/top_routed.png
	convert $(BUILD)/lane/lane_routed.png -resize 1000x510 runs/lane_routed.png
