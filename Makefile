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
lane-check-floorplan-faults: $(BUILD)/lane/5_place.odb tests/cases/floorplan_faults.py
	@mkdir -p $(BUILD)/faults
	python3 tests/cases/floorplan_faults.py $(BUILD)/lane/5_place.def $(BUILD)/faults/5_place_faulty.def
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

signoff:
	$(SIGNOFF) run signoff/vsu_lane.toml -j $(THREADS)
	$(SIGNOFF) run signoff/noyon_vsu.toml -j $(THREADS)

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
# The two levels' sign-off groups and the lane flow run side by side. Each
# job gets its own share of the 15 cores, and make prints a job's output
# when it ends.
CI_LANE_SIGNOFF_THREADS ?= 3
CI_TOP_SIGNOFF_THREADS  ?= 7
CI_FLOW_THREADS         ?= 5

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

CI_FLOW_SETTINGS := THREADS=$(CI_FLOW_THREADS) LANE_THREADS=$(CI_FLOW_THREADS) \
                    TOP_THREADS=$(CI_FLOW_THREADS) EQCHECK_THREADS=$(CI_FLOW_THREADS)

ci-flow:
	$(MAKE) lane-place $(CI_FLOW_SETTINGS)
	$(MAKE) lane-check-floorplan $(CI_FLOW_SETTINGS)
	$(MAKE) lane-check-floorplan-faults $(CI_FLOW_SETTINGS)
	$(MAKE) lane-equiv $(CI_FLOW_SETTINGS)
	$(MAKE) signoff-early $(CI_FLOW_SETTINGS)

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
