THREADS := 4

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(SYNTH) --version
SYNTH_SUMMARY := grep -E 'FLOW-040|PROOF-001'

# PLACE AND ROUTE
# Takes a Tcl file as its last word, as openroad does. Layout runs keep to 8 threads, whatever the
# other tools take, so that their results repeat.
PNR_THREADS := 8
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
# Tries of one stage side by side, three at a time
PNR_TRY_THREADS := 4
PNR_TRY := laypnr -no_init -no_splash -exit -threads $(PNR_TRY_THREADS)

# SIMULATION
SIM := poppy sim --threads $(THREADS)

# Gate-level runs with the kit's functional models: gates have no delay and flops one unit, so a
# clock edge reaches every flop through the tree before any flop output moves.
GATE_SIM := $(SIM) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify

# EQUIVALENCE
EQCHECK := eqcheck
EQCHECK_RUN := tools/eqcheck.sh
EQCHECK_NETLISTS := tools/eqcheck_netlists.sh
EQUIVALENCE_RUN := $(EQCHECK_RUN)

# REPORTS
CELL_REPORT := $(SYNTH) tools/cell_report.tcl

# LAYOUT HOOKS
# Sourced by flow/common.tcl, for the steps that use laypnr's own commands.
PNR_HOOKS := tools/layout_hooks.tcl
