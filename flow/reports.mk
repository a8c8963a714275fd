# ============================================================================
# reports.mk    Clock trees, tile feed points and IR drop maps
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

# Each routed level is read with its extracted SPEF. An empty SPEF estimates
# the wires from placement, as for TILE_CLOCK_DB=$(TILE_RESULTS)/4_cts.odb.
TILE_CLOCK_DB   ?= $(TILE_FINAL)/6_final.odb
TILE_CLOCK_SPEF ?= $(if $(filter %/6_final.odb,$(TILE_CLOCK_DB)),$(TILE_BUILD)/bin_tile.spef)
TOP_CLOCK_DB    ?= $(TOP_FINAL)/6_final.odb
TOP_CLOCK_SPEF  ?= $(if $(filter %/6_final.odb,$(TOP_CLOCK_DB)),$(TOP_BUILD)/bin_top.spef)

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
	! $(call clock_fault,CLOCK_DB=$(TILE_FINAL)/6_final.odb CLOCK_SPEF=$(TILE_BUILD)/bin_tile.spef \
		CLOCK_SDC=$(CLOCK_CASES)/stray_clock.sdc) > $(CLOCK_FAULTS)/no_sinks.txt 2>&1
	grep '^clock_report: FAIL stray_clk has no sinks' $(CLOCK_FAULTS)/no_sinks.txt
	@echo "== clock report: port register on the clock root"
	FAULT_IN=$(TILE_FINAL)/6_final.odb FAULT_OUT=$(abspath $(CLOCK_FAULTS))/early.odb \
		$(pnr_script) $(CLOCK_CASES)/plant_early_register.tcl > $(CLOCK_FAULTS)/plant_early.log 2>&1
	! $(call clock_fault,CLOCK_DB=$(CLOCK_FAULTS)/early.odb CLOCK_SPEF=$(TILE_BUILD)/bin_tile.spef \
		CLOCK_SDC=$(TILE_SDC)) > $(CLOCK_FAULTS)/early.txt 2>&1
	grep '^clock_report: FAIL core_clk port register offset' $(CLOCK_FAULTS)/early.txt
	@echo "== clock report: skew limit of 20 ps at slow"
	! $(call clock_fault,CLOCK_DB=$(TILE_FINAL)/6_final.odb CLOCK_SPEF=$(TILE_BUILD)/bin_tile.spef \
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

# ============================================================================
# Static IR drop maps
# ============================================================================
# One picture a level and rail from the sign-off's drop results, and a list
# of each rail's hot spots. Each limit is the level's locked ir_drop_pct.
# The supply is read from the VDD log, and IR_SUPPLY serves a log that
# states none.

IR_MAP_BUILD  := build/ir_maps
IR_MAP_IMAGES ?= doc/images
IR_SIGNOFF    ?= build/signoff
IR_TOP_RUN    ?= bin_top
IR_SUPPLY     ?= 0.7
TILE_IR_LIMIT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/bin_tile.limits.toml)
TOP_IR_LIMIT  ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/bin_top.limits.toml)
IR_MAP_LEFS   := $(TILE_VIEW_DIR)/bin_tile.lef $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef \
                 $(TOP_PLATFORM)/lef/fakeram7_128x64.lef

# $(call ir_map,LEVEL,RESULTS,DEF) is the script without its limit and outputs
ir_map = python3 scripts/ir_map.py --level $(1) --ir $(2) --def $(3) \
	$(addprefix --lef ,$(IR_MAP_LEFS)) --supply $(IR_SUPPLY)

.PHONY: ir-maps tile-ir-map top-ir-map ir-map-faults

ir-maps: tile-ir-map top-ir-map

tile-ir-map:
	$(call ir_map,bin_tile,$(IR_SIGNOFF)/bin_tile/ir,$(TILE_BUILD)/final.def) --limit $(TILE_IR_LIMIT) \
		--image-dir $(IR_MAP_IMAGES) --report $(IR_MAP_BUILD)/bin_tile.txt

