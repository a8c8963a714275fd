# ============================================================================
# tile.mk    Rasterizer tile from RTL to layout and views
# ============================================================================
# Runs from the repository root. Each stage keeps its database, and a stage
# is redone only when its inputs change. TILE_BUILD may point elsewhere for
# a trial run.

ifndef synth_run
include tools/tools.mk
endif
ifndef hashed
include flow/hash.mk
endif

TILE_BUILD   ?= build/bin_tile
TILE_SCRATCH ?= build/tile_flow
TILE_CONFIG  := $(abspath flow/tile/config.mk)
TILE_ORFS    := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/bin_tile/base
TILE_FINAL   := $(TILE_ORFS)/results/asap7/bin_tile/vt
TILE_ROUTED  := $(TILE_BUILD)/routed

TILE_RTL    ?= rtl/bin_tile.sv $(wildcard rtl/tile_*.sv) rtl/cell_clock_gate.sv
TILE_PARAMS ?= EVALUATORS=32
TILE_SDC    := constraints/bin_tile.sdc
TILE_VIEWS_SDC := constraints/bin_tile_views.sdc

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
TILE_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The platform's list is replaced on the command line. DFFHQx4 has no scan
# twin, RVT is read only for the constraints' port drivers, and flops and
# clock gates stay LVT through every repair.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R \
	DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

TILE_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)))

# Settings that the plain scripts on saved databases read
tile_env = TILE_RESULTS=$(abspath $(TILE_RESULTS)) TILE_BUILD_DIR=$(abspath $(TILE_BUILD)) \
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)
tile_final_env = TILE_RESULTS=$(abspath $(TILE_FINAL)) TILE_BUILD_DIR=$(abspath $(TILE_BUILD)) \
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

tile_orfs = $(orfs_make) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(abspath $(TILE_ORFS)) \
	PROJECT_DIR=$(CURDIR) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-gp tile-place tile-cts tile-grt tile-route tile-final \
	tile-views tile-ci tile-check-faults tile-checks tile-equiv tile-early tile-image tile-clean

# ============================================================================
# Synthesis
# ============================================================================

tile-synth: $(TILE_BUILD)/synth.v

# The sources are copied first, so that the netlist and the equivalence
# reference come from the same text while the RTL is being edited.
$(TILE_BUILD)/synth.v: $(call hashed,$(TILE_RTL)) $(call hashed,$(TILE_SDC)) $(call hashed,tools/synth.tcl)
	rm -rf $(TILE_BUILD)/rtl $(TILE_BUILD)/stages
	mkdir -p $(TILE_BUILD)/rtl
	cp $(TILE_RTL) $(TILE_BUILD)/rtl/
	printf '%s\n' $(addprefix $(abspath $(TILE_BUILD))/rtl/,$(notdir $(TILE_RTL))) > $(TILE_BUILD)/rtl.f
	$(call synth_run,bin_tile,$(TILE_BUILD)/rtl.f,$(TILE_SDC),$(TILE_BUILD),$(foreach p,$(TILE_PARAMS),-param $(p)))
	$(call synth_reference,bin_tile,$(TILE_BUILD)/rtl.f,$(TILE_BUILD)/reference.v,$(TILE_LIBERTY),$(foreach p,$(TILE_PARAMS),-G $(p))) \
		> $(TILE_BUILD)/reference.log 2>&1
	python3 scripts/check_vt_mix.py --report $(TILE_BUILD)/synth_vt.txt $@ > /dev/null || true
	python3 scripts/cell_units.py $@ > $(TILE_BUILD)/synth_units.txt

# ============================================================================
# Floorplan, power grid and scan swap
# ============================================================================

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_BUILD)/synth.v $(call hashed,$(TILE_SDC)) $(call hashed,flow/tile/config.mk) \
		$(call hashed,flow/tile/pins.tcl) $(call hashed,flow/tile/pdn.tcl) $(call hashed,flow/tile/floorplan_pre.tcl) $(call hashed,flow/tile/floorplan_post.tcl) \
		$(call hashed,flow/tile/set_rc.tcl) $(call hashed,flow/tile/regions.tcl) $(call hashed,flow/scripts/scan_swap.tcl) $(call hashed,flow/scripts/clock_gates_lvt.tcl)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(tile_orfs) do-1_synth do-floorplan

# ============================================================================
# Global placement and scan stitching
# ============================================================================

tile-gp: $(TILE_BUILD)/bin_tile_gp.def

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb \
		$(call hashed,flow/tile/global_place_post.tcl) $(call hashed,flow/scripts/scan_stitch.tcl) \
		$(call hashed,flow/scripts/spare_cells.tcl)
	$(tile_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_BUILD)/bin_tile_gp.def: $(TILE_RESULTS)/3_3_place_gp.odb
	cp $(TILE_RESULTS)/3_3_place_gp.def $@
	cp $(TILE_RESULTS)/3_3_place_gp.v $(TILE_BUILD)/bin_tile_gp.v

