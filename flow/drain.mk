# ============================================================================
# drain.mk    Drain-rate and throughput runs of the top-level testbench
# ============================================================================
# Runs from the repository root, each run in an empty folder under
# build/drain. A run that stops short or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

DRAIN_BUILD   := build/drain
DRAIN_TIMEOUT ?= 300
DRAIN_CASES   := tests/cases/drain_rate
DRAIN_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

DRAIN_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")
DRAIN_RUN ?= $(DRAIN_BUILD)/run

DRAIN_SOURCES = $(abspath tb/bin_probe_pkg.sv tb/bin_tb_pkg.sv tb/bin_ref_pkg.sv \
	models/fakeregfile_128x64.sv models/fakeram7_128x64.sv) \
	$(DRAIN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(DRAIN_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(DRAIN_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(abspath $(DRAIN_RTL) tb/bin_axi_l2.sv tb/bin_tb.sv)

.PHONY: drain-bench drain-fault sustained-bench sustained-fault

# ============================================================================
# Drain test
# ============================================================================
# The bench's drain test, with state counters bound into the readers and
# pointer pipes, which print the PROFILE lines at the end. The run passes
# only on the bench's own PASS line.

drain-bench:
	rm -rf $(DRAIN_RUN)
	mkdir -p $(DRAIN_RUN)
	printf '%s\n' $(DRAIN_SOURCES) $(abspath tb/drain_profile.sv) > $(DRAIN_RUN)/sim.f
	status=0; \
	(cd $(DRAIN_RUN) && timeout $(DRAIN_TIMEOUT) $(call sim_check_run,sim.f,bin_tb,+test=drain)) \
		> $(DRAIN_RUN)/sim.log 2>&1 || status=1; \
	grep -E '^(INFO: drain|ERROR|FIGURE|BENCH|PROFILE)' $(DRAIN_RUN)/sim.log; \
	grep -qx 'BENCH PASS' $(DRAIN_RUN)/sim.log || status=1; \
	! grep -q 'BENCH FAIL' $(DRAIN_RUN)/sim.log || status=1; \
	exit $$status

# ============================================================================
# Planted fault
# ============================================================================
# A drainer that keeps at most two bursts outstanding must fail the drain
# test on its rate, and for no other reason.

DRAIN_FAULT := $(DRAIN_BUILD)/fault

drain-fault:
	rm -rf $(DRAIN_FAULT)
	mkdir -p $(DRAIN_FAULT)/rtl
	@echo "== drain: at most two bursts outstanding"
	sed -f $(DRAIN_CASES)/two_outstanding.sed rtl/bin_drainer_issue.sv > $(DRAIN_FAULT)/rtl/bin_drainer_issue.sv
	! cmp -s rtl/bin_drainer_issue.sv $(DRAIN_FAULT)/rtl/bin_drainer_issue.sv
	! $(MAKE) --no-print-directory -f flow/drain.mk drain-bench DRAIN_RUN=$(DRAIN_FAULT)/run \
		DRAIN_RTL="$(patsubst rtl/bin_drainer_issue.sv,$(DRAIN_FAULT)/rtl/bin_drainer_issue.sv,$(DRAIN_RTL))" \
		> $(DRAIN_FAULT)/drain.txt 2>&1
	grep -E '^ERROR .*drain: 0\.[0-9]+ W beats a fabric cycle, below the floor of 0\.415$$' $(DRAIN_FAULT)/drain.txt
	grep -E '^BENCH FAIL \(1 errors' $(DRAIN_FAULT)/drain.txt
	@echo "drain-fault: the drain test failed on its planted fault"

# ============================================================================
# Sustained test
# ============================================================================
# The bench's sustained test on the same sources, without the drainer
# counters. SUSTAINED_ARGS adds plusargs to the run.

SUSTAINED_RUN  ?= $(DRAIN_BUILD)/sustained
SUSTAINED_ARGS ?=

sustained-bench:
	rm -rf $(SUSTAINED_RUN)
	mkdir -p $(SUSTAINED_RUN)
	printf '%s\n' $(DRAIN_SOURCES) > $(SUSTAINED_RUN)/sim.f
	status=0; \
	(cd $(SUSTAINED_RUN) && timeout $(DRAIN_TIMEOUT) $(call sim_check_run,sim.f,bin_tb,+test=sustained $(SUSTAINED_ARGS))) \
		> $(SUSTAINED_RUN)/sim.log 2>&1 || status=1; \
	grep -E '^(INFO: (lane|all|steady|raw)|ERROR|FIGURE|BENCH)' $(SUSTAINED_RUN)/sim.log; \
	grep -qx 'BENCH PASS' $(SUSTAINED_RUN)/sim.log || status=1; \
	! grep -q 'BENCH FAIL' $(SUSTAINED_RUN)/sim.log || status=1; \
	exit $$status

# ============================================================================
# Slow L2
# ============================================================================
# With W ready in one fabric cycle of three, the L2 takes 0.33 beats a
# fabric cycle against the 0.44 that full bins need. The first window must
# still read 768 cycles on the buffers' slack, and the test must fail on its
# steady windows.

SUSTAINED_FAULT := $(DRAIN_BUILD)/sustained_fault

sustained-fault:
	rm -rf $(SUSTAINED_FAULT)
	mkdir -p $(SUSTAINED_FAULT)
	@echo "== sustained: L2 ready for W in one fabric cycle of three"
	! $(MAKE) --no-print-directory -f flow/drain.mk sustained-bench SUSTAINED_RUN=$(SUSTAINED_FAULT)/run \
		SUSTAINED_ARGS=+l2_w_every=3 > $(SUSTAINED_FAULT)/sustained.txt 2>&1
	grep -x 'INFO: all tiles, 768 core cycles, 768 words (384 bins)' $(SUSTAINED_FAULT)/sustained.txt
	grep -E '^ERROR .*sustained: steady window at lane 0 words [0-9]+ to [0-9]+, [0-9.]+ cycles a kilobin normalized, above the goal of 2000$$' \
		$(SUSTAINED_FAULT)/sustained.txt
	grep -E '^BENCH FAIL' $(SUSTAINED_FAULT)/sustained.txt
	@echo "sustained-fault: the sustained test failed on its steady windows"
