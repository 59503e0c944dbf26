# ===========================================================================
# slew.mk : layout timer's slews against the sign-off's
# ===========================================================================

# Each level's routed database is read by the place-and-route tool with the flow's parasitics of each stage,
# with the scan ports held and free, and the sign-off's own layout and SPEF by OpenROAD, the sign-off's
# timer. The targets have no prerequisites, so they never rebuild a level; the scripts fail on a missing input.
SLEW_THREADS      ?= 4
SLEW_TOLERANCE    ?= 8
SLEW_JUDGE        ?= extracted_free
SLEW_LANE_DB      ?= $(BUILD)/lane/7_route.odb
SLEW_LANE_SIGNOFF ?= $(BUILD)/signoff/vsu_lane
SLEW_TOP_DB       ?= $(BUILD)/top/7_route.odb
SLEW_TOP_SIGNOFF  ?= $(BUILD)/signoff/noyon_vsu
SLEW_LANE_VIEWS   ?= $(BUILD)/lane/abstract
SLEW_OUT          ?= $(BUILD)/slew_correlation
SLEW_SOURCES      := placement global_route extracted

# level
slew_columns = $(foreach source,$(SLEW_SOURCES),--column $(source)_held=$(SLEW_OUT)/$(1)/$(source)_held.tsv \
  --column $(source)_free=$(SLEW_OUT)/$(1)/$(source)_free.tsv)

# level, routed database, sign-off folder
define slew_level
	@mkdir -p $(SLEW_OUT)/$(1)
	@rm -f $(SLEW_OUT)/$(1)/*.tsv $(SLEW_OUT)/$(1)/*.log
	@set -e; export SLEW_LEVEL=$(1) SLEW_THREADS=$(SLEW_THREADS) SLEW_LANE_LIB=$(SLEW_LANE_VIEWS)/vsu_lane_ss.lib \
	  SLEW_LANE_LEF=$(SLEW_LANE_VIEWS)/vsu_lane.lef; \
	for source in $(SLEW_SOURCES); do for case in held free; do \
	  echo "slew-correlation: $(1) $$source, scan ports $$case"; \
	  SLEW_SOURCE=$$source SLEW_CASE=$$case SLEW_DB=$(2) SLEW_OUT=$(SLEW_OUT)/$(1)/$${source}_$$case.tsv \
	    $(LAYOUT_SHELL) scripts/slew_correlation.tcl > $(SLEW_OUT)/$(1)/$${source}_$$case.log 2>&1 \
	    || { tail -20 $(SLEW_OUT)/$(1)/$${source}_$$case.log; exit 1; }; \
	done; done; \
	echo "slew-correlation: $(1) sign-off parasitics"; \
	SLEW_SOURCE=spef SLEW_CASE=held SLEW_DB=$(3)/layout/final.odb SLEW_SPEF=$(3)/parasitics/SS.spef \
	  SLEW_OUT=$(SLEW_OUT)/$(1)/signoff.tsv $(OPENROAD) -no_init -exit scripts/slew_correlation.tcl \
	  > $(SLEW_OUT)/$(1)/signoff.log 2>&1 || { tail -20 $(SLEW_OUT)/$(1)/signoff.log; exit 1; }; \
	grep -q "^slew_correlation: $(1) spef held" $(SLEW_OUT)/$(1)/signoff.log
	python3 scripts/slew_correlation.py --level $(1) --reference $(SLEW_OUT)/$(1)/signoff.tsv $(call slew_columns,$(1)) \
	  --judge $(SLEW_JUDGE) --tolerance $(SLEW_TOLERANCE) --out $(SLEW_OUT)/$(1)/nets.tsv
endef

.PHONY: slew-correlation slew-correlation-lane slew-correlation-top
slew-correlation: slew-correlation-lane slew-correlation-top

slew-correlation-lane:
	$(call slew_level,lane,$(SLEW_LANE_DB),$(SLEW_LANE_SIGNOFF))

slew-correlation-top:
	$(call slew_level,top,$(SLEW_TOP_DB),$(SLEW_TOP_SIGNOFF))

# ---------------------------------------------------------------------------
# Fault case
# ---------------------------------------------------------------------------
# On a copy of the lane's tables from slew-correlation-lane, with the sign-off's slew of the worst signal
# net raised by a fifth and one spare tie net marked as a signal net, the check must fail on exactly those
# two nets: the filter leaves out only the spare tie class.
SLEW_FAULT_TIE    ?= spare_11_low
SLEW_FAULTS       := $(SLEW_OUT)/lane/faults

.PHONY: slew-correlation-lane-faults
slew-correlation-lane-faults:
	@mkdir -p $(SLEW_FAULTS)
	@worst=$$(awk -F'\t' 'NR > 1 && $$6 == "signal" {print $$5, $$1}' $(SLEW_OUT)/lane/signoff.tsv | sort -g -r | head -1 | cut -d' ' -f2); \
	awk -F'\t' -v OFS='\t' -v worst="$$worst" -v tie=$(SLEW_FAULT_TIE) \
	  'NR > 1 && $$1 == worst {$$5 = sprintf("%.2f", $$5 * 1.2)} NR > 1 && $$1 == tie {$$6 = "signal"} {print}' \
	  $(SLEW_OUT)/lane/signoff.tsv > $(SLEW_FAULTS)/signoff.tsv; \
	python3 scripts/slew_correlation.py --level lane --reference $(SLEW_FAULTS)/signoff.tsv $(call slew_columns,lane) \
	  --judge $(SLEW_JUDGE) --tolerance $(SLEW_TOLERANCE) --out $(SLEW_FAULTS)/nets.tsv > $(SLEW_FAULTS)/check.log 2>&1; \
	status=$$?; grep -E "^(FAIL|PASS)|of the sign-off's slew|missing" $(SLEW_FAULTS)/check.log; \
	failed=$$(grep "of the sign-off's slew$$" $(SLEW_FAULTS)/check.log | awk '{print $$3}' | sort | tr '\n' ' '); \
	expected=$$(printf '%s\n' $$worst $(SLEW_FAULT_TIE) | sort | tr '\n' ' '); \
	if [ $$status -ne 0 ] && [ -n "$$worst" ] && [ "$$failed" = "$$expected" ]; then \
	  echo "slew correlation on the faulty lane tables: failed as it must"; \
	else \
	  echo "slew correlation on the faulty lane tables: exit $$status, failed nets '$$failed', expected '$$expected'"; exit 1; \
	fi
