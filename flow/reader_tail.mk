# ============================================================================
# reader_tail.mk    Proof of the reader's trailer length mutant
# ============================================================================
# Runs from the repository root, each run in an empty folder under
# build/mutant_tests. A patch is applied to a copy of the reader, so rtl/
# is never touched. A run that stops short or times out fails.

READER_TAIL_BUILD   := build/mutant_tests
READER_TAIL_CASES   := tests/cases/reader_tail
READER_TAIL_PROOF   := $(READER_TAIL_BUILD)/reader_tail_proof
READER_TAIL_FAULT   := $(READER_TAIL_BUILD)/reader_tail_fault
READER_TAIL_TIMEOUT ?= 300
READER_TAIL_JOBS    ?= 4
READER_TAIL_PATCH   := patch -p1 -s -F 0 --no-backup-if-mismatch -r -

.PHONY: reader-tail-equivalence reader-tail-proof-fault

# ============================================================================
# Mutant 104: trailer length not loaded
# ============================================================================
# In READER_TAIL the mutant leaves request_length as it is instead of
# loading 1. The length of a two-word segment is loaded when it is chosen,
# or it stays from an earlier trailer that is still waiting, so it is 1
# already. Only a list that answered a long request before accepting it
# could leave a longer length there, and the lists answer four cycles
# after the accept at the earliest. The proof runs the reader beside its
# copy with the mutant under the assumptions of the reader proof and shows
# every output equal, and the request fields whenever a request is posted.

# Prover sources in DIR: formal/, the reader and, under its own name, the
# reader of PATCH
# $(call reader_tail_setup,DIR,PATCH)
define reader_tail_setup
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/source/rtl
	cp -r formal $(1)/
	cp rtl/bin_drainer_reader.sv $(1)/rtl/
	cp rtl/bin_drainer_reader.sv $(1)/source/rtl/
	$(READER_TAIL_PATCH) -d $(1)/source < $(2)
	! cmp -s rtl/bin_drainer_reader.sv $(1)/source/rtl/bin_drainer_reader.sv
	sed 's/^module bin_drainer_reader (/module bin_drainer_reader_mutant (/' \
		$(1)/source/rtl/bin_drainer_reader.sv > $(1)/rtl/bin_drainer_reader_mutant.sv
	grep -q '^module bin_drainer_reader_mutant (' $(1)/rtl/bin_drainer_reader_mutant.sv
endef

# $(call reader_tail_run,DIR,TASKS,LOG)
reader_tail_run = status=0; \
	(cd $(1)/formal && timeout $(READER_TAIL_TIMEOUT) sby -f -j $(READER_TAIL_JOBS) reader_tail.sby $(2)) \
		> $(1)/$(3) 2>&1 || status=$$?; \
	grep -E 'DONE \(|failed assertion|reached cover' $(1)/$(3); \
	echo "prover exit status $$status"

reader-tail-equivalence:
	$(call reader_tail_setup,$(READER_TAIL_PROOF),$(READER_TAIL_CASES)/tail_length_mutant.patch)
	$(call reader_tail_run,$(READER_TAIL_PROOF),equal reach,proof.log); \
	test $$status -eq 0
	grep -qE '\[reader_tail_equal\] DONE \(PASS, rc=0\)' $(READER_TAIL_PROOF)/proof.log
	grep -qE '\[reader_tail_reach\] DONE \(PASS, rc=0\)' $(READER_TAIL_PROOF)/proof.log
	grep -qE 'reached cover statement reader_tail_miter\.trailer_request ' $(READER_TAIL_PROOF)/proof.log
	grep -qE 'reached cover statement reader_tail_miter\.trailer_behind ' $(READER_TAIL_PROOF)/proof.log
	@echo "reader-tail-equivalence: the reader and mutant 104 agree at every output from reset"

# ============================================================================
# Planted fault
# ============================================================================
# A trailer that asks for two words must be refuted from reset on the
# request check alone.

reader-tail-proof-fault:
	$(call reader_tail_setup,$(READER_TAIL_FAULT),$(READER_TAIL_CASES)/tail_length_two.patch)
	$(call reader_tail_run,$(READER_TAIL_FAULT),refute,refute.log); \
	test $$status -ne 0 -a $$status -ne 124
	grep -E '\[reader_tail_refute\] DONE \(FAIL, rc=2\)' $(READER_TAIL_FAULT)/refute.log
	grep -E 'failed assertion reader_tail_miter\.same_request at .* step [0-9]+$$' $(READER_TAIL_FAULT)/refute.log
	! grep 'failed assertion' $(READER_TAIL_FAULT)/refute.log | grep -v 'reader_tail_miter\.same_request '
	@echo "reader-tail-proof-fault: the proof failed on $(notdir $(READER_TAIL_CASES)/tail_length_two.patch)"
