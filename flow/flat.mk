# ============================================================================
# flat.mk    Flat timing of bin_top across the tiles
# ============================================================================
# Runs from the repository root. FLAT_STAGE=placed reads both levels'
# placed netlists with parasitics estimated from their placement, and
# FLAT_STAGE=routed reads the sign-off runs' netlists and extraction, the
# top's from the run FLAT_TOP_RUN.

ifndef pnr_script
include tools/tools.mk
endif

FLAT_BUILD   ?= build/flat
FLAT_STAGE   ?= placed
FLAT_MODES   := func shift capture
FLAT_CLOCKS  := core_clk axi_clk
FLAT_CORNERS := slow fast
FLAT_THREADS ?= 4

FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_TILES    := $(foreach index,0 1 2 3 4 5 6 7,u_tile$(index))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# LEFs are read only for the physical cells in the netlists. The SRAMs
# have a typical view only, which serves both corners under the SDC's
# derate.

FLAT_LEFS := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L SL R,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(FLAT_PLATFORM)/lef/fakeregfile_128x64.lef \
             $(FLAT_PLATFORM)/lef/fakeram7_128x64.lef
FLAT_SRAM_LIBS := $(FLAT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                  $(FLAT_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

# $(call flat_libs,TAG) gives the cell libraries of the kit's corner TAG
flat_libs = $(foreach vt,LVT SLVT RVT,$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)))

FLAT_LIBS_slow := $(call flat_libs,SS) $(FLAT_SRAM_LIBS)
FLAT_LIBS_fast := $(call flat_libs,FF) $(FLAT_SRAM_LIBS)

# ----------------------------------------------------------------------------
# Netlists and parasitics of each stage
# ----------------------------------------------------------------------------

FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_TOP_RUN     ?= bin_top

FLAT_TOP_PLACED  ?= build/bin_top/bin_top_placed
FLAT_TILE_PLACED ?= build/bin_tile/bin_tile_placed
FLAT_TILE_LEF    ?= build/bin_tile/bin_tile.lef

ifeq ($(FLAT_STAGE),placed)
FLAT_TOP_NETLIST  := $(FLAT_TOP_PLACED).v
FLAT_TILE_NETLIST := $(FLAT_TILE_PLACED).v
flat_top_spef      = $(FLAT_BUILD)/placed/bin_top.spef
flat_tile_spef     = $(FLAT_BUILD)/placed/bin_tile.spef

# Each level writes its netlist beside its DEF
$(FLAT_TOP_NETLIST): $(FLAT_TOP_PLACED).def
$(FLAT_TILE_NETLIST): $(FLAT_TILE_PLACED).def
else ifeq ($(FLAT_STAGE),routed)
FLAT_TOP_NETLIST  := $(FLAT_SIGNOFF_DIR)/$(FLAT_TOP_RUN)/layout/final.v
FLAT_TILE_NETLIST := $(FLAT_SIGNOFF_DIR)/bin_tile/layout/final.v
# The sign-off names its extraction by the kit's corner tags
flat_tag_slow      := SS
flat_tag_fast      := FF
flat_top_spef      = $(FLAT_SIGNOFF_DIR)/$(FLAT_TOP_RUN)/parasitics/$(flat_tag_$(1)).spef
flat_tile_spef     = $(FLAT_SIGNOFF_DIR)/bin_tile/parasitics/$(flat_tag_$(1)).spef
# The top's sign-off's effective constraints of each mode, for its port
# references
flat_port_sdc      = $(FLAT_SIGNOFF_DIR)/$(FLAT_TOP_RUN)/timing/$(2)/$(flat_tag_$(1))/effective.sdc
flat_port_sdcs     = $(foreach mode,$(FLAT_MODES),$(mode) $(call flat_port_sdc,$(1),$(mode)))
else
$(error FLAT_STAGE must be placed or routed)
endif

