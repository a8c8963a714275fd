# ============================================================================
# checks.mk    Scan shift and reset simulations of both levels
# ============================================================================
# Runs from the repository root. Every run starts in an empty folder under
# build/checks, and a run that stops short or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

CHECK_BUILD   := build/checks
CHECK_TIMEOUT ?= 300
KIT_MODELS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS   := models/fakeregfile_128x64.sv models/fakeram7_128x64.sv

.PHONY: sim-checks sim-scan sim-scan-tile sim-scan-top scan-shift-run \
	sim-reset sim-reset-top sim-reset-tile sim-reset-top-final sim-check-faults

sim-checks: sim-scan sim-reset sim-reset-top-final

# ============================================================================
# Netlists
# ============================================================================
# Each level writes its netlist beside its DEF, so the DEF's rule makes it

build/bin_tile/bin_tile_gp.v: build/bin_tile/bin_tile_gp.def
build/bin_tile/bin_tile_placed.v: build/bin_tile/bin_tile_placed.def
build/bin_tile/final.v: build/bin_tile/final.def
build/bin_top/bin_top_gp.v: build/bin_top/bin_top_gp.def
build/bin_top/final.v: build/bin_top/final.def

# ============================================================================
# Cell models
# ============================================================================
# The kit models RVT cells only. The LVT and SLVT cells have the same
# functions, so they get the RVT models under their own suffix. The tap,
# filler and decap cells are empty modules.

CHECK_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v

