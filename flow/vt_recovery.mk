# ============================================================================
# vt_recovery.mk    Leakage recovery by Vt swaps after routing
# ============================================================================
# The stage sits between each level's routed database and its final files.
# It reads the sign-off's own extraction of the routed DEF, and writes the
# variant vt, from which the level's final DEF, GDS, SPEF and views come.

ifndef pnr_script
include tools/tools.mk
endif
ifndef TILE_RESULTS
include flow/tile.mk
endif
ifndef TOP_RESULTS
include flow/top.mk
endif

VT_BUILD := build/vt_recovery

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
# func and capture time alike in the tile, so capture is left out of the
# search. The sign-off's copy reads the routed DEF; its extraction needs no
# GDS.

VT_TILE_MODES := func shift

.PHONY: tile-routed-parasitics tile-vt-recovery top-routed-parasitics top-vt-recovery vt-recovery-fault

$(TILE_ROUTED)/routed.def: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_ROUTED)
	cp $(TILE_RESULTS)/6_final.def $@

tile-routed-parasitics: $(TILE_ROUTED)/signoff/parasitics/SS.spef

$(TILE_ROUTED)/signoff/parasitics/SS.spef: $(TILE_ROUTED)/routed.def $(call hashed,signoff/bin_tile.toml)
	$(call vt_signoff_toml,bin_tile_routed.toml,$(TILE_ROUTED)/routed.def,$(TILE_BUILD)/final.gds,$(TILE_BUILD)/synth.v) \
		signoff/bin_tile.toml > $(TILE_ROUTED)/bin_tile_routed.toml
	signoff run $(TILE_ROUTED)/bin_tile_routed.toml --only parasitics -j $(THREADS) --out $(TILE_ROUTED)/signoff \
		> $(TILE_ROUTED)/signoff.log 2>&1 || { tail -5 $(TILE_ROUTED)/signoff.log; exit 1; }
	test -s $(TILE_ROUTED)/signoff/parasitics/FF.spef

tile-vt-recovery: $(TILE_FINAL)/6_final.odb

$(TILE_FINAL)/6_final.odb: $(TILE_RESULTS)/6_final.odb $(TILE_ROUTED)/signoff/parasitics/SS.spef $(VT_SEQ) \
		$(call hashed,flow/scripts/vt_recovery.tcl) $(call hashed,$(TILE_SDC))
	rm -rf $(TILE_ROUTED)/stage $(TILE_FINAL)
	mkdir -p $(TILE_ROUTED)/stage
	$(call vt_run,$(TILE_RESULTS)/6_final.odb,$(TILE_ROUTED)/signoff/parasitics,$(TILE_SDC),$(VT_TILE_MODES),$(TILE_ROUTED)/stage) \
		> $(TILE_ROUTED)/stage/vt_recovery.log 2>&1 \
		|| { grep '^vt:' $(TILE_ROUTED)/stage/vt_recovery.log; tail -5 $(TILE_ROUTED)/stage/vt_recovery.log; exit 1; }
	grep '^vt:' $(TILE_ROUTED)/stage/vt_recovery.log
	mkdir -p $(TILE_FINAL) $(TILE_ORFS)/logs/asap7/bin_tile/vt $(TILE_ORFS)/reports/asap7/bin_tile/vt
	cp $(TILE_ROUTED)/stage/final.def $(TILE_FINAL)/6_final.def
	cp $(TILE_ROUTED)/stage/final.v $(TILE_FINAL)/6_final.v
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_FINAL)/6_final.sdc
	cp $(TILE_ROUTED)/stage/final.odb $@

# ============================================================================
# Planted fault
# ============================================================================
# A swap list that takes the setup unit's data cells to RVT and widens one
# inverter, replayed on the routed tile. The final check must fail on both,
# and write no database.

VT_FAULT := $(VT_BUILD)/fault

