# ============================================================================
# power.mk    Power by unit and class, and by workload
# ============================================================================
# Runs from the repository root, after tile.mk and top.mk. Nothing here
# starts the layout flow: the targets read a finished sign-off run and its
# layout, which the variables below may take from another checkout.

ifndef pnr_script
include tools/tools.mk
endif

POWER_BUILD        ?= build/power
POWER_RUN          ?= build/signoff/bin_tile
POWER_DEF          ?= $(TILE_BUILD)/final.def
POWER_SYNTH        ?= $(TILE_BUILD)/synth.v
POWER_THREADS      ?= 4

POWER_TOP_RUN      ?= build/signoff/bin_top
POWER_TOP_DEF      ?= $(TOP_BUILD)/final.def
POWER_TOP_SYNTH    ?= $(TOP_BUILD)/synth.v
POWER_TOP_LIMITS   ?= signoff/bin_top.limits.toml
POWER_TILE_LEF     ?= $(TILE_VIEW_DIR)/bin_tile.lef
POWER_TOP_LEFS     := $(filter-out %/bin_tile.lef,$(TOP_LEFS)) $(POWER_TILE_LEF)

# The top's sign-off counts each tile with the power of the tile's own run.
# Set it empty for a top run that counted none.
POWER_TOP_TILE_RUN ?= build/signoff/bin_tile
power_tile_report   = $(if $(POWER_TOP_TILE_RUN),$(POWER_TOP_TILE_RUN)/report.json)

# Release 1.3 goals of the top's own cells, the project's own, against
# release 1.2's top in the same virus window (run 024): 35.49 mW of power
# less 10%, and 0.1672 mW of standard-cell leakage less 25%
POWER_TOP_GOALS ?= own_mw=31.94 own_leakage_mw=0.1254

.PHONY: unit-power unit-power-faults unit-power-top unit-power-top-faults workload-power power-top-goals

# ============================================================================
# Power by unit and class
# ============================================================================
# The sign-off's per-instance power of its workload, summed by unit and by
# class and checked against the run's own figures, with the clock network,
# leakage by Vt, each unit's cell area, its region of 5.4 um squares and
# the densest squares

# $(call unit_power,TABLE,DEF,REPORT)
unit_power = python3 scripts/unit_power.py --power $(1) --def $(2) --signoff $(3) --synth $(POWER_SYNTH) \
	$(addprefix --lef ,$(TILE_LEFS)) --clock core_clk

# $(call unit_power_top,TABLE,DEF,REPORT,TILE_REPORT,LIMITS)
unit_power_top = python3 scripts/unit_power.py --power $(1) --def $(2) --signoff $(3) --synth $(POWER_TOP_SYNTH) \
	$(addprefix --lef ,$(POWER_TOP_LEFS)) --clock core_clk --clock axi_clk --limits $(5) \
	$(if $(4),--block bin_tile=$(4))

unit-power:
	mkdir -p $(POWER_BUILD)
	$(call unit_power,$(POWER_RUN)/power/instances.tsv,$(POWER_DEF),$(POWER_RUN)/report.json) \
		--report $(POWER_BUILD)/$(notdir $(POWER_RUN))_units.txt

unit-power-top:
	mkdir -p $(POWER_BUILD)
	$(call unit_power_top,$(POWER_TOP_RUN)/power/instances.tsv,$(POWER_TOP_DEF),$(POWER_TOP_RUN)/report.json,$(power_tile_report),$(POWER_TOP_LIMITS)) \
		--report $(POWER_BUILD)/$(notdir $(POWER_TOP_RUN))_units.txt

# The same table, held to the goals
power-top-goals:
	mkdir -p $(POWER_BUILD)
	status=0; \
	$(call unit_power_top,$(POWER_TOP_RUN)/power/instances.tsv,$(POWER_TOP_DEF),$(POWER_TOP_RUN)/report.json,$(power_tile_report),$(POWER_TOP_LIMITS)) \
		$(addprefix --goal ,$(POWER_TOP_GOALS)) --report $(POWER_BUILD)/$(notdir $(POWER_TOP_RUN))_units.txt \
		> $(POWER_BUILD)/power_top_goals.log 2>&1 || status=1; \
	grep '^unit_power: ' $(POWER_BUILD)/power_top_goals.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted faults of the unit power script
