# ============================================================================
# handoff.mk    Views of both levels for chip integration
# ============================================================================
# Runs from the repository root, after tile.mk, top.mk and reports.mk.
# The hand-off is made from what both sign-off runs passed, so it depends
# on their reports and starts no layout stage. The sources of each level
# may be given elsewhere with the HANDOFF_TILE_* and HANDOFF_TOP_* names.

HANDOFF         := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_THREADS ?= 4
SIGNOFF_RUNS    ?= build/signoff

HANDOFF_TILE_DB    ?= $(TILE_FINAL)/6_final.odb
HANDOFF_TILE_BUILD ?= $(TILE_BUILD)
HANDOFF_TOP_DB     ?= $(TOP_FINAL)/6_final.odb
HANDOFF_TOP_BUILD  ?= $(TOP_BUILD)
HANDOFF_TOP_VIEWS  ?= $(TOP_VIEW_DIR)
HANDOFF_TOP_RUN    ?= bin_top
HANDOFF_TOP_CONFIG ?= signoff/bin_top.toml
HANDOFF_TOP_MAKE   ?= top-views

TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_VIEWS    := $(TOP_VIEW_DIR)/bin_top.lef \
                $(foreach corner,slow fast typical,$(TOP_VIEW_DIR)/bin_top_$(corner).lib)

HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff top-views handoff-check handoff-check-faults handoff-sdc-compare

# ----------------------------------------------------------------------------
# Top timing views and abstract
# ----------------------------------------------------------------------------

top-views: $(TOP_VIEWS)

top_view_env = $(top_final_env) TOP_VIEW_DIR=$(abspath $(TOP_VIEW_DIR))

$(TOP_VIEW_DIR)/bin_top.lef $(TOP_VIEW_DIR)/bin_top_slow.lib &: $(TOP_FINAL)/6_final.odb \
		$(TOP_ROUTED)/signoff/parasitics/SS.spef flow/top/abstract.tcl constraints/bin_top_views.sdc $(TILE_VIEWS) \
		scripts/lef_outline.py
	mkdir -p $(TOP_VIEW_DIR)
	TOP_CORNER=slow TOP_WRITE_LEF=1 TOP_SPEF=$(abspath $(TOP_ROUTED))/signoff/parasitics/SS.spef $(top_view_env) \
		$(pnr_script) flow/top/abstract.tcl > $(TOP_VIEW_DIR)/abstract_slow.log 2>&1

$(TOP_VIEW_DIR)/bin_top_fast.lib $(TOP_VIEW_DIR)/bin_top_typical.lib: $(TOP_VIEW_DIR)/bin_top_%.lib: \
		$(TOP_FINAL)/6_final.odb $(TOP_ROUTED)/signoff/parasitics/SS.spef flow/top/abstract.tcl \
		constraints/bin_top_views.sdc $(TILE_VIEWS)
	mkdir -p $(TOP_VIEW_DIR)
	TOP_CORNER=$* TOP_WRITE_LEF=0 TOP_SPEF=$(abspath $(TOP_ROUTED))/signoff/parasitics/$(if $(filter fast,$*),FF,TT).spef \
		$(top_view_env) $(pnr_script) flow/top/abstract.tcl > $(TOP_VIEW_DIR)/abstract_$*.log 2>&1

# ============================================================================
# Sign-off runs
# ============================================================================
# Each report is made only by make signoff, which takes about an hour, so
# a missing one stops the hand-off instead of starting the run.

$(SIGNOFF_RUNS)/%/report.json:
	@echo "handoff: FAIL no sign-off report $@; run make signoff first"
	@exit 1

# ============================================================================
# Hand-off folder
# ============================================================================
# The flow writes each Liberty view by its corner's role, and the hand-off
# names it by the kit's corner, as sign-off names its extractions.

corner_role_SS := slow
corner_role_TT := typical
corner_role_FF := fast

handoff_kit_libs = $(foreach vt,LVT SLVT RVT,$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)))

# The sign-off's SRAM views and, for the top, the tile's view of the corner
handoff_libs_bin_tile = $(call handoff_kit_libs,$(1)) $(SRAM_VIEWS)
handoff_libs_bin_top  = $(call handoff_kit_libs,$(1)) $(SRAM_VIEWS) \
	$(HANDOFF_TILE_BUILD)/bin_tile_$(corner_role_$(1)).lib

# $(call handoff_copy,LEVEL,DATABASE,BUILD,VIEWS) copies one level's layout,
# netlist, abstract, Liberty and the sign-off's parasitics
define handoff_copy
	cp $(2) $(HANDOFF)/$(1)/$(1).odb
	cp $(3)/final.def $(HANDOFF)/$(1)/$(1).def
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(3)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(4)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in SS) role=slow;; TT) role=typical;; FF) role=fast;; esac; \
	  cp $(4)/$(1)_$$role.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; \
	  cp $(SIGNOFF_RUNS)/$(handoff_run_$(1))/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
