# ============================================================================
# integration.mk    Generated tables and measurements of the integration notes
# ============================================================================
# Runs from the repository root. No target here starts the layout flow or
# the sign-off. A missing result fails the table instead.

ifndef sim_run
include tools/tools.mk
endif

INTEGRATION_BUILD := build/integration
GENERATED_DOC     := doc/generated

INTEGRATION_TOP_LEF      ?= build/bin_top/views/bin_top.lef
INTEGRATION_TOP_DEF      ?= build/bin_top/final.def
INTEGRATION_TOP_NETLIST  ?= build/bin_top/final.v
INTEGRATION_TILE_NETLIST ?= build/bin_tile/final.v
INTEGRATION_TOP_REPORT   ?= build/signoff/bin_top/report.json
INTEGRATION_TILE_REPORT  ?= build/signoff/bin_tile/report.json
INTEGRATION_BUMPS        ?= signoff/bin_top.bumps.toml

# The run that made the sign-off reports, named in every table they feed
INTEGRATION_RUN ?= 010

.PHONY: integration-tables lef-pin-table-faults integration-table-faults reset-timing reset-timing-fault integration-scan-shift

# ============================================================================
# Tables from build results
# ============================================================================
# Each table is written to a temporary file first, so a failed script
# leaves the committed table as it was.

INTEGRATION_TABLES := $(addprefix $(GENERATED_DOC)/,bin_top_pins.rst bin_top_clocks.rst \
	bin_top_bumps.rst bin_top_power.rst bin_top_scan.rst)

integration-tables:
	mkdir -p $(INTEGRATION_BUILD)/scan
	python3 scripts/lef_pin_table.py --macro bin_top --outline $(INTEGRATION_TOP_DEF) \
		$(INTEGRATION_TOP_LEF) $(INTEGRATION_BUILD)/bin_top_pins.rst
	python3 scripts/integration_tables.py clocks --run $(INTEGRATION_RUN) \
		--report $(INTEGRATION_TOP_REPORT) --layout $(INTEGRATION_TOP_DEF) $(INTEGRATION_BUILD)/bin_top_clocks.rst
	python3 scripts/integration_tables.py bumps --report $(INTEGRATION_TOP_REPORT) --run $(INTEGRATION_RUN) \
		$(INTEGRATION_BUMPS) $(INTEGRATION_BUILD)/bin_top_bumps.rst
	python3 scripts/integration_tables.py power --report $(INTEGRATION_TOP_REPORT) \
		--tile-report $(INTEGRATION_TILE_REPORT) --layout $(INTEGRATION_TOP_DEF) --run $(INTEGRATION_RUN) \
		$(INTEGRATION_BUILD)/bin_top_power.rst
	python3 scripts/check_scan_shift.py prepare --top bin_top --netlist $(INTEGRATION_TOP_NETLIST) \
		--netlist $(INTEGRATION_TILE_NETLIST) --out $(INTEGRATION_BUILD)/scan > $(INTEGRATION_BUILD)/scan/trace.log
	python3 scripts/integration_tables.py scan --netlist $(INTEGRATION_TOP_NETLIST) \
		$(INTEGRATION_BUILD)/scan/chains.json $(INTEGRATION_BUILD)/bin_top_scan.rst
	mkdir -p $(GENERATED_DOC)
	for table in $(notdir $(INTEGRATION_TABLES)); do \
		cmp -s $(INTEGRATION_BUILD)/$$table $(GENERATED_DOC)/$$table || cp $(INTEGRATION_BUILD)/$$table $(GENERATED_DOC)/$$table; \
	done
	@echo "integration-tables: $(INTEGRATION_TABLES)"

# ----------------------------------------------------------------------------
# Planted faults of the table scripts
# ----------------------------------------------------------------------------
# Each run must fail with its own line and write no table: a LEF cut short
# inside a pin, a pin with a shape but no layer, a misspelt statement, a pin
# off the outline and a LEF whose size is not the outline's.

PIN_CASES    := tests/cases/lef_pin_table
PIN_FAULTS   := $(INTEGRATION_BUILD)/faults
CASE_OUTLINE := $(PIN_CASES)/outline.def

pin_fault = python3 scripts/lef_pin_table.py --macro bin_demo --outline $(CASE_OUTLINE) \
	$(PIN_CASES)/$(1).lef $(PIN_FAULTS)/$(1).rst > $(PIN_FAULTS)/$(1).log 2>&1

