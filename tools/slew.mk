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
	python3 scripts/slew_correlation.py --level $(1) --reference $(SLEW_OUT)/$(1)/signoff.tsv \
	  $(foreach source,$(SLEW_SOURCES),--column $(source)_held=$(SLEW_OUT)/$(1)/$(source)_held.tsv \
	  --column $(source)_free=$(SLEW_OUT)/$(1)/$(source)_free.tsv) \
	  --judge $(SLEW_JUDGE) --tolerance $(SLEW_TOLERANCE) --out $(SLEW_OUT)/$(1)/nets.tsv
endef

.PHONY: slew-correlation slew-correlation-lane slew-correlation-top
slew-correlation: slew-correlation-lane slew-correlation-top

slew-correlation-lane:
	$(call slew_level,lane,$(SLEW_LANE_DB),$(SLEW_LANE_SIGNOFF))

slew-correlation-top:
	$(call slew_level,top,$(SLEW_TOP_DB),$(SLEW_TOP_SIGNOFF))
