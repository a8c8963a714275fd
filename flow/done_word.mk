# ============================================================================
# done_word.mk    Planted fault in the done word's pool fields
# ============================================================================
# Runs from the repository root. The fault is applied to a copy of the
# sources of its own, so rtl/ is never touched.

ifndef sim_check_run
include tools/tools.mk
endif

.PHONY: done-word-fault

DONE_FAULT_BUILD   := build/done_word_fault
DONE_FAULT_SRC     := $(DONE_FAULT_BUILD)/src
DONE_FAULT_CASE    := tests/cases/done_word/chunks_taken_off_by_one.patch
DONE_FAULT_TEST    := pool_exact
DONE_FAULT_TIMEOUT ?= 120

# Every file of the top's design and bench, taken from the copy
DONE_FAULT_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")
DONE_FAULT_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['bench']['files']))")
DONE_FAULT_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DONE_FAULT_FILES := $(addprefix $(abspath $(DONE_FAULT_SRC))/,$(filter %_pkg.sv,$(DONE_FAULT_BENCH)) $(DONE_FAULT_RTL) \
	models/fakeregfile_128x64.sv models/fakeram7_128x64.sv) \
	$(DONE_FAULT_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(DONE_FAULT_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(DONE_FAULT_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(addprefix $(abspath $(DONE_FAULT_SRC))/,$(filter-out %_pkg.sv,$(DONE_FAULT_BENCH)))

# ============================================================================
# Done-word fault
# ============================================================================
# The copy runs the test once as it stands, where it must pass, and once
# with the fault, where both the check of every pass and the test's own
# check must report the pool fields and the run must end in BENCH FAIL.
# The bench ends its run with $finish either way, so only its lines are
# judged, and a run cut short by the timeout prints neither verdict.

DONE_FAULT_PASS_LINE   := ^ERROR at [0-9.]+ ns: pass [0-9]+: done word [0-9a-f]{16} has pool used up [01] and chunks taken [0-9]+, expected [01] and [0-9]+
DONE_FAULT_DIRECT_LINE := ^ERROR at [0-9.]+ ns: $(DONE_FAULT_TEST): pass [0-9]+ done word [0-9a-f]{16} has overflow [01], pool used up [01], chunks taken [0-9]+, expected
DONE_FAULT_FAIL_LINE   := ^BENCH FAIL \([0-9]+ errors, [0-9]+ passes checked\)$$

done-word-fault:
	rm -rf $(DONE_FAULT_BUILD)
	mkdir -p $(DONE_FAULT_SRC) $(DONE_FAULT_BUILD)/clean $(DONE_FAULT_BUILD)/fault
	cp -r rtl tb models formal $(DONE_FAULT_SRC)/
	printf '%s\n' $(DONE_FAULT_FILES) > $(DONE_FAULT_BUILD)/sim.f

	# Sources as they stand
	cd $(DONE_FAULT_BUILD)/clean && timeout $(DONE_FAULT_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(DONE_FAULT_TEST)) > sim.log 2>&1
	tail -n 1 $(DONE_FAULT_BUILD)/clean/sim.log | grep -q '^BENCH PASS$$'

	# Planted fault
	patch -d $(DONE_FAULT_SRC) -p1 -s -F 0 --no-backup-if-mismatch -r - < $(DONE_FAULT_CASE)
	-cd $(DONE_FAULT_BUILD)/fault && timeout $(DONE_FAULT_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(DONE_FAULT_TEST)) > sim.log 2>&1
	grep -E -m 1 '$(DONE_FAULT_PASS_LINE)' $(DONE_FAULT_BUILD)/fault/sim.log
	grep -E -m 1 '$(DONE_FAULT_DIRECT_LINE)' $(DONE_FAULT_BUILD)/fault/sim.log
	grep -E '$(DONE_FAULT_FAIL_LINE)' $(DONE_FAULT_BUILD)/fault/sim.log
	@echo "done-word-fault: the done-word checks failed on $(notdir $(DONE_FAULT_CASE))"