# ============================================================================
# Placement-estimate parasitics
# ============================================================================
# Each level's own wire settings price its nets. The estimate does not
# depend on the corner, so one file serves both.

flat_spef_env = PLATFORM_DIR=$(FLAT_PLATFORM) SPEF_LIBS='$(FLAT_LIBS_slow)' SPEF_OUT=$@

$(FLAT_BUILD)/placed/bin_tile.spef: $(FLAT_TILE_PLACED).def constraints/bin_tile.sdc \
		flow/tile/set_rc.tcl scripts/placed_spef.tcl
	mkdir -p $(@D)
	$(flat_spef_env) SPEF_DEF=$< SPEF_LEFS='$(filter-out %/fake%.lef,$(FLAT_LEFS))' \
		SPEF_SDC=constraints/bin_tile.sdc SPEF_RC=flow/tile/set_rc.tcl \
		$(pnr_script) scripts/placed_spef.tcl > $(@:.spef=.log) 2>&1 \
		|| { tail -5 $(@:.spef=.log); exit 1; }

$(FLAT_BUILD)/placed/bin_top.spef: $(FLAT_TOP_PLACED).def $(FLAT_TILE_LEF) \
		constraints/bin_top.sdc flow/top/set_rc.tcl scripts/placed_spef.tcl
	mkdir -p $(@D)
	$(flat_spef_env) SPEF_DEF=$< SPEF_LEFS='$(FLAT_LEFS) $(FLAT_TILE_LEF)' \
		SPEF_SDC=constraints/bin_top.sdc SPEF_RC=flow/top/set_rc.tcl \
		$(pnr_script) scripts/placed_spef.tcl > $(@:.spef=.log) 2>&1 \
		|| { tail -5 $(@:.spef=.log); exit 1; }

# ============================================================================
# Flat timing, one session a corner
# ============================================================================
# Every tile copy is given the tile's parasitics under its instance path.
# Each session takes FLAT_THREADS threads.

.PHONY: flat-timing flat-goals flat-timing-faults flat-goals-faults flat-clean

# $(call flat_env,CORNER,REPORT) sets the session's inputs
flat_env = FLAT_STAGE=$(FLAT_STAGE) FLAT_CORNER=$(1) FLAT_MODES='$(FLAT_MODES)' FLAT_CLOCKS='$(FLAT_CLOCKS)' \
	FLAT_LEFS='$(FLAT_LEFS)' FLAT_LIBS='$(FLAT_LIBS_$(1))' FLAT_SDC=constraints/bin_top.sdc \
	FLAT_DELAY_MODEL=$(FLAT_DELAY_MODEL) FLAT_PORT_SDCS='$(call flat_port_sdcs,$(1))' \
	FLAT_TOP=bin_top FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
	FLAT_TILE=bin_tile FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TILE_SPEFS='$(foreach tile,$(FLAT_TILES),$(tile) $(call flat_tile_spef,$(1)))' \
	FLAT_REPORT=$(2)

# The layout tool's delay model, switched by the session
FLAT_DELAY_MODEL := tools/hooks/flat_delay_model.tcl

FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(FLAT_STAGE)/$(corner).rpt)

flat-timing: $(FLAT_REPORTS)

$(FLAT_REPORTS): THREADS = $(FLAT_THREADS)
$(FLAT_REPORTS): $(FLAT_BUILD)/$(FLAT_STAGE)/%.rpt: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
		constraints/bin_top.sdc scripts/flat_timing.tcl $(FLAT_DELAY_MODEL)
	mkdir -p $(@D)
	$(call flat_env,$*,$@.part) $(pnr_script) scripts/flat_timing.tcl > $(@:.rpt=.log) 2>&1 \
		|| { grep 'flat_timing' $(@:.rpt=.log) || tail -5 $(@:.rpt=.log); exit 1; }
	mv $@.part $@
	grep '^flat_timing' $(@:.rpt=.log)

