# ============================================================================
# handoff.mk    Views of both levels for chip integration
# ============================================================================
# Runs from the repository root, after both levels' final stages.

HANDOFF := build/handoff

TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_VIEWS    := $(TOP_VIEW_DIR)/bin_top.lef \
                $(foreach corner,slow fast typical,$(TOP_VIEW_DIR)/bin_top_$(corner).lib)

.PHONY: handoff top-views

# ----------------------------------------------------------------------------
# Top timing views and abstract
# ----------------------------------------------------------------------------

top-views: $(TOP_VIEWS)

top_view_env = $(top_env) TOP_VIEW_DIR=$(abspath $(TOP_VIEW_DIR))

$(TOP_VIEW_DIR)/bin_top.lef $(TOP_VIEW_DIR)/bin_top_slow.lib &: $(TOP_RESULTS)/6_final.odb \
		$(TOP_BUILD)/bin_top.spef flow/top/abstract.tcl constraints/bin_top_views.sdc $(TILE_VIEWS)
	mkdir -p $(TOP_VIEW_DIR)
	TOP_CORNER=slow TOP_WRITE_LEF=1 $(top_view_env) $(pnr_script) flow/top/abstract.tcl > $(TOP_VIEW_DIR)/abstract_slow.log 2>&1

$(TOP_VIEW_DIR)/bin_top_fast.lib $(TOP_VIEW_DIR)/bin_top_typical.lib: $(TOP_VIEW_DIR)/bin_top_%.lib: \
		$(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/bin_top.spef flow/top/abstract.tcl \
		constraints/bin_top_views.sdc $(TILE_VIEWS)
	mkdir -p $(TOP_VIEW_DIR)
	TOP_CORNER=$* TOP_WRITE_LEF=0 $(top_view_env) $(pnr_script) flow/top/abstract.tcl > $(TOP_VIEW_DIR)/abstract_$*.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty by corner, netlist, SPEF and the constraints of every
# mode, for each level. The SRAMs' views are the kit's own and are not
# copied.

handoff: tile-final tile-views top-final top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/bin_tile $(HANDOFF)/bin_top
	cp $(TILE_BUILD)/final.gds $(HANDOFF)/bin_tile/bin_tile.gds
	cp $(TILE_BUILD)/final.def $(HANDOFF)/bin_tile/bin_tile.def
	cp $(TILE_BUILD)/final.v $(HANDOFF)/bin_tile/bin_tile.v
	cp $(TILE_BUILD)/bin_tile.spef $(TILE_VIEWS) $(HANDOFF)/bin_tile/
	cp constraints/bin_tile.sdc $(HANDOFF)/bin_tile/
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/bin_top/bin_top.gds
	cp $(TOP_BUILD)/final.def $(HANDOFF)/bin_top/bin_top.def
	cp $(TOP_BUILD)/final.v $(HANDOFF)/bin_top/bin_top.v
	cp $(TOP_BUILD)/bin_top.spef $(TOP_VIEWS) $(HANDOFF)/bin_top/
	cp constraints/bin_top.sdc $(HANDOFF)/bin_top/
	ls -l $(HANDOFF)/bin_tile $(HANDOFF)/bin_top