endef

# $(call handoff_sdc,LEVEL,MODE,CORNER,DATABASE) writes one stand-alone SDC.
# The first session of a level also writes the database's own DEF.
define handoff_sdc
	SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_DB=$(4) SDC_SIGNOFF=$(SIGNOFF_RUNS)/$(handoff_run_$(1)) \
		SDC_LIBS='$(call handoff_libs_$(1),$(3))' SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
		SDC_DEF=$(if $(filter func_SS,$(2)_$(3)),$(HANDOFF_WORK)/$(1).def) \
		$(pnr_script) scripts/write_standalone_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; exit 1; }

endef

# Each level's sign-off run
handoff_run_bin_tile := bin_tile
handoff_run_bin_top  := $(HANDOFF_TOP_RUN)

handoff_check_args = --signoff $(SIGNOFF_RUNS) --run bin_top=$(HANDOFF_TOP_RUN) \
	--config bin_tile=signoff/bin_tile.toml --config bin_top=$(HANDOFF_TOP_CONFIG) \
	--database-def bin_tile=$(HANDOFF_WORK)/bin_tile.def --database-def bin_top=$(HANDOFF_WORK)/bin_top.def

# The drop maps are drawn by reports.mk from the same layouts
handoff_ir_sources = TILE_BUILD=$(HANDOFF_TILE_BUILD) TILE_VIEW_DIR=$(HANDOFF_TILE_BUILD) \
	TOP_BUILD=$(HANDOFF_TOP_BUILD) IR_SIGNOFF=$(SIGNOFF_RUNS) IR_TOP_RUN=$(HANDOFF_TOP_RUN)

handoff: THREADS = $(HANDOFF_THREADS)
handoff: $(SIGNOFF_RUNS)/bin_tile/report.json $(SIGNOFF_RUNS)/$(HANDOFF_TOP_RUN)/report.json
	python3 scripts/check_handoff.py --verdicts --signoff $(SIGNOFF_RUNS) --run bin_top=$(HANDOFF_TOP_RUN)
	@for view in $(HANDOFF_TOP_VIEWS)/bin_top.lef $(foreach corner,slow typical fast,$(HANDOFF_TOP_VIEWS)/bin_top_$(corner).lib); do \
	  test $$view -nt $(HANDOFF_TOP_DB) || { echo "handoff: FAIL $$view is not newer than $(HANDOFF_TOP_DB); run make $(HANDOFF_TOP_MAKE)"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/bin_tile/ir $(HANDOFF)/bin_top/ir $(HANDOFF_WORK)
	$(call handoff_copy,bin_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE_BUILD),$(HANDOFF_TILE_BUILD))
	$(call handoff_copy,bin_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_VIEWS))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,bin_tile,$(mode),$(corner),$(HANDOFF_TILE_DB))))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,bin_top,$(mode),$(corner),$(HANDOFF_TOP_DB))))
	$(MAKE) --no-print-directory tile-ir-map $(handoff_ir_sources) IR_MAP_IMAGES=$(HANDOFF)/bin_tile/ir IR_MAP_BUILD=$(HANDOFF_WORK)
	$(MAKE) --no-print-directory top-ir-map $(handoff_ir_sources) IR_MAP_IMAGES=$(HANDOFF)/bin_top/ir IR_MAP_BUILD=$(HANDOFF_WORK)
	cp $(HANDOFF_WORK)/bin_tile.txt $(HANDOFF)/bin_tile/ir/ir_bin_tile.txt
	cp $(HANDOFF_WORK)/bin_top.txt $(HANDOFF)/bin_top/ir/ir_bin_top.txt
	python3 scripts/handoff_manifest.py $(HANDOFF)
	python3 scripts/check_handoff.py $(HANDOFF) $(handoff_check_args)

handoff-check:
	python3 scripts/check_handoff.py $(HANDOFF) $(handoff_check_args)

# ----------------------------------------------------------------------------
# Planted faults of the hand-off check
# ----------------------------------------------------------------------------
# Each fault is planted in a copy of the folder made of hard links, so a
# fault always replaces a file and never writes into one. The check must
# fail on each with its own line: a missing SPEF, an empty LEF, an SDC
# edited after the manifest, a tile Liberty other than the signed-off one
# and an SDC that sources the sign-off helper (both with the manifest
# rewritten), and a sign-off run that did not pass.

HANDOFF_FAULTS     := build/handoff_faults
HANDOFF_FAULT_LOGS := build/handoff_fault_logs
HANDOFF_CASES      := tests/cases/handoff