# ============================================================================
# Repair and detailed placement
# ============================================================================

tile-place: $(TILE_BUILD)/bin_tile_placed.def

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb $(call hashed,flow/tile/detail_place_post.tcl)
	$(tile_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_BUILD)/bin_tile_placed.def: $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/bin_tile_gp.def
	cp $(TILE_RESULTS)/3_5_place_dp.def $@
	cp $(TILE_RESULTS)/3_5_place_dp.v $(TILE_BUILD)/bin_tile_placed.v
	TILE_STAGE=place $(tile_env) $(pnr_script) flow/tile/report_stage.tcl > $(TILE_BUILD)/place_timing.txt 2>&1

# ============================================================================
# Clock tree, with setup and hold repair
# ============================================================================

tile-cts: $(TILE_BUILD)/cts_timing.txt

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(call hashed,$(TILE_SDC)) \
		$(call hashed,flow/tile/clock_tree.tcl) $(call hashed,flow/tile/clock_tree_post.tcl)
	$(tile_orfs) do-4_1_cts do-4_cts

$(TILE_BUILD)/cts_timing.txt: $(TILE_RESULTS)/4_cts.odb $(call hashed,flow/tile/report_stage.tcl)
	TILE_STAGE=cts $(tile_env) $(pnr_script) flow/tile/report_stage.tcl > $@.log 2>&1
	mv $@.log $@

# ============================================================================
# Routing
# ============================================================================
# Global routing stops where an edge is short of tracks. Each stage keeps its
# database, so a change to detailed routing starts from the global routes.

tile-grt: $(TILE_BUILD)/grt_timing.txt

tile-route: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(tile_orfs) do-5_1_grt

$(TILE_BUILD)/grt_timing.txt: $(TILE_RESULTS)/5_1_grt.odb $(call hashed,flow/tile/report_stage.tcl)
	TILE_STAGE=grt $(tile_env) $(pnr_script) flow/tile/report_stage.tcl > $@.log 2>&1
	mv $@.log $@

$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(call hashed,tools/hooks/tile_detail_route.tcl)
	$(tile_orfs) do-5_2_route

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_2_route.odb
	$(tile_orfs) do-5_3_fillcell do-5_route do-5_route.sdc

# ============================================================================
# Final database, DEF and GDS
# ============================================================================
# The routed database goes through the Vt recovery stage (flow/vt_recovery.mk)
# into the variant vt, and the final files, the SPEF and the views all come
# from that variant. The flow's final step writes its DEF before extraction.

tile-final: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds $(TILE_BUILD)/final_timing.txt

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(tile_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_BUILD)/final.def: $(TILE_FINAL)/6_final.odb
	cp $(TILE_FINAL)/6_final.def $@
	cp $(TILE_FINAL)/6_final.v $(TILE_BUILD)/final.v

$(TILE_BUILD)/final.gds: $(TILE_FINAL)/6_final.odb
	$(tile_orfs) FLOW_VARIANT=vt do-gds
	cp $(TILE_FINAL)/6_final.gds $@

$(TILE_BUILD)/final_timing.txt $(TILE_BUILD)/bin_tile.spef &: $(TILE_FINAL)/6_final.odb $(call hashed,flow/tile/report_stage.tcl)
	TILE_STAGE=final $(tile_final_env) $(pnr_script) flow/tile/report_stage.tcl > $(TILE_BUILD)/final_timing.txt.log 2>&1
	mv $(TILE_BUILD)/final_timing.txt.log $(TILE_BUILD)/final_timing.txt

# ============================================================================
# Views for the top
# ============================================================================
# From the final tile and the sign-off's extraction of its wires, which the
# Vt recovery stage leaves as they are, one session a corner, with the
# views SDC, which leaves the clock port undriven.

TILE_VIEWS := $(TILE_BUILD)/bin_tile.lef \
	$(foreach corner,slow fast typical,$(TILE_BUILD)/bin_tile_$(corner).lib)
TILE_SIGNOFF_SPEF := $(TILE_ROUTED)/signoff/parasitics

tile-views: $(TILE_VIEWS)

$(TILE_BUILD)/bin_tile.lef $(TILE_BUILD)/bin_tile_slow.lib &: $(TILE_FINAL)/6_final.odb \
		$(TILE_SIGNOFF_SPEF)/SS.spef $(call hashed,flow/tile/abstract.tcl) $(call hashed,$(TILE_VIEWS_SDC))
	TILE_CORNER=slow TILE_WRITE_LEF=1 TILE_SPEF=$(abspath $(TILE_SIGNOFF_SPEF))/SS.spef $(tile_final_env) \
		$(pnr_script) flow/tile/abstract.tcl > $(TILE_BUILD)/abstract_slow.log 2>&1