# The top's cells fill only the channels and the strip below the tiles, so
# its map is drawn larger and with finer bins than the tile's.
top-ir-map:
	$(call ir_map,bin_top,$(IR_SIGNOFF)/$(IR_TOP_RUN)/ir,$(TOP_BUILD)/final.def) --limit $(TOP_IR_LIMIT) \
		--map-size 600 --bin 3 --image-dir $(IR_MAP_IMAGES) --report $(IR_MAP_BUILD)/bin_top.txt

# ----------------------------------------------------------------------------
# Planted faults of the drop maps
# ----------------------------------------------------------------------------
# Each run on the tile's results must fail with its own line: a table cut
# short inside a row, a log left from another run, the top's layout, a
# folder without results, and a limit below the measured drop.

IR_FAULTS      := $(IR_MAP_BUILD)/faults
IR_CASES       := tests/cases/ir_map
IR_TILE_RESULT := $(IR_SIGNOFF)/bin_tile/ir

ir_fault = $(call ir_map,bin_tile,$(IR_FAULTS)/$(1),$(2)) --limit $(3) \
	--image-dir $(IR_FAULTS)/$(1) --report $(IR_FAULTS)/$(1).txt > $(IR_FAULTS)/$(1).log 2>&1

ir-map-faults:
	rm -rf $(IR_FAULTS)
	mkdir -p $(IR_FAULTS)/truncated $(IR_FAULTS)/stale $(IR_FAULTS)/layout $(IR_FAULTS)/missing $(IR_FAULTS)/limit
	cp $(IR_TILE_RESULT)/VDD.log $(IR_TILE_RESULT)/VSS.log $(IR_TILE_RESULT)/VSS.voltage.csv $(IR_FAULTS)/truncated/
	sed -f $(IR_CASES)/cut_row.sed $(IR_TILE_RESULT)/VDD.voltage.csv > $(IR_FAULTS)/truncated/VDD.voltage.csv
	cp $(IR_TILE_RESULT)/*.voltage.csv $(IR_TILE_RESULT)/VSS.log $(IR_FAULTS)/stale/
	sed -f $(IR_CASES)/stale_log.sed $(IR_TILE_RESULT)/VDD.log > $(IR_FAULTS)/stale/VDD.log
	cp $(IR_TILE_RESULT)/*.voltage.csv $(IR_TILE_RESULT)/*.log $(IR_FAULTS)/layout/
	cp $(IR_TILE_RESULT)/*.voltage.csv $(IR_TILE_RESULT)/*.log $(IR_FAULTS)/limit/
	@echo "== drop maps: table cut short inside a row"
	! $(call ir_fault,truncated,$(TILE_BUILD)/final.def,$(TILE_IR_LIMIT))
	grep '^ir_map: FAIL bin_tile: $(IR_FAULTS)/truncated/VDD.voltage.csv:1000: cannot read' $(IR_FAULTS)/truncated.log
	test ! -e $(IR_FAULTS)/truncated.txt
	@echo "== drop maps: log of another run"
	! $(call ir_fault,stale,$(TILE_BUILD)/final.def,$(TILE_IR_LIMIT))
	grep "^ir_map: FAIL bin_tile: VDD: worst drop .* differs from the log's 3.000 mV" $(IR_FAULTS)/stale.log
	@echo "== drop maps: the tile's results on the top's layout"
	! $(call ir_fault,layout,$(TOP_BUILD)/final.def,$(TILE_IR_LIMIT))
	grep '^ir_map: FAIL bin_tile: VDD: .* instances are not in the DEF' $(IR_FAULTS)/layout.log
	@echo "== drop maps: no results"
	! $(call ir_fault,missing,$(TILE_BUILD)/final.def,$(TILE_IR_LIMIT))
	grep '^ir_map: FAIL bin_tile: cannot read $(IR_FAULTS)/missing/VDD.log' $(IR_FAULTS)/missing.log
	@echo "== drop maps: limit of 0.2%"
	! $(call ir_fault,limit,$(TILE_BUILD)/final.def,0.2)
	grep '^ir_map: FAIL bin_tile: worst drop on VDD, VSS exceeds 0.20%' $(IR_FAULTS)/limit.log
	grep '^ir_map: FAIL' $(IR_FAULTS)/limit.txt
	@echo "ir-map-faults: the script failed on every planted fault"

# ============================================================================
# Top abstract fitted to the L
# ============================================================================
# The abstract's obstructions are cut back to the outline, and a pin shape
# planted in the notch must fail the fitting.

TOP_DIE_AREA := $(shell sed -n "s/^export DIE_AREA *= *//p" flow/top/config.mk)