handoff_fault_copy = rm -rf $(HANDOFF_FAULTS) && cp -rl $(HANDOFF) $(HANDOFF_FAULTS)
handoff_fault_check = ! python3 scripts/check_handoff.py $(HANDOFF_FAULTS) $(handoff_check_args) \
	> $(HANDOFF_FAULT_LOGS)/$(1).txt 2>&1

handoff-check-faults:
	test -s $(HANDOFF)/MANIFEST.txt
	rm -rf $(HANDOFF_FAULT_LOGS)
	mkdir -p $(HANDOFF_FAULT_LOGS)
	@echo "== hand-off check: a missing SPEF"
	$(handoff_fault_copy)
	rm $(HANDOFF_FAULTS)/bin_top/bin_top_FF.spef
	$(call handoff_fault_check,missing)
	grep '^check_handoff: FAIL bin_top: missing bin_top/bin_top_FF.spef' $(HANDOFF_FAULT_LOGS)/missing.txt
	@echo "== hand-off check: an empty LEF"
	$(handoff_fault_copy)
	rm $(HANDOFF_FAULTS)/bin_tile/bin_tile.lef
	touch $(HANDOFF_FAULTS)/bin_tile/bin_tile.lef
	$(call handoff_fault_check,empty)
	grep '^check_handoff: FAIL bin_tile: bin_tile/bin_tile.lef is empty' $(HANDOFF_FAULT_LOGS)/empty.txt
	@echo "== hand-off check: an SDC edited after the manifest"
	$(handoff_fault_copy)
	rm $(HANDOFF_FAULTS)/bin_top/bin_top_func_SS.sdc
	sed -f $(HANDOFF_CASES)/port_budget.sed $(HANDOFF)/bin_top/bin_top_func_SS.sdc > $(HANDOFF_FAULTS)/bin_top/bin_top_func_SS.sdc
	$(call handoff_fault_check,edited)
	grep '^check_handoff: FAIL bin_top/bin_top_func_SS.sdc differs from its checksum in MANIFEST.txt' $(HANDOFF_FAULT_LOGS)/edited.txt
	@echo "== hand-off check: a tile Liberty other than the signed-off one"
	$(handoff_fault_copy)
	rm $(HANDOFF_FAULTS)/bin_tile/bin_tile_SS.lib $(HANDOFF_FAULTS)/MANIFEST.txt
	sed -f $(HANDOFF_CASES)/tile_liberty.sed $(HANDOFF)/bin_tile/bin_tile_SS.lib > $(HANDOFF_FAULTS)/bin_tile/bin_tile_SS.lib
	python3 scripts/handoff_manifest.py $(HANDOFF_FAULTS)
	$(call handoff_fault_check,liberty)
	grep '^check_handoff: FAIL bin_tile/bin_tile_SS.lib is not the tile Liberty that bin_top was signed off with' \
		$(HANDOFF_FAULT_LOGS)/liberty.txt
	test $$(grep -c '^check_handoff: FAIL bin_tile/' $(HANDOFF_FAULT_LOGS)/liberty.txt) -eq 1
	@echo "== hand-off check: an SDC that sources the sign-off helper"
	$(handoff_fault_copy)
	rm $(HANDOFF_FAULTS)/bin_tile/bin_tile_shift_TT.sdc $(HANDOFF_FAULTS)/MANIFEST.txt
	cp $(HANDOFF_CASES)/sourced.sdc $(HANDOFF_FAULTS)/bin_tile/bin_tile_shift_TT.sdc
	python3 scripts/handoff_manifest.py $(HANDOFF_FAULTS)
	$(call handoff_fault_check,sourced)
	grep "^check_handoff: FAIL bin_tile/bin_tile_shift_TT.sdc:[0-9]*: 'source' is not plain SDC" $(HANDOFF_FAULT_LOGS)/sourced.txt
	@echo "== hand-off check: a sign-off run that did not pass"
	rm -rf $(HANDOFF_FAULT_LOGS)/signoff
	mkdir -p $(HANDOFF_FAULT_LOGS)/signoff/bin_top
	ln -s $(abspath $(SIGNOFF_RUNS))/bin_tile $(HANDOFF_FAULT_LOGS)/signoff/bin_tile
	sed -f $(HANDOFF_CASES)/failed_verdict.sed $(SIGNOFF_RUNS)/$(HANDOFF_TOP_RUN)/report.json > $(HANDOFF_FAULT_LOGS)/signoff/bin_top/report.json
	! python3 scripts/check_handoff.py --verdicts --signoff $(HANDOFF_FAULT_LOGS)/signoff > $(HANDOFF_FAULT_LOGS)/verdict.txt 2>&1
	grep '^check_handoff: FAIL bin_top: the sign-off verdict in .* is FAIL, not PASS' $(HANDOFF_FAULT_LOGS)/verdict.txt
	@echo "handoff-check-faults: the check failed on every planted fault"

