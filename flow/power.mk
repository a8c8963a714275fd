# ============================================================================
# power.mk    Tile power by unit and by workload
# ============================================================================
# Runs from the repository root, after tile.mk. Nothing here starts the
# layout flow: the targets read a finished sign-off run and its layout.

ifndef pnr_script
include tools/tools.mk
endif

POWER_BUILD   := build/power
POWER_RUN     ?= build/signoff/bin_tile
POWER_DEF     ?= $(TILE_BUILD)/final.def
POWER_SYNTH   ?= $(TILE_BUILD)/synth.v
POWER_THREADS ?= 4

.PHONY: unit-power unit-power-faults workload-power

# ============================================================================
# Power by unit
# ============================================================================
# The sign-off's per-instance power of its workload, summed by unit, with
# each unit's cell area, its region of 5.4 um squares and the densest squares

unit_power = python3 scripts/unit_power.py --power $(1) --def $(2) --synth $(POWER_SYNTH) \
	$(addprefix --lef ,$(TILE_LEFS)) --clock core_clk

unit-power:
	mkdir -p $(POWER_BUILD)
	$(call unit_power,$(POWER_RUN)/power/instances.tsv,$(POWER_DEF)) \
		--report $(POWER_BUILD)/$(notdir $(POWER_RUN))_units.txt

# ----------------------------------------------------------------------------
# Planted faults of the unit power script
# ----------------------------------------------------------------------------
# A table cut short inside a row and a spare buffer that no unit drives or
# reads must each stop the script with its own line.

POWER_FAULTS := $(POWER_BUILD)/faults
POWER_CASES  := tests/cases/unit_power

unit-power-faults:
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)
	sed -f $(POWER_CASES)/cut_row.sed $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/cut.tsv
	sed -f $(POWER_CASES)/spare_cell_def.sed $(POWER_DEF) > $(POWER_FAULTS)/spare.def
	sed -f $(POWER_CASES)/spare_cell_power.sed $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/spare.tsv
	@echo "== unit power: table cut short inside a row"
	! $(call unit_power,$(POWER_FAULTS)/cut.tsv,$(POWER_DEF)) > $(POWER_FAULTS)/cut.log 2>&1
	grep '^unit_power: FAIL $(POWER_FAULTS)/cut.tsv:1000: cannot read' $(POWER_FAULTS)/cut.log
	@echo "== unit power: spare buffer on no net"
	! $(call unit_power,$(POWER_FAULTS)/spare.tsv,$(POWER_FAULTS)/spare.def) > $(POWER_FAULTS)/spare.log 2>&1
	grep '^unit_power: FAIL 1 instances have no unit: spare_buffer_0 ' $(POWER_FAULTS)/spare.log
	@echo "unit-power-faults: the script failed on every planted fault"

# ============================================================================
# Power of other workloads
# ============================================================================
# The routed tile's power on another run of the bench, one configuration a
# run under signoff/power_workloads. Only the power check and what it reads
# are run, e.g. make workload-power WORKLOAD=mixed.

WORKLOAD ?= sustained

workload-power:
	mkdir -p $(POWER_BUILD)
	signoff run signoff/power_workloads/bin_tile_$(WORKLOAD).toml --only power \
		-j $(POWER_THREADS) --out build/signoff/power_$(WORKLOAD)
	$(call unit_power,build/signoff/power_$(WORKLOAD)/power/instances.tsv,$(POWER_DEF)) \
		--report $(POWER_BUILD)/power_$(WORKLOAD)_units.txt
