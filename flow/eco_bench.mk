# ============================================================================
# eco_bench.mk    Planted fault in the release 1.2 done word
# ============================================================================
# Runs from the repository root. The fault is applied after the patches of
# eco/ to a copy of its own, so build/eco/src is never touched.

ifndef sim_check_run
include tools/tools.mk
endif

ifndef ECO_PATCHES
include flow/eco.mk
endif

.PHONY: eco-bench-fault

ECO_FAULT_BUILD   := build/eco_fault
ECO_FAULT_SRC     := $(ECO_FAULT_BUILD)/src
ECO_FAULT_CASE    := tests/cases/eco_done_word/chunks_taken_off_by_one.patch
ECO_FAULT_TEST    := pool_exact
ECO_FAULT_TIMEOUT ?= 120

# Every file of the ECO's design and bench, taken from the copy
ECO_FAULT_RTL   := $(shell python3 -c "import json, os; print(' '.join('rtl/' + os.path.basename(f) for f in json.load(open('designs/bin_top_eco.json'))['files']))")
ECO_FAULT_BENCH := $(shell python3 -c "import json, os; print(' '.join('tb/' + os.path.basename(f) for f in json.load(open('designs/bin_top_eco.json'))['bench']['files']))")
ECO_FAULT_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ECO_FAULT_FILES := $(addprefix $(abspath $(ECO_FAULT_SRC))/,$(filter %_pkg.sv,$(ECO_FAULT_BENCH)) $(ECO_FAULT_RTL) \
	models/fakeregfile_128x64.sv models/fakeram7_128x64.sv) \
	$(ECO_FAULT_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO_FAULT_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(ECO_FAULT_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(addprefix $(abspath $(ECO_FAULT_SRC))/,$(filter-out %_pkg.sv,$(ECO_FAULT_BENCH)))

# ============================================================================
# Done-word fault
# ============================================================================
# The copy runs the test once as patched, where it must pass, and once with
# the fault, where both the check of every pass and the test's own check
# must report the pool fields and the run must end in BENCH FAIL. The bench
# ends its run with $finish either way, so only its lines are judged, and a
# run cut short by the timeout prints neither verdict.

ECO_FAULT_PASS_LINE   := ^ERROR at [0-9.]+ ns: pass [0-9]+: done word [0-9a-f]{16} has pool used up [01] and chunks taken [0-9]+, expected [01] and [0-9]+
ECO_FAULT_DIRECT_LINE := ^ERROR at [0-9.]+ ns: $(ECO_FAULT_TEST): pass [0-9]+ done word [0-9a-f]{16} has overflow [01], pool used up [01], chunks taken [0-9]+, expected
ECO_FAULT_FAIL_LINE   := ^BENCH FAIL \([0-9]+ errors, [0-9]+ passes checked\)$$

eco-bench-fault:
	rm -rf $(ECO_FAULT_BUILD)
	mkdir -p $(ECO_FAULT_SRC) $(ECO_FAULT_BUILD)/clean $(ECO_FAULT_BUILD)/fault
	cp -r rtl tb models formal $(ECO_FAULT_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_FAULT_SRC) -p1 -s -F 0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_FAULT_FILES) > $(ECO_FAULT_BUILD)/sim.f

	# Patched copy
	cd $(ECO_FAULT_BUILD)/clean && timeout $(ECO_FAULT_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(ECO_FAULT_TEST)) > sim.log 2>&1
	tail -n 1 $(ECO_FAULT_BUILD)/clean/sim.log | grep -q '^BENCH PASS$$'

	# Planted fault
	patch -d $(ECO_FAULT_SRC) -p1 -s -F 0 --no-backup-if-mismatch -r - < $(ECO_FAULT_CASE)
	-cd $(ECO_FAULT_BUILD)/fault && timeout $(ECO_FAULT_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(ECO_FAULT_TEST)) > sim.log 2>&1
	grep -E -m 1 '$(ECO_FAULT_PASS_LINE)' $(ECO_FAULT_BUILD)/fault/sim.log
	grep -E -m 1 '$(ECO_FAULT_DIRECT_LINE)' $(ECO_FAULT_BUILD)/fault/sim.log
	grep -E '$(ECO_FAULT_FAIL_LINE)' $(ECO_FAULT_BUILD)/fault/sim.log
	@echo "eco-bench-fault: the done-word checks failed on $(notdir $(ECO_FAULT_CASE))"
