# ============================================================================
# bench_reset_terms.mk    Tile reset bench, its mutant and the lane gate proof
# ============================================================================
# Runs from the repository root, each run in an empty folder under
# build/mutant_tests. A mutant is applied to a copy of the sources of its
# own, so rtl/ and tb/ are never touched. A run that stops short, crashes
# or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

RESET_TERMS_BUILD   := build/mutant_tests
RESET_TERMS_CASES   := tests/cases/bench_reset_terms
RESET_TERMS_TIMEOUT ?= 120
RESET_TERMS_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_TERMS_PATCH   := patch -p1 -s -F 0 --no-backup-if-mismatch -r -

RESET_TERMS_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bin_tile.json'))['files']))")

# Packages and the kit's clock gate, then the tile and the bench, all from SRC
# $(call reset_terms_sources,SRC)
reset_terms_sources = $(abspath $(addprefix $(1)/,tb/bin_ref_pkg.sv tb/bin_tb_pkg.sv)) \
	$(RESET_TERMS_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(abspath $(addprefix $(1)/,$(RESET_TERMS_RTL) tb/bin_tb_reset_terms.sv))

.PHONY: bench-reset-terms rec-last-mutant-fault lane-gate-equivalence lane-gate-proof-faults

# ============================================================================
# Reset bench
# ============================================================================
# One tile on its own ports. The last word of a marker and of a bin segment
# is cut at its credit by resets of 1 to 3 cycles, then 120 batches by
# resets at random points, and every batch after a reset is checked to its
# last record. Its closing line counts the 127 episodes that it ran.

RESET_TERMS_SRC ?= .
RESET_TERMS_RUN ?= $(RESET_TERMS_BUILD)/bench_reset_terms

bench-reset-terms:
	rm -rf $(RESET_TERMS_RUN)
	mkdir -p $(RESET_TERMS_RUN)
	printf '%s\n' $(call reset_terms_sources,$(RESET_TERMS_SRC)) > $(RESET_TERMS_RUN)/sim.f
	status=0; \
	(cd $(RESET_TERMS_RUN) && timeout $(RESET_TERMS_TIMEOUT) $(call sim_check_run,sim.f,bin_tb_reset_terms,)) \
		> $(RESET_TERMS_RUN)/sim.log 2>&1 || status=1; \
	grep -E '^(INFO: (tile|marker_cut|trailer_cut|[0-9]+ episodes)|ERROR|BENCH)' $(RESET_TERMS_RUN)/sim.log; \
	tail -n 1 $(RESET_TERMS_RUN)/sim.log | grep -qx 'BENCH PASS' || status=1; \
	grep -qE '^INFO: 127 episodes, ' $(RESET_TERMS_RUN)/sim.log || status=1; \
	! grep -qE '^(BENCH FAIL|ERROR at )' $(RESET_TERMS_RUN)/sim.log || status=1; \
	exit $$status

# ============================================================================
# Mutant 102: rec_last on the port reset alone
# ============================================================================
# The tile registers its reset once more than the port registers, so after
# a reset of one cycle the packer still sends for one cycle with the core
# reset low. Without its core reset term rec_last then rises with rec_valid
# low. Only the 1-cycle cuts of a last word can show it, and the bench must
# fail on the port check and nothing else, not by its watchdog or the
# timeout.

REC_LAST_FAULT      := $(RESET_TERMS_BUILD)/rec_last_fault
REC_LAST_FAULT_LINE := ^ERROR at [0-9.]+ ns: (marker|trailer)_cut_1: rec_last high without rec_valid, 2 cycles after the last reset$$

rec-last-mutant-fault:
	rm -rf $(REC_LAST_FAULT)
	mkdir -p $(REC_LAST_FAULT)/src
	cp -r rtl tb models formal $(REC_LAST_FAULT)/src/
	$(RESET_TERMS_PATCH) -d $(REC_LAST_FAULT)/src < $(RESET_TERMS_CASES)/rec_last_reset.patch
	status=0; \
	$(MAKE) --no-print-directory -f flow/bench_reset_terms.mk bench-reset-terms \
		RESET_TERMS_SRC=$(REC_LAST_FAULT)/src RESET_TERMS_RUN=$(REC_LAST_FAULT)/run > $(REC_LAST_FAULT)/bench.txt 2>&1 || status=$$?; \
	echo "bench exit status $$status"; \
	test $$status -ne 0
	! grep -q 'BENCH FAIL (watchdog)' $(REC_LAST_FAULT)/bench.txt
	tail -n 1 $(REC_LAST_FAULT)/run/sim.log | grep -E '^BENCH FAIL \([0-9]+ errors, 127 episodes\)$$'
	grep -E '$(REC_LAST_FAULT_LINE)' $(REC_LAST_FAULT)/bench.txt
	test "$$(grep -cE '$(REC_LAST_FAULT_LINE)' $(REC_LAST_FAULT)/bench.txt)" = 2
	! grep -E '^ERROR at ' $(REC_LAST_FAULT)/bench.txt | grep -v ': rec_last high without rec_valid, '
	! grep -E '^ERROR at [0-9.]+ ns: (marker|trailer)_cut_[23]: ' $(REC_LAST_FAULT)/bench.txt
	@echo "rec-last-mutant-fault: the reset bench failed on $(notdir $(RESET_TERMS_CASES)/rec_last_reset.patch)"

# ============================================================================
# Mutant 27: lane gate without its reset term
# ============================================================================
# Two proofs, both from zeros on the clock enables that the gates
# implement, one step a cycle. First setup beside its copy with the mutant
# on the same inputs: every output agrees in every cycle, and the origin
# and the offsets whenever setup_ready is high. Then the tile alone: a
# value that a register loads in reset, or from the origin or the offsets
# of setup while setup_ready is low, never reaches a record word or a
# control register that the record port follows. The two designs differ
# only in such values, so their ports agree. Only a proof passes, and each
# cover task must reach its point.

FORMAL_TIMEOUT    ?= 1200
FORMAL_JOBS       ?= 4
TILE_MODULES      := tile_input tile_setup tile_stepper tile_evaluators tile_mask tile_encoder tile_packer
LANE_GATE_PROOF   := $(RESET_TERMS_BUILD)/lane_gate_proof
LANE_GATE_FAULTS  := $(RESET_TERMS_BUILD)/lane_gate_proof_faults

# The tile modules of SRC with their gates as enables, into DEST
# $(call tile_enables,SRC,DEST)
define tile_enables
	mkdir -p $(2)
	for module in $(TILE_MODULES); do \
		python3 formal/gate_enables.py $(1)/$$module.sv $(2)/$$module.sv || exit 1; \
	done
	cp $(1)/bin_tile.sv $(2)/
endef

# Prover sources in DIR: the tile from SRC and, under its own name, the
# setup of PATCH
# $(call lane_gate_setup,DIR,SRC,PATCH)
define lane_gate_setup
	rm -rf $(1)
	mkdir -p $(1)/mutant
	cp -r formal $(1)/
	$(call tile_enables,$(2),$(1)/rtl)
	cp -r rtl $(1)/mutant/
	$(RESET_TERMS_PATCH) -d $(1)/mutant < $(3)
	! cmp -s rtl/tile_setup.sv $(1)/mutant/rtl/tile_setup.sv
	python3 formal/gate_enables.py $(1)/mutant/rtl/tile_setup.sv $(1)/mutant/tile_setup_enables.sv
	sed 's/^module tile_setup /module tile_setup_mutant /' $(1)/mutant/tile_setup_enables.sv > $(1)/rtl/tile_setup_mutant.sv
	grep -q '^module tile_setup_mutant ' $(1)/rtl/tile_setup_mutant.sv
endef

# $(call lane_gate_run,DIR,SBY,TASKS,LOG)
lane_gate_run = status=0; \
	(cd $(1)/formal && timeout $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) $(2) $(3)) > $(1)/$(4) 2>&1 || status=$$?; \
	grep -E 'DONE \(|failed assertion|reached cover' $(1)/$(4); \
	echo "prover exit status $$status"

