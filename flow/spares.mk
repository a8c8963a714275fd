# ============================================================================
# spares.mk    Spare cell check and tables of both levels
# ============================================================================
# Runs from the repository root. No target here starts the layout flow. A
# missing database or cluster table fails the check instead.

ifndef pnr_script
include tools/tools.mk
endif
ifndef TILE_RESULTS
include flow/tile.mk
endif
ifndef TOP_RESULTS
include flow/top.mk
endif

SPARE_BUILD   := build/spares
SPARE_DOC     := doc/generated
SPARE_THREADS ?= 4

SPARE_TILE_DB    ?= $(TILE_FINAL)/6_final.odb
SPARE_TILE_TABLE ?= $(TILE_RESULTS)/spare_cells.txt
SPARE_TILE_UNITS ?= $(TILE_BUILD)/synth_units.txt
SPARE_TOP_DB     ?= $(TOP_FINAL)/6_final.odb
SPARE_TOP_TABLE  ?= $(TOP_RESULTS)/spare_cells.txt
SPARE_TOP_UNITS  ?= $(TOP_BUILD)/synth_units.txt

# Every unit must hold a cluster of its own. At the top the check also
# finds the areas that must hold one from the macros.
SPARE_TILE_REGIONS := input setup stepper evaluators mask encoder packer
SPARE_TOP_REGIONS  := input distributor return resets reader0 reader1 control issue lists slice stage \
	wbuf0 wbuf1 wbuf2 wbuf3 wbuf4 wbuf5 wbuf6 wbuf7

.PHONY: spare-check spare-check-fault spare-tables spare-check-used-fault

# $(call spare_check,DB,TABLE,REGIONS,AREAS,SUMMARY)
spare_check = SPARE_DB=$(1) SPARE_TABLE=$(2) SPARE_REGIONS='$(3)' SPARE_AREAS=$(4) SPARE_SUMMARY=$(5) \
	$(pnr_script) scripts/check_spares.tcl

# $(call spare_run,LEVEL,DB,TABLE,REGIONS,AREAS) checks one level into
# SPARE_BUILD/LEVEL.txt, with its summary beside it, and fails unless the
# check ends on its PASS line
spare_run = echo "== $(1), $(2)"; \
	$(call spare_check,$(2),$(3),$(4),$(5),$(SPARE_BUILD)/$(1).tsv) > $(SPARE_BUILD)/$(1).txt 2>&1; \
	grep -E '^spare_check: (FAIL|PASS|[a-z_]+ uses )' $(SPARE_BUILD)/$(1).txt || tail -5 $(SPARE_BUILD)/$(1).txt; \
	grep -q '^spare_check: PASS' $(SPARE_BUILD)/$(1).txt

# ============================================================================
# Check of the routed levels
# ============================================================================

spare-check: THREADS = $(SPARE_THREADS)
spare-check:
	rm -f $(SPARE_BUILD)/bin_tile.* $(SPARE_BUILD)/bin_top.*
	mkdir -p $(SPARE_BUILD)
	@status=0; \
	$(call spare_run,bin_tile,$(SPARE_TILE_DB),$(SPARE_TILE_TABLE),$(SPARE_TILE_REGIONS),0) || status=1; \
	$(call spare_run,bin_top,$(SPARE_TOP_DB),$(SPARE_TOP_TABLE),$(SPARE_TOP_REGIONS),1) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# A copy of the routed tile loses the packer's only cluster and one XOR of
# another, and one spare flop loses its clock. The check must fail with a
# line of its own for each. The table script must refuse a summary with a
# cluster one cell short and write no table.

SPARE_FAULTS := $(SPARE_BUILD)/faults
SPARE_CASES  := tests/cases/spares

