# ============================================================================
# vt_recovery.mk    Leakage recovery by Vt swaps after routing
# ============================================================================
# Runs from the repository root, on copies of a routed level under
# build/vt_recovery, and never writes into the level's own build folders.
# No target here starts the layout flow, except do-gds in a work folder of
# its own.

ifndef pnr_script
include tools/tools.mk
endif
ifndef TILE_RESULTS
include flow/tile.mk
endif

VT_BUILD   := build/vt_recovery
VT_THREADS ?= 4

# Guards of the search, in ps. The final check holds the result to the
# release goals of +20 ps setup and +10 ps hold.
VT_SETUP_GUARD ?= 25
VT_HOLD_GUARD  ?= 12

# ============================================================================
# Timing views
# ============================================================================
# Run-time copies of the kit's sequential Liberty with the clock gates'
# condition on CLK to GCLK blanked, as the sign-off reads them

VT_LIBERTY := $(VT_BUILD)/liberty
VT_SEQ     := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF,$(VT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(VT_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(VT_LIBERTY)
	awk '/^ *pin \(/ { gated = /pin \(GCLK\)/ } /^ *timing \(\) \{/ { timing = 1 } \
		/^ *(cell_|rise_|fall_|internal_power)/ { timing = 0 } \
		gated && timing && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { print ""; next } { print }' $< > $@.part
	mv $@.part $@

# ============================================================================
# The stage
# ============================================================================
# $(call vt_run,DB,SPEF_DIR,SDC,MODES,OUT,EXTRA) runs the script on one
# level, with EXTRA for further settings

vt_run = VT_DB=$(abspath $(1)) VT_SPEF_DIR=$(abspath $(2)) VT_SDC=$(abspath $(3)) VT_MODES='$(4)' \
	VT_OUT=$(abspath $(5)) VT_LIBERTY_DIR=$(abspath $(VT_LIBERTY)) \
	VT_SETUP_GUARD=$(VT_SETUP_GUARD) VT_HOLD_GUARD=$(VT_HOLD_GUARD) \
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(6) \
	$(pnr_script) flow/scripts/vt_recovery.tcl

# $(call vt_signoff_toml,NAME,DEF,GDS,SYNTH) writes a copy of a level's
# sign-off configuration that reads other layout files
vt_signoff_toml = sed -e 's|^synth = .*|synth = "$(4)"|' -e 's|^def   = .*|def   = "$(2)"|' \
	-e 's|^gds   = .*|gds   = "$(3)"|' \
	-e 's|^\# [a-z_]*\.toml .*|\# $(notdir $(1))    Sign-off of a copy with other layout files|'

# ============================================================================
# Tile
# ============================================================================
# Copies of the routed tile, the sign-off's extraction of their DEF, the
# recovery, a GDS streamed by the flow's own step, and the sign-off of
# timing, power and parasitics on the result. func and capture time alike
# in the tile, so capture is left out of the search.

VT_TILE_IN      := $(VT_BUILD)/inputs/tile
VT_TILE_START   := $(VT_BUILD)/signoff_tile_start
VT_TILE         := $(VT_BUILD)/tile
VT_TILE_MODES   := func shift
VT_TILE_ORFS    := $(VT_TILE)/orfs
VT_TILE_RESULT  := $(VT_TILE_ORFS)/results/asap7/bin_tile/vt
VT_SIGNOFF_ONLY := timing,power,parasitics,electrical

.PHONY: vt-tile-inputs vt-tile-parasitics vt-tile vt-tile-gds vt-tile-vt vt-tile-signoff vt-recovery-fault

# The copies are taken by vt-tile-inputs alone, so that no target here
# waits on the tile's own flow. The flow's DEF must be the copied one.
vt-tile-inputs:
	mkdir -p $(VT_TILE_IN)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.sdc $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v \
		$(TILE_BUILD)/synth.v $(VT_TILE_IN)/
	cmp $(TILE_RESULTS)/6_final.def $(VT_TILE_IN)/final.def

$(VT_TILE_IN)/6_final.odb $(VT_TILE_IN)/final.def:
	@echo "vt: $@ is missing; make -f flow/vt_recovery.mk vt-tile-inputs copies the routed tile"
	@exit 1

vt-tile-parasitics: $(VT_TILE_START)/parasitics/SS.spef

$(VT_TILE_START)/parasitics/SS.spef: $(VT_TILE_IN)/final.def
	$(call vt_signoff_toml,bin_tile_start.toml,$(VT_TILE_IN)/final.def,$(TILE_BUILD)/final.gds,$(VT_TILE_IN)/synth.v) \
		signoff/bin_tile.toml > $(VT_BUILD)/bin_tile_start.toml
	signoff run $(VT_BUILD)/bin_tile_start.toml --only parasitics -j $(VT_THREADS) --out $(VT_TILE_START) \
		> $(VT_TILE_START).log 2>&1 || { tail -5 $(VT_TILE_START).log; exit 1; }
	test -s $(VT_TILE_START)/parasitics/FF.spef

vt-tile: $(VT_TILE)/final.def

$(VT_TILE)/final.def: THREADS = $(VT_THREADS)
$(VT_TILE)/final.def: $(VT_TILE_IN)/6_final.odb $(VT_TILE_START)/parasitics/SS.spef $(VT_SEQ) \
		flow/scripts/vt_recovery.tcl
	mkdir -p $(VT_TILE)
	$(call vt_run,$(VT_TILE_IN)/6_final.odb,$(VT_TILE_START)/parasitics,$(TILE_SDC),$(VT_TILE_MODES),$(VT_TILE)) \
		> $(VT_TILE)/vt_recovery.log 2>&1 || { grep '^vt:' $(VT_TILE)/vt_recovery.log; tail -5 $(VT_TILE)/vt_recovery.log; exit 1; }
	grep '^vt:' $(VT_TILE)/vt_recovery.log

# The flow's GDS step on the recovered database, as a variant of a work
# folder of its own
vt-tile-gds: $(VT_TILE)/final.gds

$(VT_TILE)/final.gds: THREADS = $(VT_THREADS)
$(VT_TILE)/final.gds: $(VT_TILE)/final.def
	mkdir -p $(VT_TILE_RESULT) $(VT_TILE_ORFS)/logs/asap7/bin_tile/vt $(VT_TILE_ORFS)/reports/asap7/bin_tile/vt
	cp $(VT_TILE)/final.odb $(VT_TILE_RESULT)/6_final.odb
	cp $(VT_TILE)/final.def $(VT_TILE_RESULT)/6_final.def
	cp $(VT_TILE)/final.v $(VT_TILE_RESULT)/6_final.v
	cp $(VT_TILE_IN)/6_final.sdc $(VT_TILE_RESULT)/6_final.sdc
	$(orfs_make) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(abspath $(VT_TILE_ORFS)) FLOW_VARIANT=vt \
		PROJECT_DIR=$(CURDIR) DONT_USE_CELLS='$(TILE_DONT_USE)' do-gds > $(VT_TILE)/gds.log 2>&1 \
		|| { tail -20 $(VT_TILE)/gds.log; exit 1; }
	cp $(VT_TILE_RESULT)/6_final.gds $@

vt-tile-vt: $(VT_TILE)/final.def
	python3 scripts/check_vt_mix.py --clock-vt LVT --report $(VT_TILE)/vt_mix.txt $<

vt-tile-signoff: $(VT_TILE)/final.def $(VT_TILE)/final.gds
	$(call vt_signoff_toml,bin_tile_vt.toml,$(VT_TILE)/final.def,$(VT_TILE)/final.gds,$(VT_TILE_IN)/synth.v) \
		signoff/bin_tile.toml > $(VT_BUILD)/bin_tile_vt.toml
	signoff run $(VT_BUILD)/bin_tile_vt.toml --only $(VT_SIGNOFF_ONLY) -j $(VT_THREADS) \
		--out $(VT_BUILD)/signoff_tile_vt > $(VT_BUILD)/signoff_tile_vt.log 2>&1 \
		|| { tail -20 $(VT_BUILD)/signoff_tile_vt.log; exit 1; }
	tail -1 $(VT_BUILD)/signoff_tile_vt.log

# ============================================================================
# Planted fault
# ============================================================================
# A swap list that takes the setup unit's data cells to RVT and widens one
# inverter, replayed on the tile. The final check must fail on both, and
# write no database.

VT_FAULT := $(VT_BUILD)/fault

vt-recovery-fault: THREADS = $(VT_THREADS)
vt-recovery-fault: $(VT_TILE_IN)/6_final.odb $(VT_TILE_START)/parasitics/SS.spef $(VT_SEQ)
	rm -rf $(VT_FAULT)
	mkdir -p $(VT_FAULT)
	@echo "== final check: setup cells to RVT and one inverter widened"
	FAULT_IN=$(abspath $(VT_TILE_IN))/6_final.odb FAULT_OUT=$(abspath $(VT_FAULT))/swaps.txt \
		$(pnr_script) tests/cases/vt_recovery/plant_swaps.tcl > $(VT_FAULT)/plant_swaps.log 2>&1
	! $(call vt_run,$(VT_TILE_IN)/6_final.odb,$(VT_TILE_START)/parasitics,$(TILE_SDC),func,$(VT_FAULT)/run,\
		VT_SWAPS=$(abspath $(VT_FAULT))/swaps.txt) > $(VT_FAULT)/run.log 2>&1
	grep -E '^vt: FAIL setup at func_slow is -?[0-9.]+ ps, below' $(VT_FAULT)/run.log
	grep -E '^vt: FAIL \S+ changed footprint from INVx1_ASAP7_75t_S?L to INVx2_ASAP7_75t_S?L' $(VT_FAULT)/run.log
	grep -E '^vt: final check: FAIL' $(VT_FAULT)/run.log
	test ! -e $(VT_FAULT)/run/final.odb
	@echo "vt-recovery-fault: the final check failed on its planted fault"

# ============================================================================
# Top
# ============================================================================
# The same on the top's own cells, with the tile and the SRAMs timed by
# their views. The three modes differ at the top.

ifndef TOP_RESULTS
include flow/top.mk
endif

VT_TOP_IN    := $(VT_BUILD)/inputs/top
VT_TOP_START := $(VT_BUILD)/signoff_top_start
VT_TOP       := $(VT_BUILD)/top
VT_TOP_MODES := func shift capture

# The tile's views are copied with the top, and both the stage and the
# sign-off's copy read them there
VT_TOP_TILE := $(VT_TOP_IN)/bin_tile

vt_top_macros = VT_SS_MACROS='$(abspath $(TOP_SRAM_LIBS) $(VT_TOP_TILE)/bin_tile_slow.lib)' \
	VT_FF_MACROS='$(abspath $(TOP_SRAM_LIBS) $(VT_TOP_TILE)/bin_tile_fast.lib)' \
	VT_SET_RC=$(CURDIR)/flow/top/set_rc.tcl

.PHONY: vt-top-inputs vt-top-parasitics vt-top vt-top-vt vt-top-signoff

vt-top-inputs:
	mkdir -p $(VT_TOP_IN)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
		$(TOP_BUILD)/synth.v $(VT_TOP_IN)/
	cmp $(TOP_RESULTS)/6_final.def $(VT_TOP_IN)/final.def
	mkdir -p $(VT_TOP_TILE)
	cp $(foreach view,bin_tile.lef final.gds bin_tile_slow.lib bin_tile_typical.lib bin_tile_fast.lib,$(TILE_VIEW_DIR)/$(view)) \
		$(VT_TOP_TILE)/

$(VT_TOP_IN)/6_final.odb $(VT_TOP_IN)/final.def:
	@echo "vt: $@ is missing; make -f flow/vt_recovery.mk vt-top-inputs copies the routed top"
	@exit 1

vt-top-parasitics: $(VT_TOP_START)/parasitics/SS.spef

$(VT_TOP_START)/parasitics/SS.spef: $(VT_TOP_IN)/final.def
	$(call vt_signoff_toml,bin_top_start.toml,$(VT_TOP_IN)/final.def,$(TOP_BUILD)/final.gds,$(VT_TOP_IN)/synth.v) \
		signoff/bin_top.toml | sed 's|"build/bin_tile/|"$(VT_TOP_TILE)/|g' > $(VT_BUILD)/bin_top_start.toml
	signoff run $(VT_BUILD)/bin_top_start.toml --only parasitics -j $(VT_THREADS) --out $(VT_TOP_START) \
		> $(VT_TOP_START).log 2>&1 || { tail -5 $(VT_TOP_START).log; exit 1; }
	test -s $(VT_TOP_START)/parasitics/FF.spef

vt-top: $(VT_TOP)/final.def

$(VT_TOP)/final.def: THREADS = $(VT_THREADS)
$(VT_TOP)/final.def: $(VT_TOP_IN)/6_final.odb $(VT_TOP_START)/parasitics/SS.spef $(VT_SEQ) \
		flow/scripts/vt_recovery.tcl
	mkdir -p $(VT_TOP)
	$(call vt_run,$(VT_TOP_IN)/6_final.odb,$(VT_TOP_START)/parasitics,$(TOP_SDC),$(VT_TOP_MODES),$(VT_TOP),$(vt_top_macros)) \
		> $(VT_TOP)/vt_recovery.log 2>&1 || { grep '^vt:' $(VT_TOP)/vt_recovery.log; tail -5 $(VT_TOP)/vt_recovery.log; exit 1; }
	grep '^vt:' $(VT_TOP)/vt_recovery.log

vt-top-vt: $(VT_TOP)/final.def
	python3 scripts/check_vt_mix.py --report $(VT_TOP)/vt_mix.txt $<

# Without a GDS of its own, so only the checks that need none
vt-top-signoff: $(VT_TOP)/final.def
	$(call vt_signoff_toml,bin_top_vt.toml,$(VT_TOP)/final.def,$(TOP_BUILD)/final.gds,$(VT_TOP_IN)/synth.v) \
		signoff/bin_top.toml | sed 's|"build/bin_tile/|"$(VT_TOP_TILE)/|g' > $(VT_BUILD)/bin_top_vt.toml
	signoff run $(VT_BUILD)/bin_top_vt.toml --only $(VT_SIGNOFF_ONLY) -j $(VT_THREADS) \
		--out $(VT_BUILD)/signoff_top_vt > $(VT_BUILD)/signoff_top_vt.log 2>&1 \
		|| { tail -20 $(VT_BUILD)/signoff_top_vt.log; exit 1; }
	tail -1 $(VT_BUILD)/signoff_top_vt.log