$(foreach corner,$(FLAT_CORNERS),$(eval $(FLAT_BUILD)/$(FLAT_STAGE)/$(corner).rpt: \
	$(call flat_top_spef,$(corner)) $(call flat_tile_spef,$(corner)) \
	$(foreach mode,$(FLAT_MODES),$(call flat_port_sdc,$(corner),$(mode)))))

# ============================================================================
# Slack goals
# ============================================================================
# At every end in every mode, setup at the slow corner and hold at the fast
# corner hold their goal. Each figure is the worst slack of the corner's
# summary line, which covers all modes and path groups.

FLAT_SETUP_GOAL_PS ?= 20
FLAT_HOLD_GOAL_PS  ?= 10

# $(call flat_goal,REPORT,SIDE,GOAL) fails unless the report's summary
# gives the SIDE's slack, at GOAL ps or more
flat_goal = { test -s $(1) || { echo "flat_goals: FAIL, cannot read $(1)"; false; }; } && \
	awk -v side=$(2) -v goal=$(3) -v report=$(1) ' \
	/^flat_timing (placed|routed) (slow|fast): setup / { \
		lines++; \
		split($$0, part, ", "); \
		for (i = 1; i <= 2; i++) { \
			text = part[i]; \
			sub(/^flat_timing [a-z]+ [a-z]+: /, "", text); \
			if (split(text, word, " ") >= 4 && word[1] == side && word[3] == "ps" \
					&& word[2] ~ /^-?[0-9]+(\.[0-9]+)?$$/) { \
				slack = word[2]; where = substr(text, index(text, "(")); found++; \
			} \
		} \
	} \
	END { \
		if (lines != 1 || found != 1) { \
			printf "flat_goals: FAIL, no single %s figure in the summary of %s\n", side, report; exit 1; \
		} \
		verdict = slack + 0 >= goal + 0 ? "pass" : "FAIL"; \
		printf "flat_goals: %s  %s %+.1f ps %s in %s, goal %+g ps\n", verdict, side, slack, where, report, goal; \
		exit (verdict != "pass"); \
	}' $(1)

# $(call flat_goals,FOLDER) checks the slow and fast reports in FOLDER
flat_goals = status=0; \
	$(call flat_goal,$(1)/slow.rpt,setup,$(FLAT_SETUP_GOAL_PS)) || status=1; \
	$(call flat_goal,$(1)/fast.rpt,hold,$(FLAT_HOLD_GOAL_PS)) || status=1; \
	if [ $$status -ne 0 ]; then echo "flat_goals: FAIL, a goal is missed or its figure unread"; \
	else echo "flat_goals: PASS, setup and hold slack at their goals"; fi; \
	exit $$status

flat-goals: $(FLAT_REPORTS)
	@$(call flat_goals,$(FLAT_BUILD)/$(FLAT_STAGE))

# ============================================================================
# Planted faults
# ============================================================================
# Each fault is made from the stage's own inputs at the slow corner, and
# the target fails unless the session fails with the expected message.

FLAT_FAULTS := $(FLAT_BUILD)/faults

# $(call flat_fault,NAME,OVERRIDES,MESSAGE)
flat_fault = echo "== $(1)"; \
	! $(call flat_env,slow,$(FLAT_FAULTS)/$(1).rpt) $(2) $(pnr_script) scripts/flat_timing.tcl \
		> $(FLAT_FAULTS)/$(1).log 2>&1 \
	&& grep 'flat_timing: FAIL' $(FLAT_FAULTS)/$(1).log | grep -q '$(3)' \
	&& grep 'flat_timing: FAIL' $(FLAT_FAULTS)/$(1).log

