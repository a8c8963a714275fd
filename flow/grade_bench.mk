# ============================================================================
# grade_bench.mk    Top-level testbench at the 1.06 GHz core grade
# ============================================================================
# The netlist is signed off at the 1.06 GHz grade. This runs the whole
# bench at that grade's 943.4 ps in the simulator, with every test of the
# sign-off's list in a folder of its own, and holds its figures to the
# sign-off's goals. A run that stops short or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

BENCH_GRADE_BUILD    := build/grade_bench
BENCH_GRADE_PERIOD   ?= 0.9434
BENCH_GRADE_TIMEOUT  ?= 900
BENCH_GRADE_JOBS     ?= 4
BENCH_GRADE_THREADS  ?= 2
BENCH_GRADE_ARGS     ?=
BENCH_GRADE_RUN      ?= $(BENCH_GRADE_BUILD)/$(BENCH_GRADE_PERIOD)
BENCH_GRADE_LIMITS   := signoff/bin_top.limits.toml
BENCH_GRADE_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

BENCH_GRADE_RTL      ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")
BENCH_GRADE_BENCH    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['bench']['files']))")
BENCH_GRADE_TESTS    := $(shell python3 -c "import json; print(' '.join(a.replace('+test=', '') for a in json.load(open('designs/bin_top.json'))['bench']['plusargs']))")

BENCH_GRADE_SOURCES = $(abspath models/fakeregfile_128x64.sv models/fakeram7_128x64.sv) \
	$(BENCH_GRADE_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(BENCH_GRADE_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(BENCH_GRADE_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(abspath $(BENCH_GRADE_RTL) $(BENCH_GRADE_BENCH))

.PHONY: bench-grade bench-grade-fault

# ============================================================================
# Bench at one core period
# ============================================================================
# One folder a test list, BENCH_GRADE_JOBS at a time, then the figures of all
# against the goals

bench-grade: SIM_CHECK_THREADS = $(BENCH_GRADE_THREADS)
bench-grade:
	rm -rf $(BENCH_GRADE_RUN)
	mkdir -p $(BENCH_GRADE_RUN)
	printf '%s\n' $(BENCH_GRADE_SOURCES) > $(BENCH_GRADE_RUN)/sim.f
	printf '%s\n' $(BENCH_GRADE_TESTS) | xargs -P $(BENCH_GRADE_JOBS) -I{} sh -c '\
		dir=$(BENCH_GRADE_RUN)/$$(echo {} | tr , _); mkdir -p $$dir; \
		(cd $$dir && timeout $(BENCH_GRADE_TIMEOUT) $(call sim_check_run,../sim.f,bin_tb,+test={} +period_ns=$(BENCH_GRADE_PERIOD) $(BENCH_GRADE_ARGS))) \
			> $$dir/sim.log 2>&1; echo "bench-grade: {} exit $$?"'
	python3 scripts/bench_goals.py --limits $(BENCH_GRADE_LIMITS) --period-ns $(BENCH_GRADE_PERIOD) \
		$(foreach test,$(BENCH_GRADE_TESTS),$(BENCH_GRADE_RUN)/$(subst $(comma),_,$(test))/sim.log)

comma := ,

# ============================================================================
# Planted fault
# ============================================================================
# With W ready in one fabric cycle of three, the steady windows of the
# sustained test miss their goal, so its run at this grade must fail

bench-grade-fault:
	mkdir -p $(BENCH_GRADE_BUILD)
	! $(MAKE) --no-print-directory -f flow/grade_bench.mk bench-grade BENCH_GRADE_RUN=$(BENCH_GRADE_BUILD)/fault \
		BENCH_GRADE_TESTS=sustained,drain BENCH_GRADE_ARGS=+l2_w_every=3 > $(BENCH_GRADE_BUILD)/fault.txt 2>&1
	grep -E '^bench_goals: FAIL run \S+/sustained_drain/sim.log did not pass$$' $(BENCH_GRADE_BUILD)/fault.txt
	grep -E '^bench_goals: FAIL, 1 runs at $(BENCH_GRADE_PERIOD) ns' $(BENCH_GRADE_BUILD)/fault.txt
	@echo "bench-grade-fault: the bench at $(BENCH_GRADE_PERIOD) ns failed on its planted fault"