spare-check-fault: THREADS = $(SPARE_THREADS)
spare-check-fault:
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	@echo "== spare check: a cluster and a spare removed, a spare flop unclocked"
	FAULT_IN=$(SPARE_TILE_DB) FAULT_OUT=$(abspath $(SPARE_FAULTS))/removed.odb \
		$(pnr_script) $(SPARE_CASES)/plant_removal.tcl > $(SPARE_FAULTS)/plant_removal.log 2>&1
	! $(call spare_check,$(SPARE_FAULTS)/removed.odb,$(SPARE_TILE_TABLE),$(SPARE_TILE_REGIONS),0,) \
		> $(SPARE_FAULTS)/removed.txt 2>&1
	grep '^spare_check: FAIL cluster spare_packer_0 of the insertion table is missing' $(SPARE_FAULTS)/removed.txt
	grep '^spare_check: FAIL region packer has no cluster' $(SPARE_FAULTS)/removed.txt
	grep '^spare_check: FAIL spare_setup_1 holds 0 xor, not 1' $(SPARE_FAULTS)/removed.txt
	grep '^spare_check: FAIL spare flop spare_mask_0_flop_1 is not clocked from a clock port' $(SPARE_FAULTS)/removed.txt
	grep '^spare_check: FAIL, 4 problems' $(SPARE_FAULTS)/removed.txt
	@echo "== spare tables: a cluster one cell short"
	$(call spare_check,$(SPARE_TILE_DB),$(SPARE_TILE_TABLE),$(SPARE_TILE_REGIONS),0,$(SPARE_FAULTS)/good.tsv) \
		> $(SPARE_FAULTS)/good.txt 2>&1
	sed -f $(SPARE_CASES)/short_cluster.sed $(SPARE_FAULTS)/good.tsv > $(SPARE_FAULTS)/short.tsv
	! cmp -s $(SPARE_FAULTS)/good.tsv $(SPARE_FAULTS)/short.tsv
	! python3 scripts/spare_tables.py --level bin_tile --summary $(SPARE_FAULTS)/short.tsv \
		--database $(SPARE_TILE_DB) --units $(SPARE_TILE_UNITS) $(SPARE_FAULTS)/short.rst > $(SPARE_FAULTS)/short.log
	grep '^spare_tables: FAIL .*short.tsv: spare_[a-z0-9_]* holds 21 cells, not the 22 of the mix' $(SPARE_FAULTS)/short.log
	test ! -e $(SPARE_FAULTS)/short.rst
	@echo "spare-check-fault: the check and the tables failed on their planted faults"

# ============================================================================
# Tables of the integration notes
# ============================================================================
# From the summaries of a passing check. Each table is written to the build
# folder first, so a failed script leaves the committed one as it was.

spare-tables: spare-check
	python3 scripts/spare_tables.py --level bin_tile --summary $(SPARE_BUILD)/bin_tile.tsv \
		--database $(SPARE_TILE_DB) --units $(SPARE_TILE_UNITS) $(SPARE_BUILD)/bin_tile_spares.rst
	python3 scripts/spare_tables.py --level bin_top --summary $(SPARE_BUILD)/bin_top.tsv \
		--database $(SPARE_TOP_DB) --units $(SPARE_TOP_UNITS) $(SPARE_BUILD)/bin_top_spares.rst
	mkdir -p $(SPARE_DOC)
	for table in bin_tile_spares.rst bin_top_spares.rst; do \
		cmp -s $(SPARE_BUILD)/$$table $(SPARE_DOC)/$$table || cp $(SPARE_BUILD)/$$table $(SPARE_DOC)/$$table; \
	done
	@echo "spare-tables: $(SPARE_DOC)/bin_tile_spares.rst $(SPARE_DOC)/bin_top_spares.rst"

# ----------------------------------------------------------------------------
# Planted use and fault
# ----------------------------------------------------------------------------
# In a copy of the routed top, the first NAND2 of the lists' only cluster
# gates two signal nets and drives the first inverter, which takes over a
# load of the first net. The check must pass and count both spares as used
# in the lists region, and the table must list them. In a second copy the
# inverter's output is left open, and the check must fail on that
# half-connected spare alone. The table script must refuse a summary that
# lists a tie as used.

SPARE_USED_FAULTS := $(SPARE_BUILD)/used_faults
SPARE_PLANTED    := spare_lists_0