lef-pin-table-faults:
	rm -rf $(PIN_FAULTS)
	mkdir -p $(PIN_FAULTS)
	@echo "== pin table: the good case"
	$(call pin_fault,good)
	grep -q 'bus\[3:0\]' $(PIN_FAULTS)/good.rst
	@echo "== pin table: LEF cut short inside a pin"
	! $(call pin_fault,truncated)
	grep '^lef_pin_table: FAIL .*truncated.lef:[0-9]*: PIN bus\[2\] has no END' $(PIN_FAULTS)/truncated.log
	test ! -e $(PIN_FAULTS)/truncated.rst
	@echo "== pin table: a pin without a layer"
	! $(call pin_fault,no_layer)
	grep '^lef_pin_table: FAIL .*no_layer.lef:[0-9]*: RECT of pin clock before any LAYER' $(PIN_FAULTS)/no_layer.log
	test ! -e $(PIN_FAULTS)/no_layer.rst
	@echo "== pin table: a statement the script does not know"
	! $(call pin_fault,unknown)
	grep "^lef_pin_table: FAIL .*unknown.lef:[0-9]*: cannot read 'DIRECTON INPUT ;' in pin reset_n" $(PIN_FAULTS)/unknown.log
	test ! -e $(PIN_FAULTS)/unknown.rst
	@echo "== pin table: a pin inside the outline"
	! $(call pin_fault,off_edge)
	grep '^lef_pin_table: FAIL pin reset_n lies on no edge of the outline' $(PIN_FAULTS)/off_edge.log
	test ! -e $(PIN_FAULTS)/off_edge.rst
	@echo "== pin table: SIZE other than the outline"
	! $(call pin_fault,wrong_size)
	grep '^lef_pin_table: FAIL SIZE 40 BY 30 is not the outline.s bounding box 40 by 40' $(PIN_FAULTS)/wrong_size.log
	test ! -e $(PIN_FAULTS)/wrong_size.rst
	@echo "lef-pin-table-faults: the script failed on every planted fault"

# The layout is changed after its sign-off by a report whose record of
# the DEF's hash no longer matches
integration-table-faults: lef-pin-table-faults
	@echo "== clock table: a layout changed after its sign-off"
	sed -E 's|("$(INTEGRATION_TOP_DEF)": ")[0-9a-f]{12}|\1000000000000|' $(INTEGRATION_TOP_REPORT) \
		> $(PIN_FAULTS)/report.json
	! cmp -s $(INTEGRATION_TOP_REPORT) $(PIN_FAULTS)/report.json
	! python3 scripts/integration_tables.py clocks --run $(INTEGRATION_RUN) --report $(PIN_FAULTS)/report.json \
		--layout $(INTEGRATION_TOP_DEF) $(PIN_FAULTS)/clocks.rst > $(PIN_FAULTS)/clocks.log 2>&1
	grep '^integration_tables: FAIL .*report.json read $(INTEGRATION_TOP_DEF) with sha256 000000000000' \
		$(PIN_FAULTS)/clocks.log
	test ! -e $(PIN_FAULTS)/clocks.rst
	@echo "integration-table-faults: the scripts failed on every planted fault"

# ============================================================================
# Reset timing
# ============================================================================
# The top's RTL through both resets and each alone in mid-traffic, with the
# edges at which each port stops and starts taking transfers. A run passes
# only on the bench's own PASS line.

RESET_TIMING_RUN   ?= $(INTEGRATION_BUILD)/reset_timing
RESET_TIMING_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")
RESET_TIMING_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

reset-timing: THREADS = 4
reset-timing:
	rm -rf $(RESET_TIMING_RUN)
	mkdir -p $(RESET_TIMING_RUN)
	printf '%s\n' $(abspath tb/bin_probe_pkg.sv $(RESET_TIMING_FILES) models/fakeregfile_128x64.sv \
		models/fakeram7_128x64.sv) $(RESET_TIMING_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(RESET_TIMING_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v $(RESET_TIMING_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		$(abspath tb/reset_timing_tb.sv) > $(RESET_TIMING_RUN)/sim.f
	status=0; \
	(cd $(RESET_TIMING_RUN) && timeout 600 $(call sim_run,sim.f,reset_timing_tb)) \
		> $(RESET_TIMING_RUN)/sim.log 2>&1 || status=1; \
	grep '^reset_timing:' $(RESET_TIMING_RUN)/sim.log; \
	grep -q '^reset_timing: PASS' $(RESET_TIMING_RUN)/sim.log || status=1; \
	exit $$status

# ============================================================================
# Scan shift of the routed netlists
# ============================================================================
# The project's shift check, on the netlists that the scan table is traced in

integration-scan-shift:
	$(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_top \
		SCAN_NETLISTS="$(INTEGRATION_TOP_NETLIST) $(INTEGRATION_TILE_NETLIST)" SCAN_RUN=$(INTEGRATION_BUILD)/scan_shift

# ----------------------------------------------------------------------------
# Planted fault of the reset timing
# ----------------------------------------------------------------------------
# prim_ready without its gate by the synchronized reset stays high until
# the distributed reset reaches its register, which the bench must refuse

RESET_TIMING_CASES := tests/cases/reset_timing
RESET_TIMING_FAULT := $(INTEGRATION_BUILD)/reset_timing_fault

reset-timing-fault:
	rm -rf $(RESET_TIMING_FAULT)
	mkdir -p $(RESET_TIMING_FAULT)/rtl
	sed -f $(RESET_TIMING_CASES)/ready_ungated.sed rtl/bin_input.sv > $(RESET_TIMING_FAULT)/rtl/bin_input.sv
	! cmp -s rtl/bin_input.sv $(RESET_TIMING_FAULT)/rtl/bin_input.sv
	! $(MAKE) --no-print-directory reset-timing RESET_TIMING_RUN=$(RESET_TIMING_FAULT)/run \
		RESET_TIMING_FILES="$(patsubst rtl/bin_input.sv,$(RESET_TIMING_FAULT)/rtl/bin_input.sv,$(RESET_TIMING_FILES))" \
		> $(RESET_TIMING_FAULT)/run.txt 2>&1
	grep '^reset_timing: FAIL prim_ready still high at edge [3-9]' $(RESET_TIMING_FAULT)/run.txt
	@echo "reset-timing-fault: the bench failed on the planted fault"
