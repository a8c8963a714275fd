# ============================================================================
# reports.mk    Clock tree reports and tile feed points
# ============================================================================
# Runs from the repository root, after tile.mk and top.mk. No target here
# depends on a flow result, so none of them starts the layout flow. A
# missing database fails the report instead.

ifndef pnr_script
include tools/tools.mk
endif

REPORT_BUILD   := build/clock_report
REPORT_THREADS ?= 4
REPORT_CORNERS := slow typical fast

.PHONY: tile-clocks top-clocks clock-report-faults tile-sources tile-sources-faults

# ============================================================================
# Clock trees, one session a corner
# ============================================================================
# Each limit is a list of [CORNER:][CLOCK=]PS entries. Port registers must
# sit within 30 ps of the mean arrival at every corner. The other limits
# are set on the command line, e.g. CLOCK_MAX_SKEW='slow:core_clk=45'.

CLOCK_MAX_SKEW        ?=
CLOCK_MAX_PORT_SKEW   ?=
CLOCK_MAX_PORT_OFFSET ?= 30
CLOCK_MAX_INSERTION   ?=

# The routed tile is read with its extracted SPEF. An empty SPEF estimates
# the wires from placement, as for TILE_CLOCK_DB=$(TILE_RESULTS)/4_cts.odb.
TILE_CLOCK_DB   ?= $(TILE_RESULTS)/6_final.odb
TILE_CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(TILE_CLOCK_DB)),$(TILE_BUILD)/bin_tile.spef)
TOP_CLOCK_DB    ?= $(TOP_RESULTS)/4_cts.odb
TOP_CLOCK_SPEF  ?=

clock_limits = CLOCK_MAX_SKEW='$(CLOCK_MAX_SKEW)' CLOCK_MAX_PORT_SKEW='$(CLOCK_MAX_PORT_SKEW)' \
	CLOCK_MAX_PORT_OFFSET='$(CLOCK_MAX_PORT_OFFSET)' CLOCK_MAX_INSERTION='$(CLOCK_MAX_INSERTION)'

# $(call clock_report,ENV,OUT) runs every corner into OUT_CORNER.txt and
# fails if any corner fails or ends without its PASS line
clock_report = mkdir -p $(REPORT_BUILD); status=0; \
	for corner in $(REPORT_CORNERS); do \
	  report=$(2)_$$corner.txt; \
	  $(1) CLOCK_CORNER=$$corner $(clock_limits) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(pnr_script) scripts/clock_report.tcl > $$report 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q '^clock_report: PASS' $$report; then status=1; fi; \
	  if grep -q '^clock_report: ' $$report; then sed -n '/^clock_report: /,$$p' $$report; \
	  else tail -5 $$report; fi; \
	done; \
	exit $$status

tile-clocks: THREADS = $(REPORT_THREADS)
tile-clocks:
	@$(call clock_report,CLOCK_DB=$(TILE_CLOCK_DB) CLOCK_SPEF=$(TILE_CLOCK_SPEF) \
		CLOCK_RC=flow/tile/set_rc.tcl CLOCK_SDC=$(TILE_SDC),$(REPORT_BUILD)/bin_tile_$(basename $(notdir $(TILE_CLOCK_DB))))

# The SRAMs have a typical view only, which serves every corner under the
# SDC's derate. Each tile is timed by its own view of the corner.
top-clocks: THREADS = $(REPORT_THREADS)
top-clocks:
	@$(call clock_report,CLOCK_DB=$(TOP_CLOCK_DB) CLOCK_SPEF=$(TOP_CLOCK_SPEF) \
		CLOCK_RC=flow/top/set_rc.tcl CLOCK_SDC=$(TOP_SDC) CLOCK_TILES=bin_tile \
		CLOCK_LIBS="$(TOP_SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_$$corner.lib",$(REPORT_BUILD)/bin_top_$(basename $(notdir $(TOP_CLOCK_DB))))

# ----------------------------------------------------------------------------
# Planted faults of the clock report
# ----------------------------------------------------------------------------
# Each run must fail with its own line: the placed tile before its tree, a
# clock on a pin that reaches no register, a port register moved onto the
# clock root, and a skew limit below the routed tile's skew.

CLOCK_FAULTS := $(REPORT_BUILD)/faults
CLOCK_CASES  := tests/cases/clock_report

