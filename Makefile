# ============================================================================
# Makefile    Build, check and sign-off targets of Heartsease-BIN
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/hash.mk
include flow/tile.mk
include flow/top.mk
include flow/flat.mk
include flow/checks.mk
include flow/reports.mk
include flow/handoff.mk
include flow/integration.mk
include flow/units.mk
include flow/drain.mk
include flow/power.mk
include flow/formal.mk
-include flow/spares.mk
include flow/done_word.mk
include flow/bench_review.mk
include flow/bench_delivery.mk
include flow/bench_reset_terms.mk
include flow/reader_tail.mk
include flow/issue_held.mk
include flow/reset_defects.mk
include flow/broadcast_check.mk
include flow/vt_recovery.mk
include flow/grade_bench.mk

.PHONY: all ci lint bench sram-views signoff signoff-tile signoff-top signoff-top-alone \
	final-vt-tile final-vt-top final-floorplan-tile final-floorplan-top final-check-faults \
	signoff-steps-faults clean

all: tile-place top-place

# ============================================================================
# SRAM power views
# ============================================================================
# Run-time copies of the kit's SRAM Liberty without the placeholder internal
# power, so that each SRAM counts the specification's 5 mW plus its leakage

SRAM_VIEWS := build/sram/fakeregfile_128x64.lib build/sram/fakeram7_128x64.lib

sram-views: $(SRAM_VIEWS)

build/sram/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_macro_power.py
	mkdir -p build/sram
	python3 scripts/strip_macro_power.py $< $@

# ============================================================================
# Continuous integration
# ============================================================================
# The landing checks: sign-off's lock, design and bench groups on both levels,
# the tile's flow to global placement with its own checks and equivalence,
# and sign-off's early checks on both levels.

ci:
	bash scripts/ci_steps.sh

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-MULTITOP \
		tb/bin_probe_pkg.sv models/fakeregfile_128x64.sv models/fakeram7_128x64.sv \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		--top-module bin_top $(shell python3 -c "import json;print(' '.join(json.load(open('designs/bin_top.json'))['files']))")

bench: sram-views
	signoff run signoff/bin_top.toml --only lock,design,bench --out build/signoff/bench_top

# ============================================================================
# Sign-off
# ============================================================================
# Each level from a clean checkout to its layout, then the whole command.
# The tile is signed off before the top, which reads its run. 'make signoff'
# runs both as steps of scripts/signoff_steps.sh, followed by the own checks
# on the final layouts, and passes only if every step passes.

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=

SIGNOFF_TILE_INPUTS := tile-final tile-views tile-sources
SIGNOFF_TOP_INPUTS  := top-final top-bumps sram-views

signoff-tile: $(SIGNOFF_TILE_INPUTS)
	signoff run signoff/bin_tile.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-tile $(SIGNOFF_TOP_INPUTS)
	signoff run signoff/bin_top.toml $(SIGNOFF_FLAGS)

# The step runner signs off the top after its own tile step, so a tile
# that failed is not run a second time
signoff-top-alone: $(SIGNOFF_TOP_INPUTS)
	signoff run signoff/bin_top.toml $(SIGNOFF_FLAGS)

signoff:
	bash scripts/signoff_steps.sh

# ----------------------------------------------------------------------------
# Floorplan, scan and Vt of the final layouts
# ----------------------------------------------------------------------------
# The checks of tile-checks and top-checks on the routed DEF. Timing repair
# inserts inverters into the chains after placement, so the chains are
# traced through inverters here. The scan shift holds their polarity.

final-vt-tile: $(TILE_BUILD)/final.def
	python3 scripts/check_vt_mix.py --clock-vt LVT $<

final-vt-top: $(TOP_BUILD)/final.def
	python3 scripts/check_vt_mix.py $<

final-floorplan-tile: $(TILE_BUILD)/final.def
	python3 scripts/check_floorplan.py --level bin_tile --def $< --through-inverters \
		--config flow/tile/config.mk $(foreach lef,$(TILE_LEFS),--lef $(lef))

