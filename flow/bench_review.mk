# ============================================================================
# bench_review.mk    Model self-test, review bench and their planted faults
# ============================================================================
# Runs from the repository root, each run in an empty folder under
# build/bench_findings. A fault is applied to a copy of the sources of its
# own, so rtl/ and tb/ are never touched. A run that stops short, crashes
# or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

REVIEW_BUILD   := build/bench_findings
REVIEW_CASES   := tests/cases/bench_review
REVIEW_TIMEOUT ?= 120

# The pool-wrap run of the locked bench takes about 100 s alone, and more
# beside other jobs
LANES_TIMEOUT ?= 300
REVIEW_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
REVIEW_PATCH   := patch -p1 -s -F 0 --no-backup-if-mismatch -r -

REVIEW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")

# Packages, kit cells and SRAM models, then the design from SRC, then the
# named bench files
# $(call review_sources,SRC,BENCH FILES)
review_sources = $(abspath tb/bin_probe_pkg.sv tb/bin_tb_pkg.sv tb/bin_ref_pkg.sv \
	models/fakeregfile_128x64.sv models/fakeram7_128x64.sv) \
	$(REVIEW_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(REVIEW_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(REVIEW_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(abspath $(addprefix $(1)/,$(REVIEW_RTL)) tb/bin_axi_l2.sv $(2))

.PHONY: model-selftest model-selftest-fault bench-review blank-segment-fault bench-lanes done-lanes-fault

# ============================================================================
# Reference model self-test
# ============================================================================
# The self-test prints MISMATCH lines for its own planted faults, so only
# its FAIL lines count against it. It passes on a clean exit, its check
# count and its closing BENCH PASS.

MODEL_PACKAGE ?= tb/bin_ref_pkg.sv
MODEL_RUN     ?= $(REVIEW_BUILD)/model_selftest

model-selftest:
	rm -rf $(MODEL_RUN)
	mkdir -p $(MODEL_RUN)
	printf '%s\n' $(abspath $(MODEL_PACKAGE) tb/bin_ref_selftest.sv) > $(MODEL_RUN)/sim.f
	status=0; \
	(cd $(MODEL_RUN) && timeout $(REVIEW_TIMEOUT) $(call sim_check_run,sim.f,bin_ref_selftest,)) \
		> $(MODEL_RUN)/sim.log 2>&1 || status=1; \
	grep -E '^(FAIL|BENCH|[0-9]+ checks$$)' $(MODEL_RUN)/sim.log; \
	grep -qE '^[0-9]+ checks$$' $(MODEL_RUN)/sim.log || status=1; \
	tail -n 1 $(MODEL_RUN)/sim.log | grep -qx 'BENCH PASS' || status=1; \
	! grep -qE '^(FAIL |BENCH FAIL)' $(MODEL_RUN)/sim.log || status=1; \
	exit $$status

# A model that does not clamp the chunks taken to the pool must fail the
# passes that overflow, and no other check.
MODEL_FAULT := $(REVIEW_BUILD)/model_fault

model-selftest-fault:
	rm -rf $(MODEL_FAULT)
	mkdir -p $(MODEL_FAULT)/src/tb
	cp tb/bin_ref_pkg.sv $(MODEL_FAULT)/src/tb/
	$(REVIEW_PATCH) -d $(MODEL_FAULT)/src < $(REVIEW_CASES)/chunks_taken_unclamped.patch
	! $(MAKE) --no-print-directory -f flow/bench_review.mk model-selftest \
		MODEL_PACKAGE=$(MODEL_FAULT)/src/tb/bin_ref_pkg.sv MODEL_RUN=$(MODEL_FAULT)/run \
		> $(MODEL_FAULT)/selftest.txt 2>&1
	grep -x 'FAIL pass 3 chunks taken: 512, expected 2' $(MODEL_FAULT)/selftest.txt
	grep -x 'FAIL pass 6 chunks taken: 512, expected 100' $(MODEL_FAULT)/selftest.txt
	grep -xE 'BENCH FAIL: 4 of [0-9]+ checks failed' $(MODEL_FAULT)/selftest.txt
	@echo "model-selftest-fault: the self-test failed on $(notdir $(REVIEW_CASES)/chunks_taken_unclamped.patch)"

# ============================================================================
# Review bench
# ============================================================================
# Blank segments in passes with a pool of 0 chunks, with the done-lane
# check on the bench's ports. The check prints one line for each done
# word, one for each of the bench's three passes.

REVIEW_SRC ?= .
REVIEW_RUN ?= $(REVIEW_BUILD)/bench_review

bench-review:
	rm -rf $(REVIEW_RUN)
	mkdir -p $(REVIEW_RUN)
	printf '%s\n' $(call review_sources,$(REVIEW_SRC),tb/bin_done_lanes.sv tb/bin_tb_review.sv) > $(REVIEW_RUN)/sim.f
	status=0; \
	(cd $(REVIEW_RUN) && timeout $(REVIEW_TIMEOUT) $(call sim_check_run,sim.f,bin_tb_review,)) \
		> $(REVIEW_RUN)/sim.log 2>&1 || status=1; \
	grep -E '^(INFO: (blank|pool|done lanes)|ERROR|BENCH)' $(REVIEW_RUN)/sim.log; \
	test "$$(grep -c '^INFO: done lanes: .*, closed lanes hold bits \[17:0\]$$' $(REVIEW_RUN)/sim.log)" = 3 || status=1; \
	tail -n 1 $(REVIEW_RUN)/sim.log | grep -qx 'BENCH PASS' || status=1; \
	! grep -qE '^(BENCH FAIL|ERROR at )' $(REVIEW_RUN)/sim.log || status=1; \
	exit $$status

# Blank segments that ask for a chunk overflow a pool of 0 and take the
# only chunk of a pool of 1.
BLANK_FAULT := $(REVIEW_BUILD)/blank_fault

blank-segment-fault:
	rm -rf $(BLANK_FAULT)
	mkdir -p $(BLANK_FAULT)/src
	cp -r rtl $(BLANK_FAULT)/src/
	$(REVIEW_PATCH) -d $(BLANK_FAULT)/src < $(REVIEW_CASES)/blank_segment_request.patch
	! $(MAKE) --no-print-directory -f flow/bench_review.mk bench-review \
		REVIEW_SRC=$(BLANK_FAULT)/src REVIEW_RUN=$(BLANK_FAULT)/run > $(BLANK_FAULT)/bench.txt 2>&1
	grep -E '^ERROR at [0-9.]+ ns: blank_only: done word [0-9a-f]{16} has overflow 1, pool used up 1, chunks taken 0, expected' \
		$(BLANK_FAULT)/bench.txt
	grep -E '^ERROR at [0-9.]+ ns: pool_of_one: done word [0-9a-f]{16} has overflow 1,' $(BLANK_FAULT)/bench.txt
	grep -E '^BENCH FAIL \([0-9]+ errors, 3 passes checked\)$$' $(BLANK_FAULT)/bench.txt
	@echo "blank-segment-fault: the review bench failed on $(notdir $(REVIEW_CASES)/blank_segment_request.patch)"

# ============================================================================
# Done lanes in every run of the top-level bench
# ============================================================================
# Each run of the design's bench list, with the done-lane check bound in.
# The sign-off takes no bind in its bench, so the check runs here. Every
# run must pass and show at least one done word, all with good lanes.

LANES_RUN := $(REVIEW_BUILD)/bench_lanes

bench-lanes:
	rm -rf $(LANES_RUN)
	mkdir -p $(LANES_RUN)
	printf '%s\n' $(call review_sources,.,tb/bin_done_lanes.sv tb/bin_tb.sv) > $(LANES_RUN)/sim.f
	python3 -c "import json; print('\n'.join(json.load(open('designs/bin_top.json'))['bench']['plusargs']))" \
		> $(LANES_RUN)/runs.txt
	status=0; run=0; \
	while read -r args; do \
		run=$$((run + 1)); \
		mkdir -p $(LANES_RUN)/$$run; \
		verdict=pass; \
		(cd $(LANES_RUN)/$$run && timeout $(LANES_TIMEOUT) $(call sim_check_run,../sim.f,bin_tb,$$args) < /dev/null) \
			> $(LANES_RUN)/$$run/sim.log 2>&1 || verdict=fail; \
		good=$$(grep -c '^INFO: done lanes: .*, closed lanes hold bits \[17:0\]$$' $(LANES_RUN)/$$run/sim.log); \
		grep -q '^INFO: done lanes: .*, closed lanes wrong$$' $(LANES_RUN)/$$run/sim.log && verdict=fail; \
		tail -n 1 $(LANES_RUN)/$$run/sim.log | grep -qx 'BENCH PASS' || verdict=fail; \
		test $$good -gt 0 || verdict=fail; \
		echo "run $$run ($$args): $$good done words with good lanes, $$verdict"; \
		test $$verdict = pass || status=1; \
	done < $(LANES_RUN)/runs.txt; \
	test $$run -gt 0 || status=1; \
	exit $$status

# ============================================================================
# Done-lane fault
# ============================================================================
# The top-level bench's pool_exact test with the done-lane check, once on
# the sources as they stand and once with the full done word in lane 1.
# The bench itself cannot see a closed lane and still ends in BENCH PASS,
# so the faulty run must fail on the check's error alone, and not by the
# timeout (status 124).

LANES_FAULT      := $(REVIEW_BUILD)/lanes_fault
LANES_FAULT_TEST := pool_exact
LANES_FAULT_LINE := done word [0-9a-f]{16} at [0-9a-f]+: lane 1 carries [0-9a-f]{16}, expected [0-9a-f]{16}$$

done-lanes-fault:
	rm -rf $(LANES_FAULT)
	mkdir -p $(LANES_FAULT)/src $(LANES_FAULT)/clean $(LANES_FAULT)/fault
	cp -r rtl $(LANES_FAULT)/src/
	printf '%s\n' $(call review_sources,$(LANES_FAULT)/src,tb/bin_done_lanes.sv tb/bin_tb.sv) > $(LANES_FAULT)/sim.f

	# Sources as they stand
	cd $(LANES_FAULT)/clean && timeout $(REVIEW_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(LANES_FAULT_TEST)) > sim.log 2>&1
	grep -c '^INFO: done lanes: .*, closed lanes hold bits \[17:0\]$$' $(LANES_FAULT)/clean/sim.log
	tail -n 1 $(LANES_FAULT)/clean/sim.log | grep -qx 'BENCH PASS'

	# Planted fault
	$(REVIEW_PATCH) -d $(LANES_FAULT)/src < $(REVIEW_CASES)/lane_one_full_word.patch
	status=0; \
	(cd $(LANES_FAULT)/fault && timeout $(REVIEW_TIMEOUT) \
		$(call sim_check_run,../sim.f,bin_tb,+test=$(LANES_FAULT_TEST))) > $(LANES_FAULT)/fault/sim.log 2>&1 || status=$$?; \
	echo "simulator exit status $$status"; \
	test $$status -ne 0 -a $$status -ne 124
	grep -E -m 1 '$(LANES_FAULT_LINE)' $(LANES_FAULT)/fault/sim.log
	grep -x 'BENCH PASS' $(LANES_FAULT)/fault/sim.log
	@echo "done-lanes-fault: the done-lane check failed on $(notdir $(REVIEW_CASES)/lane_one_full_word.patch)"
