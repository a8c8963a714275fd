# ============================================================================
# issue_held.mk    Issue stage strobe bench and mutant 8 of the top
# ============================================================================
# Runs from the repository root, each run in an empty folder under
# build/mutant_tests. The mutant is applied to a copy of the sources of its
# own, so rtl/ and tb/ are never touched. A run that stops short, crashes
# or times out fails.

ifndef sim_check_run
include tools/tools.mk
endif

ISSUE_HELD_BUILD   := build/mutant_tests
ISSUE_HELD_CASES   := tests/cases/issue_held
ISSUE_HELD_TIMEOUT ?= 120
ISSUE_HELD_PATCH   := patch -p1 -s -F 0 --no-backup-if-mismatch -r -
ISSUE_HELD_CHECKS  := offer_match beat_taken single_taken table_taken done_taken outstanding_limit quiet

# Packages, the issue stage and the bench, all from SRC
# $(call issue_held_sources,SRC)
issue_held_sources = $(abspath $(addprefix $(1)/,tb/bin_ref_pkg.sv tb/bin_tb_pkg.sv \
	rtl/bin_drainer_issue.sv tb/bin_tb_issue_held.sv))

.PHONY: bench-issue-held table-taken-mutant-fault

# ============================================================================
# Strobe bench
# ============================================================================
# The issue stage alone, with both readers, both pipes, the table sweep and
# the done word driven by the rules of the units around it. Six passes vary
# the stage's room, the gaps between words, the share of link words and the
# response delay, and every push is checked for its word, its address and
# lanes, and the one taken strobe that it must raise.

ISSUE_HELD_SRC ?= .
ISSUE_HELD_RUN ?= $(ISSUE_HELD_BUILD)/bench_issue_held

bench-issue-held:
	rm -rf $(ISSUE_HELD_RUN)
	mkdir -p $(ISSUE_HELD_RUN)
	printf '%s\n' $(call issue_held_sources,$(ISSUE_HELD_SRC)) > $(ISSUE_HELD_RUN)/sim.f
	status=0; \
	(cd $(ISSUE_HELD_RUN) && timeout $(ISSUE_HELD_TIMEOUT) $(call sim_check_run,sim.f,bin_tb_issue_held,)) \
		> $(ISSUE_HELD_RUN)/sim.log 2>&1 || status=1; \
	grep -E '^(INFO|ERROR|BENCH)' $(ISSUE_HELD_RUN)/sim.log; \
	tail -n 1 $(ISSUE_HELD_RUN)/sim.log | grep -qx 'BENCH PASS' || status=1; \
	grep -qE '^INFO: 6 passes, ' $(ISSUE_HELD_RUN)/sim.log || status=1; \
	for check in $(ISSUE_HELD_CHECKS); do \
		grep -qx "INFO: check $$check, 0 errors" $(ISSUE_HELD_RUN)/sim.log || status=1; \
	done; \
	! grep -qE '^(BENCH FAIL|ERROR at )' $(ISSUE_HELD_RUN)/sim.log || status=1; \
	exit $$status

# ============================================================================
# Mutant 8: table_taken on every push
# ============================================================================
# With held_table stuck at 1 in table_taken, every push raises the strobe.
# The lists read it only while a table entry is offered, and no other word
# is pushed then, so the top's bench cannot see it. Here it must show as a
# table_taken error on every push of a beat, record, link or done word,
# counted against the pushes in the bench's closing line, on that check
# alone, and not by the watchdog or the timeout.

TABLE_TAKEN_FAULT      := $(ISSUE_HELD_BUILD)/table_taken_fault
TABLE_TAKEN_FAULT_LINE := ^ERROR at [0-9.]+ ns: [a-z]+: table_taken high on the push of (beat [01] word|record [01] word|link [01] word|done word) [0-9]+$$

table-taken-mutant-fault:
	rm -rf $(TABLE_TAKEN_FAULT)
	mkdir -p $(TABLE_TAKEN_FAULT)/src
	cp -r rtl tb $(TABLE_TAKEN_FAULT)/src/
	$(ISSUE_HELD_PATCH) -d $(TABLE_TAKEN_FAULT)/src < $(ISSUE_HELD_CASES)/table_taken_mutant.patch
	! cmp -s rtl/bin_drainer_issue.sv $(TABLE_TAKEN_FAULT)/src/rtl/bin_drainer_issue.sv
	status=0; \
	$(MAKE) --no-print-directory -f flow/issue_held.mk bench-issue-held \
		ISSUE_HELD_SRC=$(TABLE_TAKEN_FAULT)/src ISSUE_HELD_RUN=$(TABLE_TAKEN_FAULT)/run > $(TABLE_TAKEN_FAULT)/bench.txt 2>&1 || status=$$?; \
	echo "bench exit status $$status"; \
	test $$status -ne 0
	! grep -q 'BENCH FAIL (watchdog)' $(TABLE_TAKEN_FAULT)/bench.txt
	tail -n 1 $(TABLE_TAKEN_FAULT)/run/sim.log | grep -E '^BENCH FAIL \([0-9]+ errors, 6 passes\)$$'
	grep -E -m 4 '$(TABLE_TAKEN_FAULT_LINE)' $(TABLE_TAKEN_FAULT)/bench.txt
	! grep -E '^ERROR at ' $(TABLE_TAKEN_FAULT)/bench.txt | grep -vE '$(TABLE_TAKEN_FAULT_LINE)|: further errors not shown$$'
	for check in $(filter-out table_taken,$(ISSUE_HELD_CHECKS)); do \
		grep -qx "INFO: check $$check, 0 errors" $(TABLE_TAKEN_FAULT)/run/sim.log || exit 1; \
	done
	others=$$(sed -nE 's/^INFO: 6 passes, pushes beat ([0-9]+), record ([0-9]+), link ([0-9]+), table [0-9]+, done ([0-9]+), .*/\1 + \2 + \3 + \4/p' \
		$(TABLE_TAKEN_FAULT)/run/sim.log); \
	test -n "$$others" && \
	grep -x "INFO: check table_taken, $$(( $$others )) errors" $(TABLE_TAKEN_FAULT)/run/sim.log
	@echo "table-taken-mutant-fault: the strobe bench failed on $(notdir $(ISSUE_HELD_CASES)/table_taken_mutant.patch)"