vt-recovery-fault: $(TILE_RESULTS)/6_final.odb $(TILE_ROUTED)/signoff/parasitics/SS.spef $(VT_SEQ)
	rm -rf $(VT_FAULT)
	mkdir -p $(VT_FAULT)
	@echo "== final check: setup cells to RVT and one inverter widened"
	FAULT_IN=$(abspath $(TILE_RESULTS))/6_final.odb FAULT_OUT=$(abspath $(VT_FAULT))/swaps.txt \
		$(pnr_script) tests/cases/vt_recovery/plant_swaps.tcl > $(VT_FAULT)/plant_swaps.log 2>&1
	! $(call vt_run,$(TILE_RESULTS)/6_final.odb,$(TILE_ROUTED)/signoff/parasitics,$(TILE_SDC),func,$(VT_FAULT)/run,\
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

VT_TOP_MODES := func shift capture

vt_top_macros = VT_SS_MACROS='$(abspath $(TOP_SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_slow.lib)' \
	VT_FF_MACROS='$(abspath $(TOP_SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_fast.lib)' \
	VT_SET_RC=$(CURDIR)/flow/top/set_rc.tcl

$(TOP_ROUTED)/routed.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_ROUTED)
	cp $(TOP_RESULTS)/6_final.def $@

top-routed-parasitics: $(TOP_ROUTED)/signoff/parasitics/SS.spef

# The sign-off reads the SRAMs' power views even for the extraction
$(TOP_ROUTED)/signoff/parasitics/SS.spef: $(TOP_ROUTED)/routed.def $(call hashed,signoff/bin_top.toml) $(TOP_TILE_VIEWS) \
		build/sram/fakeregfile_128x64.lib build/sram/fakeram7_128x64.lib
	$(call vt_signoff_toml,bin_top_routed.toml,$(TOP_ROUTED)/routed.def,$(TOP_BUILD)/final.gds,$(TOP_BUILD)/synth.v) \
		signoff/bin_top.toml > $(TOP_ROUTED)/bin_top_routed.toml
	signoff run $(TOP_ROUTED)/bin_top_routed.toml --only parasitics -j $(THREADS) --out $(TOP_ROUTED)/signoff \
		> $(TOP_ROUTED)/signoff.log 2>&1 || { tail -5 $(TOP_ROUTED)/signoff.log; exit 1; }
	test -s $(TOP_ROUTED)/signoff/parasitics/FF.spef

top-vt-recovery: $(TOP_FINAL)/6_final.odb

$(TOP_FINAL)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_ROUTED)/signoff/parasitics/SS.spef $(VT_SEQ) \
		$(TOP_TILE_VIEWS) $(call hashed,flow/scripts/vt_recovery.tcl) $(call hashed,$(TOP_SDC))
	rm -rf $(TOP_ROUTED)/stage $(TOP_FINAL)
	mkdir -p $(TOP_ROUTED)/stage
	$(call vt_run,$(TOP_RESULTS)/6_final.odb,$(TOP_ROUTED)/signoff/parasitics,$(TOP_SDC),$(VT_TOP_MODES),$(TOP_ROUTED)/stage,$(vt_top_macros)) \
		> $(TOP_ROUTED)/stage/vt_recovery.log 2>&1 \
		|| { grep '^vt:' $(TOP_ROUTED)/stage/vt_recovery.log; tail -5 $(TOP_ROUTED)/stage/vt_recovery.log; exit 1; }
	grep '^vt:' $(TOP_ROUTED)/stage/vt_recovery.log
	mkdir -p $(TOP_FINAL) $(TOP_ORFS)/logs/asap7/bin_top/vt $(TOP_ORFS)/reports/asap7/bin_top/vt
	cp $(TOP_ROUTED)/stage/final.def $(TOP_FINAL)/6_final.def
	cp $(TOP_ROUTED)/stage/final.v $(TOP_FINAL)/6_final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/6_final.sdc
	cp $(TOP_ROUTED)/stage/final.odb $@