final-floorplan-top: $(TOP_BUILD)/final.def
	python3 scripts/check_floorplan.py --level bin_top --def $< --through-inverters \
		--config flow/top/config.mk $(foreach lef,$(TOP_LEFS),--lef $(lef))

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# A chain traced through inverters must still break at a plain flop. The
# spare flops are on no chain, so the first other scan flop is taken.

FINAL_FAULTS := build/final_faults

final-check-faults: $(TILE_BUILD)/final.def
	rm -rf $(FINAL_FAULTS)
	mkdir -p $(FINAL_FAULTS)
	@echo "== floorplan check: one scan flop of the final tile made a plain flop"
	awk '!done && $$1 == "-" && $$3 == "SDFHx1_ASAP7_75t_L" && $$2 !~ /^spare_/ { \
		sub(/ SDFHx1_ASAP7_75t_L /, " DFFHQNx1_ASAP7_75t_L "); done = 1 } { print }' $< > $(FINAL_FAULTS)/plain.def
	! python3 scripts/check_floorplan.py --level bin_tile --def $(FINAL_FAULTS)/plain.def --through-inverters \
		--config flow/tile/config.mk $(foreach lef,$(TILE_LEFS),--lef $(lef)) > $(FINAL_FAULTS)/plain.txt
	grep -E 'chain [0-9] on core_clk: does not reach scan_out' $(FINAL_FAULTS)/plain.txt
	grep '1 flops are not scan flops' $(FINAL_FAULTS)/plain.txt
	@echo "final-check-faults: the floorplan check failed on its planted fault"

# The step runner on three of its steps, with the flat timing goals raised
# over the measured slack and the top's scan shift given a netlist that
# does not exist, then on one step with too little time. Each run must
# fail and name exactly the steps that failed.
SIGNOFF_STEPS_FAULTS := build/signoff_steps_faults

signoff-steps-faults:
	rm -rf $(SIGNOFF_STEPS_FAULTS)
	mkdir -p $(SIGNOFF_STEPS_FAULTS)
	@echo "== goals over the slack and a missing netlist"
	! SIGNOFF_STEPS="flat_timing scan_top vt_tile" SIGNOFF_STEPS_OUT=$(SIGNOFF_STEPS_FAULTS)/planted \
		FLAT_SETUP_GOAL_PS=1000 SCAN_TOP_NETLIST=$(SIGNOFF_STEPS_FAULTS)/absent.v \
		bash scripts/signoff_steps.sh > $(SIGNOFF_STEPS_FAULTS)/planted.txt 2>&1
	grep -E '^flat_goals: FAIL  setup .* goal \+1000 ps' $(SIGNOFF_STEPS_FAULTS)/planted/flat_timing.log
	grep -E "No rule to make target '$(SIGNOFF_STEPS_FAULTS)/absent.v'" $(SIGNOFF_STEPS_FAULTS)/planted/scan_top.log
	tail -n 1 $(SIGNOFF_STEPS_FAULTS)/planted.txt \
		| grep -Ex 'signoff: FAIL, 2 failed \(flat_timing scan_top\), 1 passed \(vt_tile\)'
	tail -n 1 $(SIGNOFF_STEPS_FAULTS)/planted/summary.txt \
		| grep -Ex 'signoff: FAIL, 2 failed \(flat_timing scan_top\), 1 passed \(vt_tile\)'
	@echo "== a step out of time"
	! SIGNOFF_STEPS=scan_tile SIGNOFF_STEP_TIMEOUT=1 SIGNOFF_STEPS_OUT=$(SIGNOFF_STEPS_FAULTS)/timeout \
		bash scripts/signoff_steps.sh > $(SIGNOFF_STEPS_FAULTS)/timeout.txt 2>&1
	grep -x 'signoff_steps: scan_tile stopped after 1 s' $(SIGNOFF_STEPS_FAULTS)/timeout/scan_tile.log
	tail -n 1 $(SIGNOFF_STEPS_FAULTS)/timeout.txt | grep -Ex 'signoff: FAIL, 1 failed \(scan_tile\), 0 passed \(none\)'
	@echo "signoff-steps-faults: the step runner failed on each planted fault"

clean:
	rm -rf build/*
