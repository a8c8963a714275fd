# ============================================================================
# broadcast_check.mk    Planted fault in the distributor's ownership rule
# ============================================================================
# Runs from the repository root. The fault is applied to a copy of the
# sources of its own, so rtl/ is never touched.

ifndef sim_check_run
include tools/tools.mk
endif

.PHONY: broadcast-fault

BROADCAST_FAULT_BUILD   := build/broadcast_fault
BROADCAST_FAULT_SRC     := $(BROADCAST_FAULT_BUILD)/src
BROADCAST_FAULT_CASE    := tests/cases/broadcast/ownership_off_by_one_tile.patch
BROADCAST_FAULT_TEST    := latency
BROADCAST_FAULT_TIMEOUT ?= 120

# Every file of the top's design and bench, taken from the copy
BROADCAST_FAULT_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")
BROADCAST_FAULT_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['bench']['files']))")
BROADCAST_FAULT_KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BROADCAST_FAULT_FILES := $(addprefix $(abspath $(BROADCAST_FAULT_SRC))/,$(filter %_pkg.sv,$(BROADCAST_FAULT_BENCH)) \
	$(BROADCAST_FAULT_RTL) models/fakeregfile_128x64.sv models/fakeram7_128x64.sv) \
	$(BROADCAST_FAULT_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(BROADCAST_FAULT_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(BROADCAST_FAULT_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(addprefix $(abspath $(BROADCAST_FAULT_SRC))/,$(filter-out %_pkg.sv,$(BROADCAST_FAULT_BENCH)))

# ============================================================================
# Ownership fault
# ============================================================================
# The copy runs the test once as it stands, where it must pass without a
# delivery error, and once with the fault, where the distributor's delivery
# check must report both a tile sent a primitive that it owns no bin of and
# a tile not sent one that it owns. A run cut short by the timeout prints
# neither line.

BROADCAST_FAULT_EXTRA_LINE   := delivery: tile [0-7] sent 1, expected 0, for a packet of type 1 over bins
BROADCAST_FAULT_MISSING_LINE := delivery: tile [0-7] sent 0, expected 1, for a packet of type 1 over bins

broadcast-fault:
	rm -rf $(BROADCAST_FAULT_BUILD)
	mkdir -p $(BROADCAST_FAULT_SRC) $(BROADCAST_FAULT_BUILD)/clean $(BROADCAST_FAULT_BUILD)/fault
	cp -r rtl tb models formal $(BROADCAST_FAULT_SRC)/
	printf '%s\n' $(BROADCAST_FAULT_FILES) > $(BROADCAST_FAULT_BUILD)/sim.f

	# Sources as they stand
	cd $(BROADCAST_FAULT_BUILD)/clean && timeout $(BROADCAST_FAULT_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(BROADCAST_FAULT_TEST)) > sim.log 2>&1
	tail -n 1 $(BROADCAST_FAULT_BUILD)/clean/sim.log | grep -q '^BENCH PASS$$'
	! grep -q 'delivery:' $(BROADCAST_FAULT_BUILD)/clean/sim.log

	# Planted fault
	patch -d $(BROADCAST_FAULT_SRC) -p1 -s -F 0 --no-backup-if-mismatch -r - < $(BROADCAST_FAULT_CASE)
	-cd $(BROADCAST_FAULT_BUILD)/fault && timeout $(BROADCAST_FAULT_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(BROADCAST_FAULT_TEST)) > sim.log 2>&1
	grep -E -m 1 '$(BROADCAST_FAULT_EXTRA_LINE)' $(BROADCAST_FAULT_BUILD)/fault/sim.log
	grep -E -m 1 '$(BROADCAST_FAULT_MISSING_LINE)' $(BROADCAST_FAULT_BUILD)/fault/sim.log
	@echo "broadcast-fault: the delivery check failed on $(notdir $(BROADCAST_FAULT_CASE))"
