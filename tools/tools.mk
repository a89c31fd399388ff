# Tool commands for the top-level Makefile

THREADS ?= 4

# Synthesis
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route; stage scripts in flow/ use OpenROAD commands only
PNR ?= laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
FLOW_HOOKS := tools/hooks

# Messages of the layout tool that the CI flow fails on
PNR_UNMATCHED := ^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing:)

# Simulation: SIM_RUN TOP SOURCE_OR_LIST...
SIM ?= poppy
SIM_RUN = bash tools/sim_run.sh

# Two-state binary from random register starts, as the sign-off's gate runs:
# SIM_VERILATE build FOLDER TOP TIMESCALE SOURCE_OR_LIST..., then SIM_VERILATE run FOLDER START PLUSARG...
SIM_VERILATE = bash tools/sim_verilate.sh

# Equivalence
EQUIV ?= eqcheck
EQUIV_RUN = bash tools/equiv.sh
