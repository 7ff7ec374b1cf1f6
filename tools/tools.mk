# The tools behind each step of the flow; the Makefile calls these variables only.

THREADS ?= 8

# synthesis: $(call synthesize,OUT_DIR,RTL_FILES)
SYNTHESIS_TOOL := gatesyn
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(THREADS) $(2)

# synthesis with the units kept, for the equivalence check: $(call synthesize_units,OUT_DIR,RTL_FILES)
synthesize_units = $(SYNTHESIS_TOOL) tools/synth_units.tcl $(1) $(THREADS) $(2)

# layout: $(call layout,SCRIPT,LOG); the scripts use OpenROAD's commands, and
# LAYOUT_SETTINGS names the tool's own settings that each stage reads after its database
LAYOUT_TOOL := laypnr
LAYOUT_SETTINGS := tools/layout_settings.tcl
layout = LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# scripts that read a DEF: pictures and the floorplan check; $(call open_layout,SCRIPT,LOG)
OPEN_LAYOUT_TOOL := openroad
open_layout = QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1

# simulation and equivalence
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# equivalence: $(call prove_equal,NETLIST,HINTS,OUT_DIR,RTL_FILES); the netlist may be a layout database
prove_equal = tools/equivalence.sh $(1) $(2) $(3) $(THREADS) $(4)

# stream merge of the final DEF with the cells' layouts: $(call merge_stream,SCRIPT,STAGE,LOG)
STREAM_TOOL := klayout
merge_stream = $(STREAM_TOOL) -zz -r $(1) -rd stage=$(2) > $(3) 2>&1
