# ============================================================================
# top.mk    bin_top from RTL to placement
# ============================================================================
# Runs from the repository root. The tiles are hardened macros, so every
# step reads the tile's LEF and Liberty from its own flow.

ifndef synth_run
include tools/tools.mk
endif
ifndef hashed
include flow/hash.mk
endif

TOP_BUILD   := build/bin_top
TOP_CONFIG  := $(abspath flow/top/config.mk)
TOP_ORFS    := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/bin_top/base
TOP_FINAL   := $(TOP_ORFS)/results/asap7/bin_top/vt
TOP_ROUTED  := $(TOP_BUILD)/routed

TOP_RTL ?= $(filter-out rtl/bin_tile.sv,$(wildcard rtl/bin_*.sv)) $(wildcard rtl/cell_*.sv)
TOP_SDC := constraints/bin_top.sdc

TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_SRAM_LIBS := $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                 $(TOP_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

TILE_VIEW_DIR ?= build/bin_tile
TOP_TILE_VIEWS := $(TILE_VIEW_DIR)/bin_tile.lef \
                  $(TILE_VIEW_DIR)/bin_tile_slow.lib \
                  $(TILE_VIEW_DIR)/bin_tile_fast.lib

# The platform's list is replaced on the command line. DFFHQx4 has no scan
# twin, RVT is read only for the constraints' port drivers, and flops and
# clock gates stay LVT through every repair. The DC clock gates need about
# 30 ps more enable setup than the plain ones, which the AXI slice's gates
# cannot spare behind the port budget.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R \
	DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL ICGx*DC_ASAP7*

top_orfs = $(orfs_make) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_ORFS)) \
	PROJECT_DIR=$(CURDIR) TILE_VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_FLOORPLAN_SCRIPTS := flow/top.mk flow/top/config.mk flow/top/floorplan_pre.tcl flow/top/floorplan.tcl \
	flow/top/macro_place.tcl flow/top/tapcell.tcl flow/top/pdn.tcl flow/top/set_rc.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/clock_gates_lvt.tcl

TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L SL R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef \
            $(TOP_PLATFORM)/lef/fakeram7_128x64.lef \
            $(TILE_VIEW_DIR)/bin_tile.lef
TOP_MACRO_LIBS := $(TOP_SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_slow.lib
TOP_LIBERTY := $(foreach vt,LVT SLVT RVT,$(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
               $(TOP_MACRO_LIBS)

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final \
	top-checks top-equiv top-early top-bumps top-ir top-image top-ci top-clean

# ============================================================================
# Synthesis
# ============================================================================
# The tile is a black box, known by its slow view

top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/rtl.f: $(call hashed,$(TOP_RTL)) $(call hashed,flow/top.mk)
	mkdir -p $(TOP_BUILD)
	printf '%s\n' $(abspath $(TOP_RTL)) > $@

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/rtl.f $(call hashed,$(TOP_RTL)) $(call hashed,$(TOP_SDC)) $(call hashed,tools/synth.tcl) $(TILE_VIEW_DIR)/bin_tile_slow.lib
	$(call synth_run,bin_top,$(TOP_BUILD)/rtl.f,$(TOP_SDC),$(TOP_BUILD),$(foreach lib,$(TOP_SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_slow.lib,-lib $(lib)))
	python3 scripts/cell_units.py --registers $@ > $(TOP_BUILD)/synth_units.txt

# ============================================================================
# Floorplan, macros, pins, power grid and scan swap
# ============================================================================

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/synth.v $(call hashed,$(TOP_SDC)) $(call hashed,$(TOP_FLOORPLAN_SCRIPTS)) $(TOP_TILE_VIEWS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_orfs) do-1_synth do-floorplan

# ============================================================================
# Global placement and scan stitching
# ============================================================================

top-gp: $(TOP_BUILD)/bin_top_gp.def

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb \
		$(call hashed,flow/top/global_place.tcl) $(call hashed,flow/scripts/scan_stitch.tcl) \
		$(call hashed,flow/scripts/spare_cells.tcl)
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_BUILD)/bin_top_gp.def: $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_RESULTS)/3_3_place_gp.def $@
	cp $(TOP_RESULTS)/3_3_place_gp.v $(TOP_BUILD)/bin_top_gp.v

# ============================================================================
# Repair, detailed placement and placed timing
# ============================================================================

top-place: $(TOP_BUILD)/bin_top_placed.def

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(call hashed,flow/top/detail_place.tcl)
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_BUILD)/bin_top_placed.def: $(TOP_RESULTS)/3_place.odb $(call hashed,flow/top/place_report.tcl)
	cp $(TOP_RESULTS)/3_5_place_dp.def $@
	cp $(TOP_RESULTS)/3_5_place_dp.v $(TOP_BUILD)/bin_top_placed.v
	$(top_orfs) run RUN_SCRIPT=$(abspath flow/top/place_report.tcl) > $(TOP_BUILD)/place_timing.txt 2>&1
	grep '^placed' $(TOP_BUILD)/place_timing.txt

# ============================================================================
# Clock trees, with setup and hold repair
# ============================================================================

top_env = TOP_RESULTS=$(abspath $(TOP_RESULTS)) TOP_BUILD_DIR=$(abspath $(TOP_BUILD)) \
	TILE_VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	PLATFORM_DIR=$(TOP_PLATFORM)
top_final_env = TOP_RESULTS=$(abspath $(TOP_FINAL)) TOP_BUILD_DIR=$(abspath $(TOP_BUILD)) \
	TILE_VIEW_DIR=$(abspath $(TILE_VIEW_DIR)) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	PLATFORM_DIR=$(TOP_PLATFORM)

top-cts: $(TOP_BUILD)/cts_timing.txt

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call hashed,$(TOP_SDC)) \
		$(call hashed,flow/top/clock_tree.tcl) $(call hashed,flow/top/clock_tree_post.tcl)
	$(top_orfs) do-4_1_cts do-4_cts