flat-timing-faults: THREADS = $(FLAT_THREADS)
flat-timing-faults: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(call flat_top_spef,slow) $(call flat_tile_spef,slow) \
		$(FLAT_DELAY_MODEL) $(foreach mode,$(FLAT_MODES),$(call flat_port_sdc,slow,$(mode)))
	rm -rf $(FLAT_FAULTS)
	mkdir -p $(FLAT_FAULTS)
	awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' \
		$(call flat_tile_spef,slow) > $(FLAT_FAULTS)/one_net.spef
	@$(call flat_fault,missing_spef,\
		FLAT_TILE_SPEFS='$(foreach tile,$(FLAT_TILES),$(tile) $(if $(filter u_tile3,$(tile)),$(FLAT_FAULTS)/absent.spef,$(call flat_tile_spef,slow)))',\
		missing input $(FLAT_FAULTS)/absent.spef)
	@$(call flat_fault,tile_without_parasitics,\
		FLAT_TILE_SPEFS='$(foreach tile,$(FLAT_TILES),$(tile) $(if $(filter u_tile3,$(tile)),$(FLAT_FAULTS)/one_net.spef,$(call flat_tile_spef,slow)))',\
		drivers without parasitics in u_tile3 )
	@$(call flat_fault,black_box,FLAT_LIBS='$(call flat_libs,SS)',black boxes after the link)
	@$(call flat_fault,missing_section,FLAT_CLOCKS='$(FLAT_CLOCKS) fabric_clk',has no figures for fabric_clk)
	@$(call flat_fault,missing_delay_model,FLAT_DELAY_MODEL=$(FLAT_FAULTS)/absent.tcl,missing input $(FLAT_FAULTS)/absent.tcl)
ifeq ($(FLAT_STAGE),routed)
	grep -v axi_clk $(call flat_port_sdc,slow,func) > $(FLAT_FAULTS)/no_axi_reference.sdc
	@$(call flat_fault,no_port_reference,\
		FLAT_PORT_SDCS='$(foreach mode,$(FLAT_MODES),$(mode) $(if $(filter func,$(mode)),$(FLAT_FAULTS)/no_axi_reference.sdc,$(call flat_port_sdc,slow,$(mode))))',\
		no port reference for axi_clk in $(FLAT_FAULTS)/no_axi_reference.sdc)
endif

# The goal check on summaries in tests/cases/flat_goals, and on the
# stage's own reports with each goal raised over the measured slack
FLAT_GOAL_CASES := tests/cases/flat_goals

flat-goals-faults: $(FLAT_REPORTS)
	rm -rf $(FLAT_FAULTS)/goals
	mkdir -p $(FLAT_FAULTS)/goals
	@echo "== hold below its goal at the fast corner"
	@! ( $(call flat_goals,$(FLAT_GOAL_CASES)/low_hold) ) > $(FLAT_FAULTS)/goals/low_hold.txt
	grep -E '^flat_goals: pass  setup \+[0-9.]+ ps' $(FLAT_FAULTS)/goals/low_hold.txt
	grep -E '^flat_goals: FAIL  hold \+3\.6 ps \(func core_clk\)' $(FLAT_FAULTS)/goals/low_hold.txt
	@echo "== summary line cut short"
	@! ( $(call flat_goals,$(FLAT_GOAL_CASES)/cut_summary) ) > $(FLAT_FAULTS)/goals/cut_summary.txt
	grep -E '^flat_goals: FAIL, no single setup figure' $(FLAT_FAULTS)/goals/cut_summary.txt
	@echo "== goals raised over the $(FLAT_STAGE) slack"
	! $(MAKE) --no-print-directory flat-goals FLAT_SETUP_GOAL_PS=1000 FLAT_HOLD_GOAL_PS=1000 \
		> $(FLAT_FAULTS)/goals/raised.txt 2>&1
	grep -E '^flat_goals: FAIL  setup .* goal \+1000 ps' $(FLAT_FAULTS)/goals/raised.txt
	grep -E '^flat_goals: FAIL  hold .* goal \+1000 ps' $(FLAT_FAULTS)/goals/raised.txt
	@echo "flat-goals-faults: the goal check failed on each planted fault"

flat-clean:
	rm -rf $(FLAT_BUILD)
