# ============================================================================
# formal.mk    Invariants behind the equivalent mutants of the top
# ============================================================================
# Runs from the repository root. Every run starts in an empty folder under
# build/mutant_asserts, and a run that stops short or times out fails.

FORMAL_MAKEFILE := $(lastword $(MAKEFILE_LIST))

ifndef sim_check_run
include tools/tools.mk
endif

.PHONY: invariants sim-invariants invariant-run invariant-faults formal-invariants formal-faults

INVARIANT_BUILD   := build/mutant_asserts
INVARIANT_CASES   := tests/cases/mutant_asserts
INVARIANT_TIMEOUT ?= 300
FORMAL_TIMEOUT    ?= 1200
FORMAL_JOBS       ?= 4

INVARIANT_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['files']))")
INVARIANT_BENCH   := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_top.json'))['bench']['files']))")
INVARIANT_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
INVARIANT_MODELS  := models/fakeregfile_128x64.sv models/fakeram7_128x64.sv \
	$(INVARIANT_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(INVARIANT_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(INVARIANT_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

invariants: sim-invariants invariant-faults formal-invariants formal-faults

# ============================================================================
# Bench in the simulator
# ============================================================================
# Each run of the bench with the RTL's assertions in place. A run passes on
# the bench's PASS line alone, and a failed assertion stops the simulator
# with an error.

sim-invariants:
	mkdir -p $(INVARIANT_BUILD)
	@status=0; \
	python3 -c "import json; print('\n'.join(json.load(open('designs/bin_top.json'))['bench']['plusargs']))" \
		> $(INVARIANT_BUILD)/plusargs.txt; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =,' '___'); \
		if $(MAKE) --no-print-directory -f $(FORMAL_MAKEFILE) invariant-run INVARIANT_RUN=$(INVARIANT_BUILD)/bench/$$name \
			INVARIANT_ARGS="$$args" > /dev/null 2>&1; then \
			echo "PASS  $$args"; \
		else \
			echo "FAIL  $$args"; status=1; tail -n 5 $(INVARIANT_BUILD)/bench/$$name/sim.log; \
		fi; \
	done < $(INVARIANT_BUILD)/plusargs.txt; \
	exit $$status

# One run of INVARIANT_ARGS on INVARIANT_RTL into INVARIANT_RUN. The bench
# has no time unit of its own and takes the one of the kit's models before it.
invariant-run:
	rm -rf $(INVARIANT_RUN)
	mkdir -p $(INVARIANT_RUN)
	printf '%s\n' $(abspath $(filter %_pkg.sv,$(INVARIANT_BENCH)) $(INVARIANT_RTL) $(INVARIANT_MODELS) \
		$(filter-out %_pkg.sv,$(INVARIANT_BENCH))) > $(INVARIANT_RUN)/sim.f
	(cd $(INVARIANT_RUN) && timeout $(INVARIANT_TIMEOUT) $(call sim_check_run,sim.f,bin_tb,$(INVARIANT_ARGS))) \
		> $(INVARIANT_RUN)/sim.log 2>&1
	tail -n 1 $(INVARIANT_RUN)/sim.log | grep -q '^BENCH PASS$$'

# ============================================================================
# Planted faults in simulation
# ============================================================================
# Each fault breaks one invariant in a copy of one RTL file. The bench run
# must fail with the named assertions among its messages.
#
# $(call invariant_fault,CASE,FILE,TEST,ASSERTIONS)
define invariant_fault
	@echo "== $(1): $(4)"
	mkdir -p $(INVARIANT_BUILD)/faults/$(1)/rtl
	sed -f $(INVARIANT_CASES)/$(1).sed rtl/$(2).sv > $(INVARIANT_BUILD)/faults/$(1)/rtl/$(2).sv
	! cmp -s rtl/$(2).sv $(INVARIANT_BUILD)/faults/$(1)/rtl/$(2).sv
	! $(MAKE) --no-print-directory -f $(FORMAL_MAKEFILE) invariant-run INVARIANT_RUN=$(INVARIANT_BUILD)/faults/$(1)/run \
		INVARIANT_ARGS=+test=$(3) \
		INVARIANT_RTL="$(patsubst rtl/$(2).sv,$(INVARIANT_BUILD)/faults/$(1)/rtl/$(2).sv,$(INVARIANT_RTL))" \
		> $(INVARIANT_BUILD)/faults/$(1).txt 2>&1
	$(foreach assertion,$(4),grep -q -F '.$(assertion)' $(INVARIANT_BUILD)/faults/$(1)/run/sim.log;)
endef

invariant-faults:
	rm -rf $(INVARIANT_BUILD)/faults
	$(call invariant_fault,table_flag_lost,bin_drainer_issue,latency,u_issue.table_alone)
	$(call invariant_fault,lane_popped_dropped,bin_drainer_reader,latency,u_reader.head_pops)
	$(call invariant_fault,trailer_length_stale,bin_drainer_reader,sustained,u_reader.trailer_length)
	$(call invariant_fault,owned_column_shifted,tile_setup,sustained,u_setup.owned_column u_setup.even_ownership u_setup.first_column)
	$(call invariant_fault,walk_restart_shifted,tile_stepper,sustained,u_stepper.walk_column)
	$(call invariant_fault,pack_half_step,tile_packer,sustained,u_packer.pack_column)
	@echo "invariant-faults: every assertion failed on its planted fault"

# ============================================================================
# Proofs
# ============================================================================
# Each set-up under formal/ restates the RTL's assertions for the proof,
# with the interface assumptions beside them. Only a proof passes, and a
# cover task must reach each of its points. The set-ups name their sources
# relative to formal/, so the prover runs there.

FORMAL_SETUPS := reader issue tile

formal-invariants:
	rm -rf $(INVARIANT_BUILD)/formal
	mkdir -p $(INVARIANT_BUILD)/formal
	@status=0; \
	for setup in $(FORMAL_SETUPS); do \
		if (cd formal && timeout $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) \
			--prefix $(abspath $(INVARIANT_BUILD))/formal/$$setup $$setup.sby) \
			> $(INVARIANT_BUILD)/formal/$$setup.log 2>&1; then \
			echo "PASS  $$setup"; \
		else \
			echo "FAIL  $$setup"; status=1; \
		fi; \
		grep -E 'DONE \(|failed assertion|unreached cover' $(INVARIANT_BUILD)/formal/$$setup.log; \
	done; \
	exit $$status

# Each proof must fail on a planted fault, with the named assertion
# refuted by a trace from reset.
#
# $(call formal_fault,CASE,FILE,SETUP,TASK,ASSERTION)
define formal_fault
	@echo "== $(1): $(3) $(4) refutes $(5)"
	mkdir -p $(INVARIANT_BUILD)/formal_faults/$(1)
	cp -r rtl formal $(INVARIANT_BUILD)/formal_faults/$(1)/
	sed -f $(INVARIANT_CASES)/$(1).sed rtl/$(2).sv > $(INVARIANT_BUILD)/formal_faults/$(1)/rtl/$(2).sv
	! cmp -s rtl/$(2).sv $(INVARIANT_BUILD)/formal_faults/$(1)/rtl/$(2).sv
	! (cd $(INVARIANT_BUILD)/formal_faults/$(1)/formal && timeout $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) $(3).sby $(4)) \
		> $(INVARIANT_BUILD)/formal_faults/$(1).log 2>&1
	grep -E '\[$(3)_$(4)\] DONE \(FAIL' $(INVARIANT_BUILD)/formal_faults/$(1).log
	grep -E 'failed assertion .*$(5) .* step [0-9]+' $(INVARIANT_BUILD)/formal_faults/$(1).log
endef

formal-faults:
	rm -rf $(INVARIANT_BUILD)/formal_faults
	$(call formal_fault,table_flag_lost,bin_drainer_issue,issue,table,table_alone)
	$(call formal_fault,lane_popped_dropped,bin_drainer_reader,reader,head,head_pops)
	$(call formal_fault,trailer_length_stale,bin_drainer_reader,reader,trailer,(trailer_length|short_head_length))
	$(call formal_fault,owned_column_shifted,tile_setup,tile,setup,owned_column)
	$(call formal_fault,walk_restart_shifted,tile_stepper,tile,walk,walk_column)
	$(call formal_fault,pack_half_step,tile_packer,tile,pack,segment_column)
	@echo "formal-faults: every proof failed on its planted fault"