$(CHECK_CELLS):
	mkdir -p $(@D)
	for vt in R L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
			$(foreach family,AO INVBUF OA SIMPLE,$(KIT_MODELS)/asap7sc7p5t_$(family)_RVT_TT_201020.v) \
			$(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/empty.v; \
	done > $@.part
	mv $@.part $@

# ============================================================================
# Scan shift
# ============================================================================
# Each chain is traced in the netlist for its length and polarity, and a
# random stream is shifted through every chain at once with scan_en high.
# Both levels are shifted in their final netlists. SCAN_TILE_STAGES can add
# the tile's earlier stages (gp, placed).

SCAN_TILE_STAGES ?= final
scan_tile_netlist_gp     := build/bin_tile/bin_tile_gp.v
scan_tile_netlist_placed := build/bin_tile/bin_tile_placed.v
scan_tile_netlist_final  := build/bin_tile/final.v
SCAN_TILE_NETLISTS := $(foreach stage,$(SCAN_TILE_STAGES),$(or $(scan_tile_netlist_$(stage)),\
	$(error SCAN_TILE_STAGES holds $(stage), not gp, placed or final)))

SCAN_TOP_NETLIST ?= build/bin_top/final.v
SCAN_TOP_TILE    ?= build/bin_tile/final.v

sim-scan: sim-scan-tile sim-scan-top

sim-scan-tile: $(CHECK_CELLS) $(SCAN_TILE_NETLISTS)
	@status=0; \
	$(foreach stage,$(SCAN_TILE_STAGES),echo "== bin_tile, $(scan_tile_netlist_$(stage))"; \
		$(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_tile \
			SCAN_NETLISTS=$(scan_tile_netlist_$(stage)) SCAN_RUN=$(CHECK_BUILD)/scan_tile_$(stage) || status=1;) \
	exit $$status

# The top's netlist holds the tile as an instance of a module that only the
# tile's own netlist defines
sim-scan-top: $(CHECK_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE)
	@echo "== bin_top, $(SCAN_TOP_NETLIST) with $(SCAN_TOP_TILE)"
	$(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_top \
		SCAN_NETLISTS="$(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE)" SCAN_RUN=$(CHECK_BUILD)/scan_top

# One run, on SCAN_LEVEL from SCAN_NETLISTS into SCAN_RUN
scan_top_sources = $(if $(filter bin_top,$(SCAN_LEVEL)),+define+SCAN_TOP $(abspath tb/bin_probe_pkg.sv $(SRAM_MODELS)))

scan-shift-run: $(CHECK_CELLS)
	rm -rf $(SCAN_RUN)
	mkdir -p $(SCAN_RUN)
	ls $(SCAN_NETLISTS) > /dev/null
	python3 scripts/check_scan_shift.py prepare --top $(SCAN_LEVEL) \
		$(addprefix --netlist ,$(SCAN_NETLISTS)) --out $(SCAN_RUN)
	printf '%s\n' $(scan_top_sources) $(abspath tb/scan_shift_tb.sv $(CHECK_CELLS) $(SCAN_NETLISTS)) > $(SCAN_RUN)/sim.f
	status=0; \
	(cd $(SCAN_RUN) && timeout $(CHECK_TIMEOUT) $(call sim_check_run,sim.f,scan_shift_tb,$(sim_gate_options) \
		+stimulus=stimulus.txt +outputs=outputs.txt)) > $(SCAN_RUN)/sim.log 2>&1 \
		|| { status=1; echo "scan shift: the simulation failed"; tail -5 $(SCAN_RUN)/sim.log; }; \
	python3 scripts/check_scan_shift.py compare --out $(SCAN_RUN) || status=1; \
	exit $$status

# ============================================================================
# Reset from unknown
# ============================================================================
# The top with both resets, then each alone, and the tile with its one
# reset. The top runs from its RTL and from its final netlist with the
# tile's, the tile from its final netlist. A run passes only on the bench's
# own PASS line.

RESET_TOP_RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")
RESET_TOP_NETLIST   ?= build/bin_top/final.v
RESET_TOP_TILE      ?= build/bin_tile/final.v
RESET_TILE_NETLIST  ?= build/bin_tile/final.v
RESET_TOP_RUN       ?= $(CHECK_BUILD)/reset_top
RESET_TOP_FINAL_RUN ?= $(CHECK_BUILD)/reset_top_final
RESET_TILE_RUN      ?= $(CHECK_BUILD)/reset_tile

# $(call reset_run,RUN,BENCH,OPTIONS,OUTPUTS) runs the bench on RUN/sim.f
# and shows the bench's lines and those of the OUTPUTS
reset_run = status=0; \
	(cd $(1) && timeout $(CHECK_TIMEOUT) $(call sim_check_run,sim.f,$(2),$(3))) > $(1)/sim.log 2>&1 \
		|| { status=1; echo "reset check: the simulation failed"; tail -5 $(1)/sim.log; }; \
	grep -E '^(reset_check|$(4))' $(1)/sim.log; \
	grep -q '^reset_check: PASS' $(1)/sim.log || status=1; \
	exit $$status

sim-reset: sim-reset-top sim-reset-tile

# The RTL instantiates the kit's clock gate and the test-mode selects,
# which the kit models
sim-reset-top:
	rm -rf $(RESET_TOP_RUN)
	mkdir -p $(RESET_TOP_RUN)
	printf '%s\n' $(abspath tb/bin_probe_pkg.sv $(RESET_TOP_RTL) $(SRAM_MODELS)) \
		$(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
		$(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(abspath tb/reset_monitor.sv tb/reset_check_tb.sv) \
		> $(RESET_TOP_RUN)/sim.f
	$(call reset_run,$(RESET_TOP_RUN),reset_check_tb,,output|prim_|m_axi_)

sim-reset-top-final: $(CHECK_CELLS) $(RESET_TOP_NETLIST) $(RESET_TOP_TILE)
	rm -rf $(RESET_TOP_FINAL_RUN)
	mkdir -p $(RESET_TOP_FINAL_RUN)
	ls $(RESET_TOP_NETLIST) $(RESET_TOP_TILE) > /dev/null
	printf '%s\n' $(abspath tb/bin_probe_pkg.sv $(SRAM_MODELS) $(CHECK_CELLS) $(RESET_TOP_NETLIST) $(RESET_TOP_TILE) \
		tb/reset_monitor.sv tb/reset_check_tb.sv) > $(RESET_TOP_FINAL_RUN)/sim.f
	$(call reset_run,$(RESET_TOP_FINAL_RUN),reset_check_tb,$(sim_gate_options),output|prim_|m_axi_)

sim-reset-tile: $(CHECK_CELLS) $(RESET_TILE_NETLIST)
	rm -rf $(RESET_TILE_RUN)
	mkdir -p $(RESET_TILE_RUN)
	ls $(RESET_TILE_NETLIST) > /dev/null
	printf '%s\n' $(abspath $(CHECK_CELLS) $(RESET_TILE_NETLIST) tb/reset_monitor.sv tb/reset_check_tile_tb.sv) \
		> $(RESET_TILE_RUN)/sim.f
	$(call reset_run,$(RESET_TILE_RUN),reset_check_tile_tb,$(sim_gate_options),output|bc_|rec_)

# ============================================================================
# Planted faults
# ============================================================================
# Each check must fail on a deliberate bad input from tests/cases. The
# target fails if a check passes on any of them, or fails for another
# reason than the one planted. The netlists are prerequisites of this
# target, so the runs in a sub-make take them as they stand (make -o) and
# start no layout stage.

CHECK_FAULTS := $(CHECK_BUILD)/faults
SCAN_CASES   := tests/cases/scan_shift
RESET_CASES  := tests/cases/reset_check

sim-check-faults: $(CHECK_CELLS) $(scan_tile_netlist_gp) $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE) \
		$(RESET_TOP_NETLIST) $(RESET_TOP_TILE) $(RESET_TILE_NETLIST)
	rm -rf $(CHECK_FAULTS)
	mkdir -p $(CHECK_FAULTS)
	@echo "== scan shift: the tile's chains 2 and 5 crossed at their 100th flop"
	python3 $(SCAN_CASES)/plant_fault.py cross --netlist $(scan_tile_netlist_gp) --top bin_tile \
		--chains 2 5 --depth 100 --out $(CHECK_FAULTS)/crossed.v
	! $(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_tile SCAN_NETLISTS=$(CHECK_FAULTS)/crossed.v \
		SCAN_RUN=$(CHECK_FAULTS)/crossed > $(CHECK_FAULTS)/crossed.txt 2>&1
	grep -E '^chain  2 .*FAIL  trace: chain reaches scan_out\[5\].*shows scan_in\[5\]' $(CHECK_FAULTS)/crossed.txt
	grep -E '^chain  5 .*FAIL  trace: chain reaches scan_out\[2\].*shows scan_in\[2\]' $(CHECK_FAULTS)/crossed.txt
	@echo "== scan shift: the top's chains 65 and 66 crossed at their 100th flop"
	python3 $(SCAN_CASES)/plant_fault.py cross --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_TOP_TILE) --top bin_top \
		--chains 65 66 --depth 100 --out $(CHECK_FAULTS)/top_crossed.v
	! $(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_top \
		SCAN_NETLISTS="$(CHECK_FAULTS)/top_crossed.v $(SCAN_TOP_TILE)" SCAN_RUN=$(CHECK_FAULTS)/top_crossed \
		> $(CHECK_FAULTS)/top_crossed.txt 2>&1
	grep -E '^chain 65 .*FAIL  trace: chain reaches scan_out\[66\].*shows scan_in\[66\]' $(CHECK_FAULTS)/top_crossed.txt
	grep -E '^chain 66 .*FAIL  trace: chain reaches scan_out\[65\].*shows scan_in\[65\]' $(CHECK_FAULTS)/top_crossed.txt
	@echo "== scan shift: one clock gate of the tile without its test enable"
	python3 $(SCAN_CASES)/plant_fault.py gate --netlist $(scan_tile_netlist_gp) --out $(CHECK_FAULTS)/gate.v
	! $(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_tile SCAN_NETLISTS=$(CHECK_FAULTS)/gate.v \
		SCAN_RUN=$(CHECK_FAULTS)/gate > $(CHECK_FAULTS)/gate.txt 2>&1
	grep -E '^chain .*FAIL  shift: .*unknown in' $(CHECK_FAULTS)/gate.txt
	! grep -q 'trace:' $(CHECK_FAULTS)/gate.txt
	@echo "== scan shift: chain 3 of the tile expected one flop longer than it is"
	$(MAKE) --no-print-directory scan-shift-run SCAN_LEVEL=bin_tile SCAN_NETLISTS=$(scan_tile_netlist_gp) \
		SCAN_RUN=$(CHECK_FAULTS)/length > $(CHECK_FAULTS)/length_good.txt 2>&1
	python3 $(SCAN_CASES)/plant_fault.py length --trace $(CHECK_FAULTS)/length/chains.json --chain 3 --by 1 \
		--out $(CHECK_FAULTS)/length/chains.json
	! python3 scripts/check_scan_shift.py compare --out $(CHECK_FAULTS)/length > $(CHECK_FAULTS)/length.txt
	grep -E '^chain  3 .*FAIL  shift: .*shows scan_in\[3\]( inverted)? after [0-9]+ cycles' $(CHECK_FAULTS)/length.txt
	@echo "== reset: the top's m_axi_awvalid register without reset"
	mkdir -p $(CHECK_FAULTS)/rtl
	sed -f $(RESET_CASES)/aw_valid_no_reset.sed rtl/bin_drainer_slice.sv > $(CHECK_FAULTS)/rtl/bin_drainer_slice.sv
	! cmp -s rtl/bin_drainer_slice.sv $(CHECK_FAULTS)/rtl/bin_drainer_slice.sv
	! $(MAKE) --no-print-directory sim-reset-top RESET_TOP_RUN=$(CHECK_FAULTS)/reset_top \
		RESET_TOP_RTL="$(patsubst rtl/bin_drainer_slice.sv,$(CHECK_FAULTS)/rtl/bin_drainer_slice.sv,$(RESET_TOP_RTL))" \
		> $(CHECK_FAULTS)/reset_top.txt 2>&1
	grep -E '^m_axi_awvalid .*FAIL' $(CHECK_FAULTS)/reset_top.txt
	grep -E '^reset_check: FAIL' $(CHECK_FAULTS)/reset_top.txt
	@echo "== reset: the tile netlist's rec_valid register holds its value"
	python3 $(RESET_CASES)/plant_hold.py --netlist $(RESET_TILE_NETLIST) --top bin_tile --port rec_valid \
		--out $(CHECK_FAULTS)/hold.v
	! $(MAKE) --no-print-directory sim-reset-tile RESET_TILE_NETLIST=$(CHECK_FAULTS)/hold.v \
		RESET_TILE_RUN=$(CHECK_FAULTS)/reset_tile > $(CHECK_FAULTS)/reset_tile.txt 2>&1
	grep -E '^rec_valid .*FAIL' $(CHECK_FAULTS)/reset_tile.txt
	grep -E '^reset_check: FAIL' $(CHECK_FAULTS)/reset_tile.txt
	@echo "== reset: the top netlist's aw_valid register holds its value"
	python3 $(RESET_CASES)/plant_register_hold.py --netlist $(RESET_TOP_NETLIST) --top bin_top \
		--register 'u_drainer.u_slice.aw_valid$$_*' --out $(CHECK_FAULTS)/top_hold.v
	! $(MAKE) --no-print-directory -o $(RESET_TOP_TILE) sim-reset-top-final RESET_TOP_NETLIST=$(CHECK_FAULTS)/top_hold.v \
		RESET_TOP_FINAL_RUN=$(CHECK_FAULTS)/reset_top_final > $(CHECK_FAULTS)/reset_top_final.txt 2>&1
	grep -E '^m_axi_awvalid .*FAIL' $(CHECK_FAULTS)/reset_top_final.txt
	grep -E '^reset_check: FAIL' $(CHECK_FAULTS)/reset_top_final.txt
	@echo "sim-check-faults: every check failed on its planted fault"