# ----------------------------------------------------------------------------
# A table cut short inside a row, a spare buffer that no unit drives or
# reads, a report whose clock figure differs from the table and a report
# without power figures must each stop the script with its own line.

POWER_FAULTS := $(POWER_BUILD)/faults
POWER_CASES  := tests/cases/unit_power

unit-power-faults:
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)
	sed -f $(POWER_CASES)/cut_row.sed $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/cut.tsv
	sed -f $(POWER_CASES)/spare_cell_def.sed $(POWER_DEF) > $(POWER_FAULTS)/spare.def
	sed -f $(POWER_CASES)/spare_cell_power.sed $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/spare.tsv
	sed -f $(POWER_CASES)/clock_figure.sed $(POWER_RUN)/report.json > $(POWER_FAULTS)/clock.json
	sed -f $(POWER_CASES)/no_power_figures.sed $(POWER_RUN)/report.json > $(POWER_FAULTS)/unpowered.json
	@echo "== unit power: table cut short inside a row"
	! $(call unit_power,$(POWER_FAULTS)/cut.tsv,$(POWER_DEF),$(POWER_RUN)/report.json) > $(POWER_FAULTS)/cut.log 2>&1
	grep '^unit_power: FAIL $(POWER_FAULTS)/cut.tsv:1000: cannot read' $(POWER_FAULTS)/cut.log
	@echo "== unit power: spare buffer on no net"
	! $(call unit_power,$(POWER_FAULTS)/spare.tsv,$(POWER_FAULTS)/spare.def,$(POWER_RUN)/report.json) \
		> $(POWER_FAULTS)/spare.log 2>&1
	grep '^unit_power: FAIL 1 instances have no unit: spare_buffer_0 ' $(POWER_FAULTS)/spare.log
	@echo "== unit power: clock figure of the report differs from the table"
	! $(call unit_power,$(POWER_RUN)/power/instances.tsv,$(POWER_DEF),$(POWER_FAULTS)/clock.json) \
		> $(POWER_FAULTS)/clock.log 2>&1
	grep '^unit_power: FAIL sums differ from the sign-off.s figures: clock_power_mw: ' $(POWER_FAULTS)/clock.log
	@echo "== unit power: report of a run without its power check"
	! $(call unit_power,$(POWER_RUN)/power/instances.tsv,$(POWER_DEF),$(POWER_FAULTS)/unpowered.json) \
		> $(POWER_FAULTS)/unpowered.log 2>&1
	grep '^unit_power: FAIL $(POWER_FAULTS)/unpowered.json has no figure power_mw, clock_power_mw' \
		$(POWER_FAULTS)/unpowered.log
	@echo "unit-power-faults: the script failed on every planted fault"

# A spare buffer on no net beside the macros, a tile run whose power differs
# from the one that the top counted, a tile run without its report and a
# limits file that gives an SRAM's power as text must each stop the script.

POWER_TOP_FAULTS := $(POWER_BUILD)/faults_top

