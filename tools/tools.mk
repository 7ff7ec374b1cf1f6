# The tools behind each step of the flow; the Makefile calls these variables only.

THREADS ?= 8

# synthesis: $(call synthesize,OUT_DIR,RTL_FILES)
SYNTHESIS_TOOL := gatesyn
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(THREADS) $(2)

# layout: $(call layout,SCRIPT,LOG); the scripts use OpenROAD's commands
LAYOUT_TOOL := laypnr
layout = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# scripts that read a DEF: pictures and the floorplan check; $(call open_layout,SCRIPT,LOG)
OPEN_LAYOUT_TOOL := openroad
open_layout = QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1

# simulation and equivalence
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# equivalence: $(call prove_equal,NETLIST,STAGES,OUT_DIR,RTL_FILES); tools/equivalence.sh runs the reference writer and the checker
prove_equal = tools/equivalence.sh $(1) $(2) $(3) $(THREADS) $(4)