lane-gate-equivalence:
	$(call lane_gate_setup,$(LANE_GATE_PROOF),rtl,$(RESET_TERMS_CASES)/lane_gate_reset.patch)
	$(call lane_gate_run,$(LANE_GATE_PROOF),lane_gate.sby,edge0 edge1 edge2 reach,setup.log); \
	test $$status -eq 0
	$(call lane_gate_run,$(LANE_GATE_PROOF),tile_clean.sby,clean reach,tile.log); \
	test $$status -eq 0
	for task in edge0 edge1 edge2 reach; do \
		grep -qE "\[lane_gate_$$task\] DONE \(PASS, rc=0\)" $(LANE_GATE_PROOF)/setup.log || exit 1; \
	done
	for task in clean reach; do \
		grep -qE "\[tile_clean_$$task\] DONE \(PASS, rc=0\)" $(LANE_GATE_PROOF)/tile.log || exit 1; \
	done
	@echo "lane-gate-equivalence: both proofs passed, setup against mutant 27 and the tile against reset-time values"

# Each proof must be refuted from zeros on a planted fault: a lane gate
# that also opens in the ready state moves the origin of a ready slot, and
# a walk that keeps valid through a reset walks with the origin loaded in
# it. The setup fault runs against the clean tile.
lane-gate-proof-faults:
	$(call lane_gate_setup,$(LANE_GATE_FAULTS)/setup,rtl,$(RESET_TERMS_CASES)/lane_gate_ready_open.patch)
	$(call lane_gate_run,$(LANE_GATE_FAULTS)/setup,lane_gate.sby,refute,refute.log); \
	test $$status -ne 0 -a $$status -ne 124
	grep -E '\[lane_gate_refute\] DONE \(FAIL, rc=2\)' $(LANE_GATE_FAULTS)/setup/refute.log
	grep -E -m 1 'Assert failed in lane_gate_miter: g_edge\[[0-2]\]\.same_origin$$' $(LANE_GATE_FAULTS)/setup/refute.log
	rm -rf $(LANE_GATE_FAULTS)/tile
	mkdir -p $(LANE_GATE_FAULTS)/tile/source
	cp -r formal $(LANE_GATE_FAULTS)/tile/
	cp -r rtl $(LANE_GATE_FAULTS)/tile/source/
	$(RESET_TERMS_PATCH) -d $(LANE_GATE_FAULTS)/tile/source < $(RESET_TERMS_CASES)/walk_valid_no_reset.patch
	$(call tile_enables,$(LANE_GATE_FAULTS)/tile/source/rtl,$(LANE_GATE_FAULTS)/tile/rtl)
	$(call lane_gate_run,$(LANE_GATE_FAULTS)/tile,tile_clean.sby,refute,refute.log); \
	test $$status -ne 0 -a $$status -ne 124
	grep -E '\[tile_clean_refute\] DONE \(FAIL, rc=2\)' $(LANE_GATE_FAULTS)/tile/refute.log
	grep -E 'failed assertion tile_clean\.walk_clean .* step [0-9]+$$' $(LANE_GATE_FAULTS)/tile/refute.log
	@echo "lane-gate-proof-faults: both proofs failed on their planted faults"
