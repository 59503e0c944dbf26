# ===========================================================================
# views.mk : routed top's LEF and timing views
# ===========================================================================

TOP_VIEWS := $(TOP_BUILD)/abstract
export TOP_VIEWS

.PHONY: top-views
top-views: $(TOP_VIEWS)/noyon_vsu.lef $(foreach corner,ss ff tt,$(TOP_VIEWS)/noyon_vsu_$(corner).lib)

$(TOP_VIEWS)/noyon_vsu.lef: $(TOP_VIEWS)/noyon_vsu_ss.lib

# One corner a session, each with the lane's view of that corner; the runs follow one another.
$(TOP_VIEWS)/noyon_vsu_ss.lib: $(TOP_BUILD)/7_route.odb $(LANE_ABSTRACT_DIR)/vsu_lane_ss.lib scripts/top_views.tcl $(TOP_SDC)
	$(call top_run,views_ss,TOP_VIEW_CORNER=ss $(LAYPNR) -exit scripts/top_views.tcl)

$(TOP_VIEWS)/noyon_vsu_ff.lib: $(TOP_VIEWS)/noyon_vsu_ss.lib $(LANE_ABSTRACT_DIR)/vsu_lane_ff.lib
	$(call top_run,views_ff,TOP_VIEW_CORNER=ff $(LAYPNR) -exit scripts/top_views.tcl)

$(TOP_VIEWS)/noyon_vsu_tt.lib: $(TOP_VIEWS)/noyon_vsu_ff.lib $(LANE_ABSTRACT_DIR)/vsu_lane_tt.lib
	$(call top_run,views_tt,TOP_VIEW_CORNER=tt $(LAYPNR) -exit scripts/top_views.tcl)

# Flat timing compares these views' port arcs with the layout.
top-flat: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/noyon_vsu_$(corner).lib)