.PHONY: lef-outline-faults

lef-outline-faults:
	mkdir -p build/checks/lef_outline
	! python3 scripts/lef_outline.py --die "$(TOP_DIE_AREA)" tests/cases/lef_outline/pin_in_notch.lef \
		build/checks/lef_outline/pin_in_notch.lef > build/checks/lef_outline/pin_in_notch.txt
	grep -q 'FAIL 1 shapes lie outside the outline' build/checks/lef_outline/pin_in_notch.txt
	@echo "lef-outline-faults: the fitting failed on a pin in the notch"

# ============================================================================
# Worst paths of the top with clock arrivals
# ============================================================================
# Twenty worst paths into each clock at SS in func and capture, read from a
# sign-off run's layout and parasitics, with the clock network expanded.

PATHS_RUN ?= build/signoff/bin_top
PATHS_OUT ?= build/paths

# The sign-off run's database is read by the open timer that wrote it
PATHS_TIMER ?= openroad -exit -no_splash -no_init -threads 4

.PHONY: top-paths top-gate-enables

top-paths:
	mkdir -p $(PATHS_OUT)
	for mode in func capture; do \
		PATHS_RUN=$(abspath $(PATHS_RUN)) PATHS_CORNER=SS PATHS_MODE=$$mode PATHS_COUNT=20 \
			PATHS_REPORT=$(abspath $(PATHS_OUT))/$${mode}_SS \
			$(PATHS_TIMER) scripts/worst_paths.tcl > $(PATHS_OUT)/$${mode}_SS.log 2>&1 || exit 1; \
		python3 scripts/path_summary.py $(PATHS_OUT)/$${mode}_SS.core_clk $(PATHS_OUT)/$${mode}_SS.axi_clk \
			> $(PATHS_OUT)/$${mode}_SS.txt || exit 1; \
	done
	cat $(PATHS_OUT)/func_SS.txt


# Setup slack at SS of the clock gates whose enables cross the long arm:
# the distributor's arm gates, the record return's hub gates and the AXI
# stage's and slice's gates
PATHS_GATES ?= *u_distributor*u_gate*/ENA *u_return*u_hub_gate*/ENA *u_drainer.u_stage*gate*/ENA *u_drainer.u_slice*gate*/ENA

top-gate-enables:
	mkdir -p $(PATHS_OUT)
	PATHS_RUN=$(abspath $(PATHS_RUN)) PATHS_CORNER=SS PATHS_MODE=func PATHS_COUNT=1 \
		PATHS_REPORT=$(abspath $(PATHS_OUT))/gates_SS PATHS_GATES='$(PATHS_GATES)' \
		$(PATHS_TIMER) scripts/worst_paths.tcl > $(PATHS_OUT)/gates_SS.log 2>&1 \
		|| { tail -5 $(PATHS_OUT)/gates_SS.log; exit 1; }
	grep '^worst_paths: [0-9]* gate enables reported' $(PATHS_OUT)/gates_SS.log
	sort -k2 -n $(PATHS_OUT)/gates_SS.gates | head -20
