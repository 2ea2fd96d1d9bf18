# Tools of the flow: synthesis, place-and-route, simulation and equivalence check

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= $(shell command -v laypnr)
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

TOOLS_DIR  := $(dir $(lastword $(MAKEFILE_LIST)))
THREADS    ?= 8

# Synthesis
SYNTH_SCRIPT = $(TOOLS_DIR)synth.tcl
SYNTH_CMD    = TMPDIR=/tmp $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route runs the stock flow with this binary as its OpenROAD
PNR_OPENROAD = $(PNR_EXE)

# Equivalence check of a netlist against the reference of the RTL
EQUIV_REF_CMD = TMPDIR=/tmp $(SYNTH_EXE) ref
EQUIV_CMD     = $(EQUIV_EXE) --config

# Simulation
SIM_CMD = $(SIM_EXE) sim