unit-power-top-faults:
	rm -rf $(POWER_TOP_FAULTS)
	mkdir -p $(POWER_TOP_FAULTS)/no_run
	sed -f $(POWER_CASES)/spare_cell_def.sed $(POWER_TOP_DEF) > $(POWER_TOP_FAULTS)/spare.def
	sed -f $(POWER_CASES)/spare_cell_power.sed $(POWER_TOP_RUN)/power/instances.tsv > $(POWER_TOP_FAULTS)/spare.tsv
	sed -f $(POWER_CASES)/tile_power_figure.sed $(POWER_TOP_TILE_RUN)/report.json > $(POWER_TOP_FAULTS)/tile.json
	sed -f $(POWER_CASES)/macro_power_text.sed $(POWER_TOP_LIMITS) > $(POWER_TOP_FAULTS)/limits.toml
	@echo "== unit power, top: spare buffer on no net"
	! $(call unit_power_top,$(POWER_TOP_FAULTS)/spare.tsv,$(POWER_TOP_FAULTS)/spare.def,$(POWER_TOP_RUN)/report.json,$(POWER_TOP_TILE_RUN)/report.json,$(POWER_TOP_LIMITS)) \
		> $(POWER_TOP_FAULTS)/spare.log 2>&1
	grep '^unit_power: FAIL 1 instances have no unit: spare_buffer_0 ' $(POWER_TOP_FAULTS)/spare.log
	@echo "== unit power, top: tile power other than the one counted"
	! $(call unit_power_top,$(POWER_TOP_RUN)/power/instances.tsv,$(POWER_TOP_DEF),$(POWER_TOP_RUN)/report.json,$(POWER_TOP_FAULTS)/tile.json,$(POWER_TOP_LIMITS)) \
		> $(POWER_TOP_FAULTS)/tile.log 2>&1
	grep '^unit_power: FAIL sums differ from the sign-off.s figures: power_mw: .*macro_power_mw: ' $(POWER_TOP_FAULTS)/tile.log
	@echo "== unit power, top: tile run without its report"
	! $(call unit_power_top,$(POWER_TOP_RUN)/power/instances.tsv,$(POWER_TOP_DEF),$(POWER_TOP_RUN)/report.json,$(POWER_TOP_FAULTS)/no_run/report.json,$(POWER_TOP_LIMITS)) \
		> $(POWER_TOP_FAULTS)/no_run.log 2>&1
	grep '^unit_power: FAIL cannot read the figures of $(POWER_TOP_FAULTS)/no_run/report.json' $(POWER_TOP_FAULTS)/no_run.log
	@echo "== unit power, top: SRAM power given as text"
	! $(call unit_power_top,$(POWER_TOP_RUN)/power/instances.tsv,$(POWER_TOP_DEF),$(POWER_TOP_RUN)/report.json,$(POWER_TOP_TILE_RUN)/report.json,$(POWER_TOP_FAULTS)/limits.toml) \
		> $(POWER_TOP_FAULTS)/limits.log 2>&1
	grep '^unit_power: FAIL $(POWER_TOP_FAULTS)/limits.toml: power.macro_mw.fakeram7_128x64 is not a number' \
		$(POWER_TOP_FAULTS)/limits.log
	@echo "== unit power, top: goals under the measured figures"
	! $(call unit_power_top,$(POWER_TOP_RUN)/power/instances.tsv,$(POWER_TOP_DEF),$(POWER_TOP_RUN)/report.json,$(POWER_TOP_TILE_RUN)/report.json,$(POWER_TOP_LIMITS)) \
		--goal own_mw=1 --goal own_leakage_mw=0.001 > $(POWER_TOP_FAULTS)/goals.log 2>&1
	grep -E '^unit_power: goal own_mw [0-9.]+ mW, at most 1.0000 mW: FAIL' $(POWER_TOP_FAULTS)/goals.log
	grep -E '^unit_power: goal own_leakage_mw [0-9.]+ mW, at most 0.0010 mW: FAIL' $(POWER_TOP_FAULTS)/goals.log
	grep -x 'unit_power: FAIL, 2 goals missed' $(POWER_TOP_FAULTS)/goals.log
	@echo "unit-power-top-faults: the script failed on every planted fault"

# ============================================================================
# Power of other workloads
# ============================================================================
# The routed tile's power on another run of the bench, one configuration a
# run under signoff/power_workloads. Only the power check, what it reads
# and the configuration's goals are run, with the placement check, which
# measures the die area that a locked goal reads, e.g. make
# workload-power WORKLOAD=mixed.

WORKLOAD ?= sustained

workload-power:
	mkdir -p $(POWER_BUILD)
	signoff run signoff/power_workloads/bin_tile_$(WORKLOAD).toml --only power,placement,goals \
		-j $(POWER_THREADS) --out build/signoff/power_$(WORKLOAD)
	$(call unit_power,build/signoff/power_$(WORKLOAD)/power/instances.tsv,$(POWER_DEF),build/signoff/power_$(WORKLOAD)/report.json) \
		--report $(POWER_BUILD)/power_$(WORKLOAD)_units.txt