$(TILE_BUILD)/bin_tile_fast.lib $(TILE_BUILD)/bin_tile_typical.lib: $(TILE_BUILD)/bin_tile_%.lib: \
		$(TILE_FINAL)/6_final.odb $(TILE_SIGNOFF_SPEF)/SS.spef $(call hashed,flow/tile/abstract.tcl) $(call hashed,$(TILE_VIEWS_SDC))
	TILE_CORNER=$* TILE_WRITE_LEF=0 TILE_SPEF=$(abspath $(TILE_SIGNOFF_SPEF))/$(if $(filter fast,$*),FF,TT).spef \
		$(tile_final_env) $(pnr_script) flow/tile/abstract.tcl > $(TILE_BUILD)/abstract_$*.log 2>&1

# ============================================================================
# Checks on the placed tile
# ============================================================================

# All three checks run, and the target fails if any of them fails.
tile-checks: $(TILE_BUILD)/bin_tile_gp.def
	status=0; \
	CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_SDC) FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) scripts/check_placed.tcl > $(TILE_BUILD)/check_placed.txt 2>&1 || status=1; \
	grep 'check_placed' $(TILE_BUILD)/check_placed.txt || tail -5 $(TILE_BUILD)/check_placed.txt; \
	python3 scripts/check_floorplan.py --level bin_tile --def $(TILE_BUILD)/bin_tile_gp.def \
		--config flow/tile/config.mk $(foreach lef,$(TILE_LEFS),--lef $(lef)) || status=1; \
	python3 scripts/check_vt_mix.py --clock-vt LVT $(TILE_BUILD)/bin_tile_gp.def || status=1; \
	exit $$status

# ============================================================================
# Equivalence of the placed netlist with the RTL
# ============================================================================
# The scan outputs exist only after stitching, so they are taken off the
# reference and off a copy of the netlist, and scan_en is held low.

TILE_EQUIV := $(TILE_SCRATCH)/equivalence

tile-equiv: $(TILE_BUILD)/bin_tile_gp.def
	rm -rf $(TILE_EQUIV)
	mkdir -p $(TILE_EQUIV)/inputs
	cp -r $(TILE_BUILD)/stages $(TILE_EQUIV)/inputs/stages
	cp $(TILE_BUILD)/reference.v $(TILE_BUILD)/reference.v.boxes $(TILE_EQUIV)/inputs/
	python3 scripts/remove_ports.py --port scan_out $(TILE_BUILD)/bin_tile_gp.v > $(TILE_EQUIV)/inputs/netlist.v
	$(call equiv_job,bin_tile,core_clk,core_rst_n: 0,$(TILE_LIBERTY),$(TILE_EQUIV)/job.yaml)
	$(call equiv_run,$(TILE_EQUIV),job.yaml,$(abspath $(TILE_EQUIV))/equivalence.log) \
		|| { tail -20 $(TILE_EQUIV)/equivalence.log; exit 1; }
	tail -1 $(TILE_EQUIV)/equivalence.log

# ============================================================================
# CI: synthesis to global placement, checks and equivalence
# ============================================================================

tile-ci: tile-synth tile-gp tile-checks tile-equiv

tile-early: $(TILE_BUILD)/bin_tile_placed.def
	signoff run signoff/bin_tile.toml --early $(TILE_BUILD)/bin_tile_placed.def

# ============================================================================
# Pictures
# ============================================================================

tile-image: $(TILE_BUILD)/bin_tile_placed.def $(TILE_BUILD)/final.gds
	python3 flow/tile/image.py --def $(TILE_BUILD)/bin_tile_placed.def \
		$(foreach lef,$(TILE_LEFS),--lef $(lef)) doc/images/bin_tile_placed.png
	python3 flow/tile/image_routed.py --gds $(TILE_BUILD)/final.gds doc/images/bin_tile_routed.png

tile-clean:
	rm -rf $(TILE_BUILD) $(TILE_SCRATCH)

# ============================================================================
# Planted faults
# ============================================================================
# Each project check must fail on a bad input. The faults are made from the
# CI build and the deliberate inputs in tests/cases/flow_checks, and this
# target fails if a check passes on any of them.

TILE_FAULTS := $(TILE_SCRATCH)/faults
FAULT_CASES := tests/cases/flow_checks

