# ============================================================================
# bench_delivery.mk    Delivery bench and its distributor fault
# ============================================================================
# Runs from the repository root, each run in an empty folder under
# build/mutant_tests. The fault is applied to a copy of the sources of its
# own, so rtl/ and tb/ are never touched. A run that stops short, crashes
# or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

DELIVERY_BUILD   := build/mutant_tests
DELIVERY_CASES   := tests/cases/bench_delivery
DELIVERY_TIMEOUT ?= 120
DELIVERY_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

DELIVERY_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")

# Packages, kit cells, SRAM models and design, all from SRC, then the bench
# $(call delivery_sources,SRC)
delivery_sources = $(abspath $(addprefix $(1)/,tb/bin_probe_pkg.sv tb/bin_tb_pkg.sv tb/bin_ref_pkg.sv \
	models/fakeregfile_128x64.sv models/fakeram7_128x64.sv)) \
	$(DELIVERY_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(DELIVERY_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(DELIVERY_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(abspath $(addprefix $(1)/,$(DELIVERY_RTL) tb/bin_axi_l2.sv tb/bin_tb_delivery.sv))

.PHONY: bench-delivery delivery-mutant-fault

# ============================================================================
# Delivery bench
# ============================================================================
# Single-bin primitives on odd and even rows in the columns of every tile,
# then ranges of one row, with each record checked in L2.

DELIVERY_SRC ?= .
DELIVERY_RUN ?= $(DELIVERY_BUILD)/bench_delivery

bench-delivery:
	rm -rf $(DELIVERY_RUN)
	mkdir -p $(DELIVERY_RUN)
	printf '%s\n' $(call delivery_sources,$(DELIVERY_SRC)) > $(DELIVERY_RUN)/sim.f
	status=0; \
	(cd $(DELIVERY_RUN) && timeout $(DELIVERY_TIMEOUT) $(call sim_check_run,sim.f,bin_tb_delivery,)) \
		> $(DELIVERY_RUN)/sim.log 2>&1 || status=1; \
	grep -E '^(INFO|ERROR|MISMATCH|BENCH)' $(DELIVERY_RUN)/sim.log; \
	tail -n 1 $(DELIVERY_RUN)/sim.log | grep -qx 'BENCH PASS' || status=1; \
	! grep -qE '^(BENCH FAIL|ERROR at |MISMATCH )' $(DELIVERY_RUN)/sim.log || status=1; \
	! grep -q 'delivery: tile' $(DELIVERY_RUN)/sim.log || status=1; \
	exit $$status

# ============================================================================
# First row stuck at even
# ============================================================================
# The distributor takes every first bin row as even, so a range of one odd
# row never reaches the tiles of row 1. The distributor's own delivery
# assertion fires on the same packets, so the run must fail on the bench's
# missing-record lines and its own BENCH FAIL, which the assertion cannot
# print, and not by the timeout.

DELIVERY_FAULT      := $(DELIVERY_BUILD)/delivery_fault
DELIVERY_FAULT_LINE := ^ERROR at [0-9.]+ ns: (single_bins|row_ranges): record missing for bin \([0-9]+,[0-9]+\) of tile [4-7],

delivery-mutant-fault:
	rm -rf $(DELIVERY_FAULT)
	mkdir -p $(DELIVERY_FAULT)/src
	cp -r rtl tb models formal $(DELIVERY_FAULT)/src/
	patch -d $(DELIVERY_FAULT)/src -p1 -s -F 0 --no-backup-if-mismatch -r - < $(DELIVERY_CASES)/first_y_stuck.patch
	status=0; \
	$(MAKE) --no-print-directory -f flow/bench_delivery.mk bench-delivery \
		DELIVERY_SRC=$(DELIVERY_FAULT)/src DELIVERY_RUN=$(DELIVERY_FAULT)/run > $(DELIVERY_FAULT)/bench.txt 2>&1 || status=$$?; \
	echo "bench exit status $$status"; \
	test $$status -ne 0
	! grep -q 'BENCH FAIL (watchdog)' $(DELIVERY_FAULT)/bench.txt
	grep -E -m 4 '$(DELIVERY_FAULT_LINE)' $(DELIVERY_FAULT)/bench.txt
	! grep -E '^ERROR at [0-9.]+ ns: [a-z_]+: record missing for bin .* of tile [0-3],' $(DELIVERY_FAULT)/bench.txt
	grep -E '^BENCH FAIL \([0-9]+ errors, 2 passes checked\)$$' $(DELIVERY_FAULT)/bench.txt
	@echo "delivery-mutant-fault: the delivery bench failed on $(notdir $(DELIVERY_CASES)/first_y_stuck.patch)"