# ============================================================================
# Stand-alone SDC against the sign-off's
# ============================================================================
# Each level, corner and mode is timed twice on the hand-off's DEF and
# SPEF in the timer that sign-off runs, once with the committed SDC and
# its helper and once with the stand-alone SDC, and every port's setup and
# hold slack must agree within 0.05 ps. The planted fault gives one tile
# input 10 ps more budget, which the comparison must find.

SIGNOFF_TIMER          ?= openroad -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_COMPARE        := build/handoff_compare
HANDOFF_COMPARE_LEVELS ?= bin_tile bin_top
HANDOFF_COMPARE_CORNERS ?= SS TT FF
HANDOFF_COMPARE_MODES  ?= func

handoff_lefs_bin_tile = $(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
handoff_lefs_bin_top  = $(handoff_lefs_bin_tile) $(HANDOFF)/bin_tile/bin_tile.lef

# $(call handoff_compare_env,LEVEL,CORNER,MODE) reads the hand-off's views
handoff_compare_env = CMP_LEVEL=$(1) CMP_MODE=$(3) CMP_DEF=$(HANDOFF)/$(1)/$(1).def \
	CMP_LEFS='$(handoff_lefs_$(1))' CMP_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	CMP_LIBS='$(call handoff_kit_libs,$(2)) $(SRAM_VIEWS) $(if $(filter bin_top,$(1)),$(HANDOFF)/bin_tile/bin_tile_$(2).lib)'

define handoff_compare_one
	$(call handoff_compare_env,$(1),$(2),$(3)) CMP_SDC=constraints/$(1).sdc CMP_OUT=$(HANDOFF_COMPARE)/$(1)_$(3)_$(2).signoff.txt \
		$(SIGNOFF_TIMER) scripts/compare_port_slack.tcl > $(HANDOFF_COMPARE)/$(1)_$(3)_$(2).signoff.log 2>&1 \
		|| { tail -5 $(HANDOFF_COMPARE)/$(1)_$(3)_$(2).signoff.log; exit 1; }
	$(call handoff_compare_env,$(1),$(2),$(3)) CMP_SDC=$(HANDOFF)/$(1)/$(1)_$(3)_$(2).sdc CMP_OUT=$(HANDOFF_COMPARE)/$(1)_$(3)_$(2).handoff.txt \
		CMP_AGAINST=$(HANDOFF_COMPARE)/$(1)_$(3)_$(2).signoff.txt \
		$(SIGNOFF_TIMER) scripts/compare_port_slack.tcl > $(HANDOFF_COMPARE)/$(1)_$(3)_$(2).log 2>&1 \
		|| { grep '^compare_port_slack' $(HANDOFF_COMPARE)/$(1)_$(3)_$(2).log || tail -5 $(HANDOFF_COMPARE)/$(1)_$(3)_$(2).log; exit 1; }
	grep '^compare_port_slack: PASS' $(HANDOFF_COMPARE)/$(1)_$(3)_$(2).log | sed 's/^/$(1) $(3) $(2): /'

endef

handoff-sdc-compare:
	test -s $(HANDOFF)/MANIFEST.txt
	rm -rf $(HANDOFF_COMPARE)
	mkdir -p $(HANDOFF_COMPARE)/faults
	$(foreach level,$(HANDOFF_COMPARE_LEVELS),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(foreach mode,$(HANDOFF_COMPARE_MODES),$(call handoff_compare_one,$(level),$(corner),$(mode)))))
	@echo "== port slack comparison: one tile input with 10 ps more budget"
	sed -f $(HANDOFF_CASES)/tile_budget.sed $(HANDOFF)/bin_tile/bin_tile_func_SS.sdc > $(HANDOFF_COMPARE)/faults/bin_tile_func_SS.sdc
	test -s $(HANDOFF_COMPARE)/bin_tile_func_SS.signoff.txt
	! $(call handoff_compare_env,bin_tile,SS,func) CMP_SDC=$(HANDOFF_COMPARE)/faults/bin_tile_func_SS.sdc \
		CMP_OUT=$(HANDOFF_COMPARE)/faults/bin_tile_func_SS.txt CMP_AGAINST=$(HANDOFF_COMPARE)/bin_tile_func_SS.signoff.txt \
		$(SIGNOFF_TIMER) scripts/compare_port_slack.tcl > $(HANDOFF_COMPARE)/faults/bin_tile_func_SS.log 2>&1
	grep '^compare_port_slack: FAIL 1 port slacks differ by more than 0.05 ps' $(HANDOFF_COMPARE)/faults/bin_tile_func_SS.log
	@echo "handoff-sdc-compare: every port slack agrees, and the planted budget was found"
