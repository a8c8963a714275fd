# ============================================================================
# tools.mk    Tool commands of the implementation flow
# ============================================================================
# Every command line that names the synthesis, layout, simulation or
# equivalence tool stands in this file. Other make files use the variables
# below and speak of the step only.

THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_EXE     := gatesyn
PNR_EXE       := $(shell command -v laypnr)
SIM_EXE       := poppy
EQUIV_EXE     := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synth_run,LEVEL,FILELIST,SDC,OUTDIR,EXTRA) runs the synthesis script
# for one level. EXTRA holds -param NAME=VALUE, -lib FILE and -blackbox NAME.
synth_run = THREADS=$(THREADS) $(SYNTH_EXE) tools/synth.tcl -level $(1) \
	-files $(2) -sdc $(3) -out $(4) $(5) > $(4)/synth.log 2>&1

# Word-level reference for the equivalence check, without the scan outputs,
# which exist only after stitching.
# $(call synth_reference,TOP,FILELIST,OUTFILE,LIBS,EXTRA)
synth_reference = $(SYNTH_EXE) ref --top $(1) -f $(2) $(foreach lib,$(4),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) $(5) -o $(3) --findings $(3).findings

# ----------------------------------------------------------------------------
# Floorplan, placement and views
# ----------------------------------------------------------------------------
# The stock ORFS make flow runs on the layout tool. NUM_CORES pins its threads.
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# A plain script on a saved database
pnr_script = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses inputs inside its working folder and paths through a
# link, so it runs in the real folder with the inputs one level below.
equiv_run = cd "$$(realpath $(1))" && $(EQUIV_EXE) --config $(2) > $(3) 2>&1

# Settings of each level's job. The top's resets reach every flop only
# after their synchronizers and the core reset's two distribution registers,
# so the reset is held for ten ticks. The top has two clocks, on which the
# checker's guard against pulses on clocks and resets cannot run; the
# crossing check of the sign-off covers those instead.
equiv_reset_cycles_bin_tile := 2
equiv_reset_cycles_bin_top  := 10
equiv_control_rule_bin_top  := off

# The job file from its template, with the banner dropped.
# $(call equiv_job,TOP,CLOCKS,RESETS,LIBS,OUTFILE)
equiv_job = sed -e '/^\#/d' -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(2)|g' -e 's|@RESETS@|$(3)|' \
	-e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))|" \
	-e 's|@RESET_CYCLES@|$(equiv_reset_cycles_$(1))|' \
	-e 's|^@CONTROL_RULE@$$|$(if $(equiv_control_rule_$(1)),control_rule: $(equiv_control_rule_$(1)))|' -e '/^$$/d' \
	-e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml.in > $(5)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --threads $(THREADS)

# Short checks of the project, in four states from unknown.
# $(call sim_check_run,FILELIST,TOP,EXTRA) with plusargs in EXTRA
SIM_CHECK_THREADS ?= 4
sim_check_run = $(SIM_EXE) sim -f $(1) --top $(2) --threads $(SIM_CHECK_THREADS) $(3)

# Gate-level netlists run on the kit's cell models without their timing
sim_gate_options := -nospecify