$(TOP_BUILD)/cts_timing.txt: $(TOP_RESULTS)/4_cts.odb $(call hashed,flow/top/report_stage.tcl)
	TOP_STAGE=cts $(top_env) $(pnr_script) flow/top/report_stage.tcl > $@.log 2>&1
	mv $@.log $@

# ============================================================================
# Routing
# ============================================================================

top-grt: $(TOP_BUILD)/grt_timing.txt

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(top_orfs) do-5_1_grt

$(TOP_BUILD)/grt_timing.txt: $(TOP_RESULTS)/5_1_grt.odb $(call hashed,flow/top/report_stage.tcl)
	TOP_STAGE=grt $(top_env) $(pnr_script) flow/top/report_stage.tcl > $@.log 2>&1
	mv $@.log $@

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call hashed,tools/hooks/top_detail_route.tcl)
	$(top_orfs) do-5_2_route

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb
	$(top_orfs) do-5_3_fillcell do-5_route do-5_route.sdc

# ============================================================================
# Final database, DEF and GDS
# ============================================================================
# The routed database goes through the Vt recovery stage (flow/vt_recovery.mk)
# into the variant vt, and the final files and the SPEF come from that
# variant. The GDS takes in the tile's, so it waits for the tile's.

top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final_timing.txt

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(top_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_BUILD)/final.def: $(TOP_FINAL)/6_final.odb
	cp $(TOP_FINAL)/6_final.def $@
	cp $(TOP_FINAL)/6_final.v $(TOP_BUILD)/final.v

$(TOP_BUILD)/final.gds: $(TOP_FINAL)/6_final.odb $(TILE_VIEW_DIR)/final.gds
	$(top_orfs) FLOW_VARIANT=vt do-gds
	cp $(TOP_FINAL)/6_final.gds $@

$(TOP_BUILD)/final_timing.txt $(TOP_BUILD)/bin_top.spef &: $(TOP_FINAL)/6_final.odb $(call hashed,flow/top/report_stage.tcl)
	TOP_STAGE=final $(top_final_env) $(pnr_script) flow/top/report_stage.tcl > $(TOP_BUILD)/final_timing.txt.log 2>&1
	mv $(TOP_BUILD)/final_timing.txt.log $(TOP_BUILD)/final_timing.txt

# ============================================================================
# Checks on the placed top
# ============================================================================

top-checks: $(TOP_BUILD)/bin_top_gp.def
	CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TOP_SDC) CHECK_LIBS='$(TOP_MACRO_LIBS)' \
		FLOW_HOME=$(FLOW_HOME) $(pnr_script) scripts/check_placed.tcl > $(TOP_BUILD)/check_placed.txt 2>&1 \
		|| { grep 'check_placed' $(TOP_BUILD)/check_placed.txt; tail -5 $(TOP_BUILD)/check_placed.txt; exit 1; }
	grep 'check_placed' $(TOP_BUILD)/check_placed.txt
	python3 scripts/check_floorplan.py --level bin_top --def $(TOP_BUILD)/bin_top_gp.def \
		--config flow/top/config.mk $(foreach lef,$(TOP_LEFS),--lef $(lef))
	python3 scripts/check_vt_mix.py $(TOP_BUILD)/bin_top_gp.def