spare-check-used-fault: THREADS = $(SPARE_THREADS)
spare-check-used-fault:
	rm -rf $(SPARE_USED_FAULTS)
	mkdir -p $(SPARE_USED_FAULTS)
	@echo "== spare check: a NAND2 and an inverter of $(SPARE_PLANTED) used"
	FAULT_IN=$(SPARE_TOP_DB) FAULT_OUT=$(abspath $(SPARE_USED_FAULTS))/used.odb PLANT_CLUSTER=$(SPARE_PLANTED) \
		$(pnr_script) $(SPARE_CASES)/plant_use.tcl > $(SPARE_USED_FAULTS)/plant_used.log 2>&1
	grep '^plant_use:' $(SPARE_USED_FAULTS)/plant_used.log
	@$(call spare_run,used_faults/used,$(SPARE_USED_FAULTS)/used.odb,$(SPARE_TOP_TABLE),$(SPARE_TOP_REGIONS),1)
	grep '^spare_check: region lists uses 2 of 22 spares, 20 left' $(SPARE_USED_FAULTS)/used.txt
	grep -E '^spare_check: kind nand2 uses 1 of [0-9]+ spares, [0-9]+ left' $(SPARE_USED_FAULTS)/used.txt
	grep -E '^spare_check: kind inv uses 1 of [0-9]+ spares, [0-9]+ left' $(SPARE_USED_FAULTS)/used.txt
	grep -P '^$(SPARE_PLANTED)\t.*\t$(SPARE_PLANTED)_inv_0,$(SPARE_PLANTED)_nand2_0$$' $(SPARE_USED_FAULTS)/used.tsv
	@echo "== spare check: an inverter half-connected"
	FAULT_IN=$(SPARE_TOP_DB) FAULT_OUT=$(abspath $(SPARE_USED_FAULTS))/half.odb PLANT_CLUSTER=$(SPARE_PLANTED) PLANT_OPEN=1 \
		$(pnr_script) $(SPARE_CASES)/plant_use.tcl > $(SPARE_USED_FAULTS)/plant_half.log 2>&1
	grep '^plant_use:' $(SPARE_USED_FAULTS)/plant_half.log
	! $(call spare_check,$(SPARE_USED_FAULTS)/half.odb,$(SPARE_TOP_TABLE),$(SPARE_TOP_REGIONS),1,) \
		> $(SPARE_USED_FAULTS)/half.txt 2>&1
	grep '^spare_check: FAIL $(SPARE_PLANTED)_inv_0 is half-connected, input A is on $(SPARE_PLANTED)_plant_gated and its output is open' \
		$(SPARE_USED_FAULTS)/half.txt
	grep '^spare_check: FAIL, 1 problems' $(SPARE_USED_FAULTS)/half.txt
	@echo "== spare tables: the used spares, then a tie listed as used"
	python3 scripts/spare_tables.py --level bin_top --summary $(SPARE_USED_FAULTS)/used.tsv \
		--database $(SPARE_USED_FAULTS)/used.odb --units $(SPARE_TOP_UNITS) $(SPARE_USED_FAULTS)/used.rst
	grep -E '^The 2 spares below are used, and the other [0-9]+ are left.' $(SPARE_USED_FAULTS)/used.rst
	grep -E '^$(SPARE_PLANTED) +lists +$(SPARE_PLANTED)_nand2_0 +nand2 +NAND2x1_ASAP7_75t_L$$' $(SPARE_USED_FAULTS)/used.rst
	sed -f $(SPARE_CASES)/used_tie.sed $(SPARE_USED_FAULTS)/used.tsv > $(SPARE_USED_FAULTS)/tie.tsv
	! cmp -s $(SPARE_USED_FAULTS)/used.tsv $(SPARE_USED_FAULTS)/tie.tsv
	! python3 scripts/spare_tables.py --level bin_top --summary $(SPARE_USED_FAULTS)/tie.tsv \
		--database $(SPARE_USED_FAULTS)/used.odb --units $(SPARE_TOP_UNITS) $(SPARE_USED_FAULTS)/tie.rst > $(SPARE_USED_FAULTS)/tie.log
	grep '^spare_tables: FAIL .*tie.tsv: $(SPARE_PLANTED) lists $(SPARE_PLANTED)_tiehi_0 as used, which is none of its spares' \
		$(SPARE_USED_FAULTS)/tie.log
	test ! -e $(SPARE_USED_FAULTS)/tie.rst
	@echo "spare-check-used-fault: the check counted the planted use and failed on the half-connected spare"
