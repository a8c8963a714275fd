# ============================================================================
# eco.mk    Release 1.2 metal-only ECO of bin_top
# ============================================================================
# The frozen sources of release 1.1 stay as they are. The patches in eco/
# are applied to a copy under build/eco/src, which the ECO's synthesis,
# testbench and sign-off read.

ifndef hashed
include flow/hash.mk
endif

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv formal/*))

.PHONY: eco-sources

# ============================================================================
# Patched sources
# ============================================================================
# A patch that does not apply cleanly stops the build, and no backup or
# reject file is left in the copy.

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call hashed,$(ECO_PATCHES)) $(call hashed,$(ECO_COPIED)) $(call hashed,flow/eco.mk)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models formal $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 -s -F 0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The same script and settings as the top of release 1.1. This netlist is
# the ECO's reference: the ECO's final netlist must equal it.

ECO_BUILD := build/bin_top_eco
ECO_RTL    = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-synth

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/rtl.f: $(ECO_SRC)/applied
	mkdir -p $(ECO_BUILD)
	printf '%s\n' $(abspath $(ECO_RTL)) > $@

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/rtl.f $(call hashed,$(TOP_SDC)) $(call hashed,tools/synth.tcl) $(TILE_VIEW_DIR)/bin_tile_slow.lib
	$(call synth_run,bin_top,$(ECO_BUILD)/rtl.f,$(TOP_SDC),$(ECO_BUILD),$(foreach lib,$(TOP_SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_slow.lib,-lib $(lib)))
	python3 scripts/cell_units.py --registers $@ > $(ECO_BUILD)/synth_units.txt

# ============================================================================
# Layout
# ============================================================================
# A flow variant of the top's own work folder. It starts from release 1.1's
# routed database and the sign-off's parasitics of it, and ends with the
# stock fill, report and GDS steps of the variant.

ECO_RESULTS := $(TOP_ORFS)/results/asap7/bin_top/eco
ECO_START   := $(TOP_RESULTS)/6_final.odb
ECO_START_SIGNOFF := build/signoff/eco_start
ECO_SPEF    := $(ECO_START_SIGNOFF)/parasitics/SS.spef

eco_env = ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_START=$(abspath $(ECO_START)) \
	ECO_SPEF=$(abspath $(ECO_SPEF)) TILE_VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) \
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(TOP_PLATFORM) \
	ECO_ROUTE_HOOK=$(abspath tools/hooks/eco_detail_route.tcl)

.PHONY: eco-start-parasitics eco-edit eco-route eco-final

# The sign-off's extraction of the start layout, for the edit's timing
eco-start-parasitics: $(ECO_SPEF)

$(ECO_SPEF): $(ECO_START) $(TOP_BUILD)/final.def
	signoff run signoff/bin_top.toml --only parasitics --out $(ECO_START_SIGNOFF) > $(ECO_START_SIGNOFF).log 2>&1 \
		|| { tail -5 $(ECO_START_SIGNOFF).log; exit 1; }
	test -s $@

eco-edit: $(ECO_RESULTS)/6_eco_2_grt.odb

$(ECO_RESULTS)/6_eco_2_grt.odb: $(ECO_START) $(ECO_SPEF) $(call hashed,flow/top/eco_edit.tcl)
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)
	$(eco_env) $(pnr_script) flow/top/eco_edit.tcl > $(ECO_BUILD)/eco_edit.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/eco_edit.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/eco_edit.log

eco-route: $(ECO_RESULTS)/6_eco_3_route.odb

$(ECO_RESULTS)/6_eco_3_route.odb: $(ECO_RESULTS)/6_eco_2_grt.odb $(call hashed,flow/top/eco_route.tcl) \
		$(call hashed,tools/hooks/eco_detail_route.tcl)
	$(eco_env) $(pnr_script) flow/top/eco_route.tcl > $(ECO_BUILD)/eco_route.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/eco_route.log; exit 1; }
	grep '^eco_route:' $(ECO_BUILD)/eco_route.log

# The routed ECO enters the variant as its routed stage, so that the stock
# fill, final report and GDS steps run on it as on release 1.1
eco_orfs = $(top_orfs) FLOW_VARIANT=eco

eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_eco_3_route.odb
	cp $(ECO_RESULTS)/6_eco_3_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_BUILD)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v

$(ECO_BUILD)/final.gds: $(ECO_RESULTS)/6_final.odb $(TILE_VIEW_DIR)/final.gds
	$(eco_orfs) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# ============================================================================
# Own checks of the ECO's layout
# ============================================================================
# The checks of release 1.1 on the ECO's final netlist and layout. Flat
# timing reads the ECO's sign-off run, which must have passed first.

ECO_SIGNOFF := bin_top-eco
ECO_CHECKS  := build/checks_eco

.PHONY: eco-flat eco-scan eco-reset eco-vt eco-floorplan

eco-flat:
	$(MAKE) --no-print-directory flat-timing flat-goals FLAT_STAGE=routed \
		FLAT_TOP_RUN=$(ECO_SIGNOFF) FLAT_BUILD=build/flat_eco

eco-scan: $(ECO_BUILD)/final.v $(SCAN_TOP_TILE)
	@echo "== bin_top ECO, $(ECO_BUILD)/final.v with $(SCAN_TOP_TILE)"
	$(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_top \
		SCAN_NETLISTS="$(ECO_BUILD)/final.v $(SCAN_TOP_TILE)" SCAN_RUN=$(ECO_CHECKS)/scan_top

eco-reset: $(ECO_BUILD)/final.v $(RESET_TOP_TILE)
	$(MAKE) --no-print-directory -o $(RESET_TOP_TILE) sim-reset-top-final \
		RESET_TOP_NETLIST=$(ECO_BUILD)/final.v RESET_TOP_FINAL_RUN=$(ECO_CHECKS)/reset_top

eco-vt: $(ECO_BUILD)/final.def
	python3 scripts/check_vt_mix.py $<

eco-floorplan: $(ECO_BUILD)/final.def
	python3 scripts/check_floorplan.py --level bin_top --def $< --through-inverters \
		--config flow/top/config.mk $(foreach lef,$(TOP_LEFS),--lef $(lef))

# ============================================================================
# Sign-off
# ============================================================================
# After the tile's run, which the ECO's levels check reads

.PHONY: signoff-eco

signoff-eco: eco-sources eco-synth eco-final top-bumps sram-views
	signoff run signoff/bin_top_eco.toml $(SIGNOFF_FLAGS)

# ============================================================================
# Views of the ECO's top
# ============================================================================
# The layout tool's own extraction and report, then the abstract and the
# timing views, each corner in a session of its own

ECO_VIEW_DIR := $(ECO_BUILD)/views
ECO_VIEWS    := $(ECO_VIEW_DIR)/bin_top.lef $(foreach corner,slow fast typical,$(ECO_VIEW_DIR)/bin_top_$(corner).lib)

eco_top_env = TOP_RESULTS=$(abspath $(ECO_RESULTS)) TOP_BUILD_DIR=$(abspath $(ECO_BUILD)) \
	TILE_VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	PLATFORM_DIR=$(TOP_PLATFORM) TOP_VIEW_DIR=$(abspath $(ECO_VIEW_DIR))

.PHONY: eco-views

eco-views: $(ECO_VIEWS)

$(ECO_BUILD)/final_timing.txt $(ECO_BUILD)/bin_top.spef &: $(ECO_RESULTS)/6_final.odb $(call hashed,flow/top/report_stage.tcl)
	TOP_STAGE=final $(eco_top_env) $(pnr_script) flow/top/report_stage.tcl > $(ECO_BUILD)/final_timing.txt.log 2>&1
	mv $(ECO_BUILD)/final_timing.txt.log $(ECO_BUILD)/final_timing.txt

$(ECO_VIEW_DIR)/bin_top.lef $(ECO_VIEW_DIR)/bin_top_slow.lib &: $(ECO_RESULTS)/6_final.odb \
		$(ECO_BUILD)/bin_top.spef flow/top/abstract.tcl constraints/bin_top_views.sdc $(TILE_VIEWS)
	mkdir -p $(ECO_VIEW_DIR)
	TOP_CORNER=slow TOP_WRITE_LEF=1 $(eco_top_env) $(pnr_script) flow/top/abstract.tcl > $(ECO_VIEW_DIR)/abstract_slow.log 2>&1

$(ECO_VIEW_DIR)/bin_top_fast.lib $(ECO_VIEW_DIR)/bin_top_typical.lib: $(ECO_VIEW_DIR)/bin_top_%.lib: \
		$(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/bin_top.spef flow/top/abstract.tcl \
		constraints/bin_top_views.sdc $(TILE_VIEWS)
	mkdir -p $(ECO_VIEW_DIR)
	TOP_CORNER=$* TOP_WRITE_LEF=0 $(eco_top_env) $(pnr_script) flow/top/abstract.tcl > $(ECO_VIEW_DIR)/abstract_$*.log 2>&1