tile-check-faults: tile-equiv
	rm -rf $(TILE_FAULTS)
	mkdir -p $(TILE_FAULTS)
	@echo "== placed check: unconstrained endpoints and a constraint that matches nothing"
	! CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FAULT_CASES)/tile_unconstrained.sdc FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) scripts/check_placed.tcl > $(TILE_FAULTS)/placed_sdc.txt 2>&1
	grep -Eq 'unconstrained endpoints|endpoints are unconstrained' $(TILE_FAULTS)/placed_sdc.txt
	grep -q "no_such_port' not found" $(TILE_FAULTS)/placed_sdc.txt
	@echo "== placed check: unconnected supply pin"
	FAULT_IN=$(TILE_RESULTS)/3_3_place_gp.odb FAULT_OUT=$(abspath $(TILE_FAULTS))/supply.odb \
		$(pnr_script) $(FAULT_CASES)/plant_supply.tcl > $(TILE_FAULTS)/plant_supply.log 2>&1
	! CHECK_DB=$(TILE_FAULTS)/supply.odb CHECK_SDC=$(TILE_SDC) FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) scripts/check_placed.tcl > $(TILE_FAULTS)/placed_supply.txt 2>&1
	grep -q 'supply pins are not connected' $(TILE_FAULTS)/placed_supply.txt
	@echo "== placed check: illegal macro"
	FAULT_IN=$(TILE_RESULTS)/3_3_place_gp.odb FAULT_OUT=$(abspath $(TILE_FAULTS))/macro.odb FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) $(FAULT_CASES)/plant_macro.tcl > $(TILE_FAULTS)/plant_macro.log 2>&1
	! CHECK_DB=$(TILE_FAULTS)/macro.odb CHECK_SDC=$(TILE_SDC) FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) scripts/check_placed.tcl > $(TILE_FAULTS)/placed_macro.txt 2>&1
	grep -q 'planted_sram lies outside the die' $(TILE_FAULTS)/placed_macro.txt
	grep -q 'planted_sram is PLACED' $(TILE_FAULTS)/placed_macro.txt
	@echo "== floorplan check: pin on the north edge, a plain flop, M7 allowed"
	awk '/^DIEAREA/ {top = $$8} /^    - bc_data\[0\] / {pin = 1} \
		pin && /FIXED/ {split($$0, word, " "); sub(/\( [0-9]+ 42 \)/, "( " word[4] " " top - 42 " )"); pin = 0} {print}' \
		$(TILE_BUILD)/bin_tile_gp.def \
		| sed '0,/ SDFHx1_ASAP7_75t_L / s// DFFHQNx1_ASAP7_75t_L /' > $(TILE_FAULTS)/moved.def
	sed 's/^export MAX_ROUTING_LAYER     = M6/export MAX_ROUTING_LAYER     = M7/' flow/tile/config.mk > $(TILE_FAULTS)/config.mk
	! python3 scripts/check_floorplan.py --level bin_tile --def $(TILE_FAULTS)/moved.def \
		--config $(TILE_FAULTS)/config.mk $(foreach lef,$(TILE_LEFS),--lef $(lef)) > $(TILE_FAULTS)/floorplan.txt
	grep -q 'bc_data\[0\] on the north edge' $(TILE_FAULTS)/floorplan.txt
	grep -q 'flops are not scan flops' $(TILE_FAULTS)/floorplan.txt
	grep -q "MAX_ROUTING_LAYER is 'M7'" $(TILE_FAULTS)/floorplan.txt
	@echo "== Vt check: every cell SLVT"
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(TILE_BUILD)/synth.v > $(TILE_FAULTS)/slvt.v
	! python3 scripts/check_vt_mix.py $(TILE_FAULTS)/slvt.v > $(TILE_FAULTS)/vt.txt
	grep -q 'check_vt_mix: FAIL, SLVT is' $(TILE_FAULTS)/vt.txt
	@echo "== Vt check: one clock gate back to RVT"
	sed '0,/ ICGx1_ASAP7_75t_L / s// ICGx1_ASAP7_75t_R /' $(TILE_BUILD)/bin_tile_gp.def > $(TILE_FAULTS)/gate.def
	! python3 scripts/check_vt_mix.py --clock-vt LVT $(TILE_FAULTS)/gate.def > $(TILE_FAULTS)/gate.txt
	grep -q 'check_vt_mix: FAIL, 0 flops and 1 clock gates are not LVT' $(TILE_FAULTS)/gate.txt
	@echo "== equivalence: one AND gate turned into an OR gate"
	rm -rf $(TILE_FAULTS)/equiv
	cp -r $(TILE_EQUIV) $(TILE_FAULTS)/equiv
	sed -i '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(TILE_FAULTS)/equiv/inputs/netlist.v
	$(call equiv_run,$(TILE_FAULTS)/equiv,job.yaml,$(abspath $(TILE_FAULTS))/equiv/equivalence.log); test $$? -eq 1
	@echo "tile-check-faults: every check failed on its planted fault"
