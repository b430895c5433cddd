# Tools and their command lines

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Versions, which every stage counts among its settings
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Synthesis script and its inputs beside the RTL and constraints
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl

# Synthesize a level on THREADS threads, which the netlist does not depend on
# $(call synthesize,LEVEL,FOLDER,LIBRARY LIST,SDC,NAME=VALUE ..)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# Hooks that hold the router's own commands and messages, which the layout scripts call by plain names
ROUTER_HOOKS := tools/router_hooks.tcl

# Run a place-and-route Tcl script without a prompt, on THREADS threads, with a log
# $(call pnr_script,SCRIPT,LOG)
pnr_script = env ROUTER_HOOKS=$(ROUTER_HOOKS) $(PNR) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# Simulate: compile and run at once
# $(call simulate,FILE LIST,TOP,OPTIONS)
simulate = $(SIM) sim -f $(1) --top $(2) $(3)

# Simulator options for gate netlists, which run without their cells' timing, and for the thread count
SIM_GATE_OPTIONS := -nospecify
SIM_THREAD_OPTIONS = --threads $(THREADS)

# Prove equivalence from a job file
# $(call equivalence,JOB)
equivalence = $(EQUIV) --config $(1)

# Equivalence of placed netlists
include $(dir $(lastword $(MAKEFILE_LIST)))equiv.mk
