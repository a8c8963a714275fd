# ============================================================================
# reset_defects.mk    Reset hazard bench of the top and its repair faults
# ============================================================================
# Runs from the repository root, each run in an empty folder under
# build/mutant_tests. A fault is applied to a copy of the sources of its
# own, so rtl/ and tb/ are never touched. A run that stops short, crashes
# or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

RESET_DEFECTS_BUILD   := build/mutant_tests
RESET_DEFECTS_CASES   := tests/cases/reset_defects
RESET_DEFECTS_TIMEOUT ?= 400
RESET_DEFECTS_THREADS ?= 2
RESET_DEFECTS_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_DEFECTS_PATCH   := patch -p1 -s -F 0 --no-backup-if-mismatch -r -

RESET_DEFECTS_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")

# Runs of each group, as its closing line must count them
RESET_DEFECTS_GROUPS := segment_hang:1608 short_hold:12 late_reset:403 valids_in_reset:12 least_hold:15

# Packages, kit cells, SRAM models and design, all from SRC, then the bench
# $(call reset_defects_sources,SRC)
reset_defects_sources = $(abspath $(addprefix $(1)/,tb/bin_probe_pkg.sv tb/bin_tb_pkg.sv tb/bin_ref_pkg.sv \
	models/fakeregfile_128x64.sv models/fakeram7_128x64.sv)) \
	$(RESET_DEFECTS_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RESET_DEFECTS_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(RESET_DEFECTS_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(abspath $(addprefix $(1)/,$(RESET_DEFECTS_RTL) tb/bin_axi_l2.sv tb/bin_tb_reset_defects.sv))

# The bench on the sources of SRC in the empty folder RUN, with EXTRA as
# plusargs; the status is left in $$status
# $(call reset_defects_run,SRC,RUN,EXTRA)
define reset_defects_run
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(call reset_defects_sources,$(1)) > $(2)/sim.f
	status=0; \
	(cd $(2) && timeout $(RESET_DEFECTS_TIMEOUT) $(call sim_check_run,sim.f,bin_tb_reset_defects,$(3))) \
		> $(2)/sim.log 2>&1 || status=1
endef

.PHONY: bench-reset-defects reset-defects-faults

bench-reset-defects reset-defects-faults: SIM_CHECK_THREADS := $(RESET_DEFECTS_THREADS)

# ============================================================================
# Reset hazard bench
# ============================================================================
# Core resets as the drainer takes a segment, resets of two core edges on
# the idle unit, short resets at the end of a recovery, fabric resets with
# a write waiting, and resets of the least legal hold in traffic. Every
# group must count all of its runs without an error.

RESET_DEFECTS_SRC ?= .
RESET_DEFECTS_RUN ?= $(RESET_DEFECTS_BUILD)/bench_reset_defects

bench-reset-defects:
	$(call reset_defects_run,$(RESET_DEFECTS_SRC),$(RESET_DEFECTS_RUN),); \
	grep -E '^(INFO: (check|late_reset|[0-9]+ runs)|ERROR|BENCH)' $(RESET_DEFECTS_RUN)/sim.log; \
	tail -n 1 $(RESET_DEFECTS_RUN)/sim.log | grep -qx 'BENCH PASS' || status=1; \
	grep -qE '^INFO: 2050 runs, [0-9]+ resets, [0-9]+ passes checked, ' $(RESET_DEFECTS_RUN)/sim.log || status=1; \
	for group in $(RESET_DEFECTS_GROUPS); do \
		grep -qx "INFO: check $${group%%:*}, $${group##*:} runs, 0 errors" $(RESET_DEFECTS_RUN)/sim.log || status=1; \
	done; \
	! grep -qE '^(BENCH FAIL|ERROR at |MISMATCH )' $(RESET_DEFECTS_RUN)/sim.log || status=1; \
	exit $$status

# ============================================================================
# Repairs taken back one at a time
# ============================================================================
# Each patch restores the old logic of one repair on a copy of the sources.
# The bench runs only the group that the repair answers, which must fail
# with its own kind of error line and close with BENCH FAIL, and not by its
# watchdog or the timeout.

RESET_DEFECTS_FAULTS := $(RESET_DEFECTS_BUILD)/reset_defects_faults

# Patch, group and the error line that the group must print
RESET_DEFECTS_CASE_segment_hang    := drain_hold
RESET_DEFECTS_LINE_segment_hang    := segment_hang: record of [259] words, core_rst_n low (2|16) core edges from [0-9.]+ ns after the primitive: prim_ready still low 400 core cycles after the release of core_rst_n
RESET_DEFECTS_CASE_short_hold      := ready_mask
RESET_DEFECTS_LINE_short_hold      := short_hold: .*: prim_ready high at core edge [3-9] after
RESET_DEFECTS_CASE_late_reset      := request_wait
RESET_DEFECTS_LINE_late_reset      := late_reset: .*: pass of tag 0: no done word after [0-9]+ core cycles, 0 bursts
RESET_DEFECTS_CASE_valids_in_reset := valids_gate
RESET_DEFECTS_LINE_valids_in_reset := valids_in_reset: .*: awvalid 1 wvalid 1 1 ps after

# $(call reset_defects_fault,GROUP)
define reset_defects_fault
	rm -rf $(RESET_DEFECTS_FAULTS)/$(1)
	mkdir -p $(RESET_DEFECTS_FAULTS)/$(1)/src
	cp -r rtl tb models $(RESET_DEFECTS_FAULTS)/$(1)/src/
	$(RESET_DEFECTS_PATCH) -d $(RESET_DEFECTS_FAULTS)/$(1)/src < $(RESET_DEFECTS_CASES)/$(RESET_DEFECTS_CASE_$(1)).patch
	! diff -rq rtl $(RESET_DEFECTS_FAULTS)/$(1)/src/rtl > /dev/null
	$(call reset_defects_run,$(RESET_DEFECTS_FAULTS)/$(1)/src,$(RESET_DEFECTS_FAULTS)/$(1)/run,+test=$(1)); \
	echo "$(1): bench exit status $$status"; \
	test $$status -eq 0
	! grep -q 'BENCH FAIL (watchdog)' $(RESET_DEFECTS_FAULTS)/$(1)/run/sim.log
	tail -n 1 $(RESET_DEFECTS_FAULTS)/$(1)/run/sim.log | grep -E '^BENCH FAIL \([0-9]+ errors, [0-9]+ runs\)$$'
	grep -E '^INFO: check $(1), $(word 2,$(subst :, ,$(filter $(1):%,$(RESET_DEFECTS_GROUPS)))) runs, [1-9][0-9]* errors$$' \
		$(RESET_DEFECTS_FAULTS)/$(1)/run/sim.log
	grep -E -m 3 '^ERROR at [0-9.]+ ns: $(RESET_DEFECTS_LINE_$(1))' $(RESET_DEFECTS_FAULTS)/$(1)/run/sim.log
endef

reset-defects-faults:
	$(call reset_defects_fault,segment_hang)
	$(call reset_defects_fault,short_hold)
	$(call reset_defects_fault,late_reset)
	$(call reset_defects_fault,valids_in_reset)
	@echo "reset-defects-faults: the reset bench failed on each of the four repairs taken back"
