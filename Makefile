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

.PHONY: all ci lint bench sram-views signoff signoff-tile signoff-top clean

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
# The tile is signed off before the top, which reads its run.

signoff-tile: tile-final tile-views tile-sources
	signoff run signoff/bin_tile.toml

signoff-top: signoff-tile top-final top-bumps sram-views
	signoff run signoff/bin_top.toml

signoff: signoff-top

clean:
	rm -rf build/*