# ============================================================================
# Equivalence of the placed netlist with the RTL
# ============================================================================
# The tile and the SRAMs are compared at their pins. The top's scan outputs
# exist only after stitching, so they are taken off the reference and off a
# copy of the netlist, and scan_en is held low.

top_empty :=
top_space := $(top_empty) $(top_empty)
top_comma := ,

TOP_EQUIV := $(TOP_BUILD)/equivalence

top-equiv: $(TOP_BUILD)/bin_top_gp.def
	rm -rf $(TOP_EQUIV)
	mkdir -p $(TOP_EQUIV)/inputs
	cp -r $(TOP_BUILD)/stages $(TOP_EQUIV)/inputs/stages
	$(call synth_reference,bin_top,$(TOP_BUILD)/rtl.f,$(TOP_EQUIV)/inputs/reference.v,$(TOP_LIBERTY))
	python3 scripts/remove_ports.py --port scan_out $(TOP_BUILD)/bin_top_gp.v > $(TOP_EQUIV)/inputs/netlist.v
	$(call equiv_job,bin_top,core_clk$(top_comma) axi_clk,core_rst_n: 0$(top_comma) axi_rst_n: 0,$(abspath $(TOP_LIBERTY)),$(TOP_EQUIV)/job.yaml)
	$(call equiv_run,$(TOP_EQUIV),job.yaml,$(abspath $(TOP_EQUIV))/equivalence.log) \
		|| { tail -20 $(abspath $(TOP_EQUIV))/equivalence.log; exit 1; }
	tail -3 $(TOP_EQUIV)/equivalence.log

top-early: $(TOP_BUILD)/bin_top_placed.def
	signoff run signoff/bin_top.toml --early $(TOP_BUILD)/bin_top_placed.def

# ============================================================================
# Bumps and the estimated static drop
# ============================================================================
# The bump grid's origin and its checkerboard phase (the nets of the sites
# whose column and row add up to an even and to an odd number) are shared
# by the feed points of the sign-off analysis and by the estimate. VSS
# takes the first site, which puts a VSS bump 25 um from the write buffers
# at the hub's west end. Each tile is taken at TOP_IR_TILE_MW.

TOP_BUMP_ORIGIN ?= 25 25
TOP_BUMP_NETS   ?= VSS VDD
TOP_IR_TILE_MW  ?= 35

# The sign-off configuration includes a committed copy of the feed points,
# signoff/bin_top.bumps.toml, which the sign-off holds equal to this one.
top-bumps: $(TOP_BUILD)/bump_sources.toml

$(TOP_BUILD)/bump_sources.toml: $(TOP_BUILD)/final.def $(call hashed,scripts/bump_sources.py)
	python3 scripts/bump_sources.py --origin $(TOP_BUMP_ORIGIN) --nets $(TOP_BUMP_NETS) $< $@

top-ir: $(TOP_BUILD)/bin_top_placed.def $(call hashed,flow/top/ir_estimate.tcl)
	IR_DIR=$(abspath $(TOP_BUILD))/ir IR_TILE_MW=$(TOP_IR_TILE_MW) IR_ORIGIN='$(TOP_BUMP_ORIGIN)' IR_NETS='$(TOP_BUMP_NETS)' \
		$(top_orfs) run RUN_SCRIPT=$(abspath flow/top/ir_estimate.tcl) > $(TOP_BUILD)/ir_estimate.txt 2>&1
	grep '^ir_estimate' $(TOP_BUILD)/ir_estimate.txt

# ============================================================================
# Picture
# ============================================================================

top-image: doc/images/bin_top_placed.png doc/images/bin_top_routed.png

doc/images/bin_top_placed.png: $(TOP_BUILD)/bin_top_placed.def $(call hashed,flow/top/image.py)
	mkdir -p doc/images
	python3 flow/top/image.py --def $< $(foreach lef,$(TOP_LEFS),--lef $(lef)) $@

doc/images/bin_top_routed.png: $(TOP_BUILD)/final.gds $(call hashed,flow/top/image_routed.py)
	mkdir -p doc/images
	python3 flow/top/image_routed.py --gds $< $@

# ============================================================================
# CI: synthesis to global placement, checks and equivalence
# ============================================================================

top-ci: top-synth top-gp top-checks top-equiv

top-clean:
	rm -rf $(TOP_BUILD)
