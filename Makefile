# sfu: synthesis and layout

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# FLOW=build/NAME keeps a second copy of the flow's results apart from the main one
FLOW ?= build/flow
export FLOW_BUILD := $(abspath $(FLOW))
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl flow/common.tcl


.PHONY: ci bench early equivalence all synth macro_views floorplan power_grid taps scan_swap clock_gates place picture check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place picture check-floorplan

# A stage reruns when the content of its inputs changes: each stamp holds their sums and
# is rewritten only when those differ.
stamp = md5sum $(filter-out FORCE,$^) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SRAM timing views without power groups, for synthesis, layout and sign-off
MACRO_LIBS := $(FLOW)/lib/fakeram_256x128.lib $(FLOW)/lib/fakeram7_64x256.lib $(FLOW)/lib/fakeregfile_64x64.lib
macro_views: $(MACRO_LIBS)
$(FLOW)/lib/inputs.md5: flow/macro_views.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D); $(stamp)
$(MACRO_LIBS) &: $(FLOW)/lib/inputs.md5
	tclsh flow/macro_views.tcl

synth: $(FLOW)/synth/sfu.v
$(FLOW)/synth/inputs.md5: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl $(MACRO_LIBS) FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/synth/sfu.v: $(FLOW)/synth/inputs.md5
	$(call synthesize,$(FLOW)/synth,$(RTL)) > $(FLOW)/synth/synth.log 2>&1
	@grep -h "FLOW-040" $(FLOW)/synth/synth.log

# layout stages, each from the database of the one before
floorplan: $(FLOW)/floorplan/sfu.odb
$(FLOW)/floorplan/inputs.md5: flow/floorplan.tcl $(SETTINGS) $(SDC) $(FLOW)/synth/sfu.v FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/floorplan/sfu.odb: $(FLOW)/floorplan/inputs.md5
	$(call layout,flow/floorplan.tcl,$(FLOW)/floorplan/floorplan.log)

power_grid: $(FLOW)/power_grid/sfu.odb
$(FLOW)/power_grid/inputs.md5: flow/power_grid.tcl $(SETTINGS) $(FLOW)/floorplan/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/power_grid/sfu.odb: $(FLOW)/power_grid/inputs.md5
	$(call layout,flow/power_grid.tcl,$(FLOW)/power_grid/power_grid.log)

taps: $(FLOW)/taps/sfu.odb
$(FLOW)/taps/inputs.md5: flow/taps.tcl $(SETTINGS) $(FLOW)/power_grid/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/taps/sfu.odb: $(FLOW)/taps/inputs.md5
	$(call layout,flow/taps.tcl,$(FLOW)/taps/taps.log)

scan_swap: $(FLOW)/scan_swap/sfu.odb
$(FLOW)/scan_swap/inputs.md5: flow/scan_swap.tcl $(SETTINGS) $(FLOW)/taps/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/scan_swap/sfu.odb: $(FLOW)/scan_swap/inputs.md5
	$(call layout,flow/scan_swap.tcl,$(FLOW)/scan_swap/scan_swap.log)

clock_gates: $(FLOW)/clock_gates/sfu.odb
$(FLOW)/clock_gates/inputs.md5: flow/clock_gates.tcl $(SETTINGS) $(FLOW)/scan_swap/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/clock_gates/sfu.odb: $(FLOW)/clock_gates/inputs.md5
	$(call layout,flow/clock_gates.tcl,$(FLOW)/clock_gates/clock_gates.log)

# placed timing of every mode
TIMED_MODES := func capture bist shift
place: $(FLOW)/place/sfu.odb
$(FLOW)/place/inputs.md5: flow/place.tcl flow/scan_stitch.tcl flow/report_modes.tcl $(SETTINGS) $(SDC) $(FLOW)/clock_gates/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/place/sfu.odb: $(FLOW)/place/inputs.md5
	$(call layout,flow/place.tcl,$(FLOW)/place/place.log)
	for mode in $(TIMED_MODES); do \
	    MODE=$$mode $(call layout,flow/report_modes.tcl,$(FLOW)/place/timing_$$mode.log) || exit 1; \
	done

picture: $(FLOW)/placed.png
$(FLOW)/placed.png: flow/picture.tcl $(FLOW)/place/sfu.odb
	$(call open_layout,flow/picture.tcl,$(FLOW)/picture.log)

# floorplan and scan rules on the placed design
check-floorplan: $(FLOW)/place/sfu.odb
	$(call open_layout,scripts/check_floorplan.tcl,$(FLOW)/check_floorplan.log); status=$$?; \
	    grep -E '^(PASS|FAIL) |^check_floorplan' $(FLOW)/check_floorplan.log; exit $$status

# equivalence of the synthesized netlist with the RTL
equivalence: $(FLOW)/synth/sfu.v
	$(call prove_equal,$(FLOW)/synth/sfu.v,$(FLOW)/synth/stages,build/equivalence,$(RTL))

# sign-off checks that need only the sources, then the constraints and taps on the placed DEF
SIGNOFF := signoff run signoff/sfu.toml -j $(THREADS)
bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

early: $(FLOW)/place/sfu.odb
	$(SIGNOFF) --early $(FLOW)/place/sfu.def --out build/signoff/early

# The continuous-integration run. The equivalence check is left out until it decides: on the
# synthesized netlist it ends without an answer (runs/README.rst).
ci: bench all early

include model/model.mk

clean:
	rm -rf $(FLOW)