clock_fault = CLOCK_CORNER=slow CLOCK_RC=flow/tile/set_rc.tcl CLOCK_MAX_PORT_OFFSET=30 \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) $(1) $(pnr_script) scripts/clock_report.tcl

clock-report-faults: THREADS = $(REPORT_THREADS)
clock-report-faults:
	rm -rf $(CLOCK_FAULTS)
	mkdir -p $(CLOCK_FAULTS)
	@echo "== clock report: placed tile, no tree"
	! $(call clock_fault,CLOCK_DB=$(TILE_RESULTS)/3_place.odb CLOCK_SDC=$(TILE_SDC)) > $(CLOCK_FAULTS)/no_tree.txt 2>&1
	grep '^clock_report: FAIL core_clk has no tree' $(CLOCK_FAULTS)/no_tree.txt
	@echo "== clock report: clock without sinks"
	! $(call clock_fault,CLOCK_DB=$(TILE_RESULTS)/6_final.odb CLOCK_SPEF=$(TILE_BUILD)/bin_tile.spef \
		CLOCK_SDC=$(CLOCK_CASES)/stray_clock.sdc) > $(CLOCK_FAULTS)/no_sinks.txt 2>&1
	grep '^clock_report: FAIL stray_clk has no sinks' $(CLOCK_FAULTS)/no_sinks.txt
	@echo "== clock report: port register on the clock root"
	FAULT_IN=$(TILE_RESULTS)/6_final.odb FAULT_OUT=$(abspath $(CLOCK_FAULTS))/early.odb \
		$(pnr_script) $(CLOCK_CASES)/plant_early_register.tcl > $(CLOCK_FAULTS)/plant_early.log 2>&1
	! $(call clock_fault,CLOCK_DB=$(CLOCK_FAULTS)/early.odb CLOCK_SPEF=$(TILE_BUILD)/bin_tile.spef \
		CLOCK_SDC=$(TILE_SDC)) > $(CLOCK_FAULTS)/early.txt 2>&1
	grep '^clock_report: FAIL core_clk port register offset' $(CLOCK_FAULTS)/early.txt
	@echo "== clock report: skew limit of 20 ps at slow"
	! $(call clock_fault,CLOCK_DB=$(TILE_RESULTS)/6_final.odb CLOCK_SPEF=$(TILE_BUILD)/bin_tile.spef \
		CLOCK_SDC=$(TILE_SDC) CLOCK_MAX_SKEW=slow:core_clk=20) > $(CLOCK_FAULTS)/skew.txt 2>&1
	grep '^clock_report: FAIL core_clk skew' $(CLOCK_FAULTS)/skew.txt
	@echo "clock-report-faults: the report failed on every planted fault"

# ============================================================================
# Feed points of the tile's drop analysis
# ============================================================================
# The tile is fed only where the top's M7 straps cross its M6 pins. The
# points come from the top's settings and grid script and the tile's pins,
# from its routed DEF or else its LEF. TILE_SOURCES_TOP names a top DEF
# with its grid, which then must hold a via at every point and no other.

TILE_SOURCES      := $(TILE_BUILD)/tile_sources.toml
TILE_SOURCES_PINS ?= $(firstword $(wildcard $(TILE_BUILD)/final.def) $(TILE_BUILD)/bin_tile.lef)
TILE_SOURCES_TOP  ?=

tile-sources:
	python3 scripts/tile_sources.py --config flow/top/config.mk --pdn flow/top/pdn.tcl \
		$(if $(TILE_SOURCES_TOP),--top-def $(TILE_SOURCES_TOP)) $(TILE_SOURCES_PINS) $(TILE_SOURCES)

# Pins cut short and shifted between the straps must stop the script
SOURCES_FAULTS := build/tile_sources/faults

tile-sources-faults:
	rm -rf $(SOURCES_FAULTS)
	mkdir -p $(SOURCES_FAULTS)
	@echo "== tile feed points: pins between the straps"
	! python3 scripts/tile_sources.py tests/cases/tile_sources/shifted_pins.def \
		$(SOURCES_FAULTS)/shifted.toml > $(SOURCES_FAULTS)/shifted.txt 2>&1
	grep '^tile_sources: FAIL no VDD pin of u_tile0 on M6 meets a VDD M7 strap' $(SOURCES_FAULTS)/shifted.txt
	test ! -e $(SOURCES_FAULTS)/shifted.toml
	@echo "tile-sources-faults: the script stopped on the planted fault"
