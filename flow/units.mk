# ============================================================================
# units.mk    Cells and flops of the synthesized top by unit
# ============================================================================
# Runs from the repository root, after tile.mk and top.mk. No target here
# depends on a netlist, so none of them starts synthesis. A missing netlist
# fails the count instead.

TOP_BUILD ?= build/bin_top

.PHONY: top-units cell-units-faults

# The report is written whole or not at all
top-units:
	python3 scripts/cell_units.py --registers $(TOP_BUILD)/synth.v > $(TOP_BUILD)/synth_units.tmp
	mv $(TOP_BUILD)/synth_units.tmp $(TOP_BUILD)/synth_units.txt

# ----------------------------------------------------------------------------
# Planted faults of the unit count
# ----------------------------------------------------------------------------
# Each netlist must stop the count with its own line: a cell under an
# instance that is no unit of the top, a gate in the top's own module, and
# a netlist cut short inside a cell.

UNITS_FAULTS := build/cell_units/faults
UNITS_CASES  := tests/cases/cell_units

cell-units-faults:
	rm -rf $(UNITS_FAULTS)
	mkdir -p $(UNITS_FAULTS)
	@echo "== cell units: cell of no unit"
	! python3 scripts/cell_units.py $(UNITS_CASES)/unknown_unit.v > $(UNITS_FAULTS)/unknown_unit.txt 2>&1
	grep '^cell_units: FAIL cell u_scrambler._0004_ (INVx1_ASAP7_75t_L) has no unit in bin_top$$' \
		$(UNITS_FAULTS)/unknown_unit.txt
	@echo "== cell units: gate in the top's own module"
	! python3 scripts/cell_units.py $(UNITS_CASES)/top_gate.v > $(UNITS_FAULTS)/top_gate.txt 2>&1
	grep '^cell_units: FAIL cell _0004_ (NAND2x1_ASAP7_75t_L) at the level of bin_top is neither' \
		$(UNITS_FAULTS)/top_gate.txt
	@echo "== cell units: netlist cut short"
	! python3 scripts/cell_units.py $(UNITS_CASES)/cut_short.v > $(UNITS_FAULTS)/cut_short.txt 2>&1
	grep '^cell_units: FAIL the netlist ends inside a statement' $(UNITS_FAULTS)/cut_short.txt
	@echo "cell-units-faults: the count failed on every planted fault"
