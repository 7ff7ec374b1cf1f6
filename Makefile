# sfu: synthesis and layout

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# FLOW=build/NAME keeps a second copy of the flow's results apart from the main one
FLOW ?= build/flow
export FLOW_BUILD := $(abspath $(FLOW))
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl flow/common.tcl $(LAYOUT_SETTINGS)


.PHONY: ci bench early equivalence equivalence-flat all synth macro_views floorplan power_grid taps scan_swap clock_gates place picture check-floorplan clean FORCE
.PHONY: views loop-report ci-checks ci-bench ci-layout layout-signoff routing-fault gatesim-ci signoff power-sources check-power-sources cts groute droute eco gds routed-picture check-layout check-clock check-vt check-hold check-utilization check-reset
.DELETE_ON_ERROR:

all: place picture check-floorplan gds views routed-picture loop-report

# A stage reruns when the content of its inputs changes: each stamp holds their sums and
# is rewritten only when those differ. The sums go to a file of the shell's own, since the
# sub-makes of the CI target may refresh one stamp side by side.
stamp = md5sum $(filter-out FORCE,$^) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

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
	    STAGE=place MODE=$$mode $(call layout,flow/report_modes.tcl,$(FLOW)/place/timing_$$mode.log) || exit 1; \
	done

# timing of a stage in every mode at both corners, one corner loaded at a time
CORNERS := slow fast
report_timing = for mode in $(TIMED_MODES); do for corner in $(CORNERS); do \
	    STAGE=$(1) MODE=$$mode CORNER=$$corner $(call layout,flow/report_modes.tcl,$(FLOW)/$(1)/timing_$${mode}_$${corner}.log) || exit 1; \
	done; done; grep -h "^$(1) .*WNS" $(FLOW)/$(1)/timing_*.log

# clock tree and setup repair, then hold repair in each mode in turn
cts: $(FLOW)/cts/sfu.odb
$(FLOW)/cts/inputs.md5: flow/cts.tcl flow/hold.tcl flow/scan_stitch.tcl flow/report_modes.tcl $(SETTINGS) $(SDC) $(FLOW)/place/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/cts/sfu.odb: $(FLOW)/cts/inputs.md5
	$(call layout,flow/cts.tcl,$(FLOW)/cts/cts.log)
	for mode in $(TIMED_MODES); do \
	    MODE=$$mode $(call layout,flow/hold.tcl,$(FLOW)/cts/hold_$$mode.log) || exit 1; \
	done
	$(call report_timing,cts)

# global routing with repair on its parasitics
groute: $(FLOW)/groute/sfu.odb
$(FLOW)/groute/inputs.md5: flow/groute.tcl flow/report_modes.tcl $(SETTINGS) $(SDC) $(FLOW)/cts/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/groute/sfu.odb: $(FLOW)/groute/inputs.md5
	$(call layout,flow/groute.tcl,$(FLOW)/groute/groute.log)
	$(call report_timing,groute)

# detailed routing, fill, netlist and parasitics
droute: $(FLOW)/droute/sfu.odb
$(FLOW)/droute/inputs.md5: flow/droute.tcl flow/report_modes.tcl $(SETTINGS) $(SDC) $(FLOW)/groute/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/droute/sfu.odb: $(FLOW)/droute/inputs.md5
	$(call layout,flow/droute.tcl,$(FLOW)/droute/droute.log)
	$(call report_timing,droute)

# ECO rounds on the routed design, one for each mode named, each from the last. The shift
# round repairs the hold of the chains alone (see flow/eco.tcl). Capture mode has a round of
# its own, since its launch clocks differ from func's and sign-off judges its setup apart.
ECO_MODES := func capture shift
eco: $(FLOW)/eco/sfu.odb
$(FLOW)/eco/inputs.md5: flow/eco.tcl flow/report_modes.tcl $(SETTINGS) $(SDC) $(FLOW)/droute/sfu.odb FORCE
	@mkdir -p $(@D); $(stamp)
$(FLOW)/eco/sfu.odb: $(FLOW)/eco/inputs.md5
	from=droute; for mode in $(ECO_MODES); do \
	    ECO_FROM=$$from MODE=$$mode $(call layout,flow/eco.tcl,$(FLOW)/eco/eco_$$mode.log) || exit 1; from=eco; \
	done
	@# the final layout must leave the router's own check with nothing
	@grep -h '^eco: .* router violations' $(FLOW)/eco/eco_*.log | tail -1 | grep -q '^eco: 0 router violations' \
	    || { echo "FAIL eco: router violations left"; exit 1; }
	$(call report_timing,eco)

# the final layout: sign-off reads eco/sfu.def, eco/sfu.v and gds/sfu.gds
gds: $(FLOW)/gds/sfu.gds
$(FLOW)/gds/sfu.gds: flow/gds_merge.py flow/settings.tcl $(FLOW)/eco/sfu.odb
	@mkdir -p $(@D)
	$(call merge_stream,flow/gds_merge.py,eco,$(FLOW)/gds/gds.log)

# hand-off views for chip integration: abstract, a timing view for each corner from a session
# of its own, constraints, netlist, parasitics and GDS
VIEWS := $(FLOW)/views
views: $(VIEWS)/sfu.lef
$(VIEWS)/sfu.lef: flow/views.tcl $(SETTINGS) $(SDC) $(FLOW)/eco/sfu.odb $(FLOW)/gds/sfu.gds
	@mkdir -p $(@D)
	for corner in slow fast; do \
	    CORNER=$$corner $(call layout,flow/views.tcl,$(VIEWS)/views_$$corner.log) > /dev/null || exit 1; \
	done
	cp $(FLOW)/eco/sfu.v $(FLOW)/eco/sfu.spef $(FLOW)/gds/sfu.gds $(VIEWS)/
	@ls $(VIEWS)

routed-picture: $(FLOW)/routed.png
$(FLOW)/routed.png: flow/picture.tcl $(FLOW)/eco/sfu.odb
	PICTURE_STAGE=eco PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=640 $(call open_layout,flow/picture.tcl,$(FLOW)/routed_picture.log)

# own checks on the final layout
# A failing own check passes here only while signoff/pending lists it under its target's name.
check-layout:
	@for check in check-clock check-vt check-hold check-utilization check-reset; do \
	    if ! $(MAKE) --no-print-directory $$check; then \
	        if grep -q "^$$check " signoff/pending; then echo "OPEN $$check: listed in signoff/pending"; \
	        else echo "FAIL $$check: not listed in signoff/pending"; exit 1; fi; \
	    fi; \
	done
check-clock: $(FLOW)/eco/sfu.odb
	status=0; \
	for corner in $(CORNERS); do \
	    CORNER=$$corner $(call layout,scripts/check_clock_tree.tcl,$(FLOW)/check_clock_$$corner.log) > /dev/null || status=1; \
	    grep -E '^(PASS|FAIL) ' $(FLOW)/check_clock_$$corner.log; \
	done; exit $$status
check-vt check-hold check-utilization check-reset: check-%: $(FLOW)/eco/sfu.odb
	$(call open_layout,scripts/check_$*.tcl,$(FLOW)/check_$*.log); status=$$?; \
	    grep -E '^(PASS|FAIL) ' $(FLOW)/check_$*.log; exit $$status

# The sign-off configuration feeds the grid at the bump pads that the power-grid stage found
# on the outline. check-power-sources fails when the committed copy is stale.
POWER_SOURCES_HEADER := "\# Feed points of the drop analysis at the bump pads, generated by flow/power_grid.tcl\n\# from the floorplan's outline; make power-sources copies them here."
power-sources: $(FLOW)/power_grid/sfu.odb
	{ printf $(POWER_SOURCES_HEADER)"\n"; cat $(FLOW)/power_grid/sources.toml; } > signoff/sfu.power.toml
check-power-sources: $(FLOW)/power_grid/sfu.odb
	@{ printf $(POWER_SOURCES_HEADER)"\n"; cat $(FLOW)/power_grid/sources.toml; } | cmp -s - signoff/sfu.power.toml \
	    && echo "PASS power sources: signoff/sfu.power.toml matches the grid" \
	    || { echo "FAIL power sources: signoff/sfu.power.toml differs from the grid; run make power-sources"; exit 1; }

# the one-cycle scoreboard check and the read-modify-write loop, stage by stage, placed and routed
loop-report: $(FLOW)/place/timing_loop.rpt $(FLOW)/eco/timing_loop.rpt
$(FLOW)/%/timing_loop.rpt: flow/report_loop.tcl $(FLOW)/%/sfu.odb
	STAGE=$* $(call layout,flow/report_loop.tcl,$(FLOW)/$*/report_loop.log)

picture: $(FLOW)/placed.png
$(FLOW)/placed.png: flow/picture.tcl $(FLOW)/place/sfu.odb
	$(call open_layout,flow/picture.tcl,$(FLOW)/picture.log)

# floorplan and scan rules on the placed design; a failing rule passes only while
# signoff/pending lists it as check-floorplan/RULE, with spaces as dashes
check-floorplan: $(FLOW)/place/sfu.odb
	$(call open_layout,scripts/check_floorplan.tcl,$(FLOW)/check_floorplan.log); status=$$?; \
	    grep -E '^(PASS|FAIL) |^check_floorplan' $(FLOW)/check_floorplan.log; \
	    [ $$status -eq 0 ] && exit 0; \
	    rules=$$(grep '^FAIL ' $(FLOW)/check_floorplan.log | cut -c6-27 | sed 's/ *$$//; s/ /-/g'); \
	    [ -n "$$rules" ] || exit 1; \
	    for rule in $$rules; do \
	        if grep -q "^check-floorplan/$$rule " signoff/pending; then echo "OPEN check-floorplan/$$rule: listed in signoff/pending"; \
	        else echo "FAIL check-floorplan/$$rule: not listed in signoff/pending"; exit 1; fi; \
	    done

# Equivalence with the RTL. By default a synthesis that keeps the units, and the lane's parts,
# is proved unit by unit. EQUIV_NETLIST names another netlist or a layout database, which is
# proved flat: the clock root is cut out and proved on its own, and the rest is one job, both
# within EQUIV_WHOLE_BUDGET seconds (1,800). EQUIV_HINTS names the synthesis stages if given
# ($(FLOW)/synth/stages for the flow's netlist, which is proved in about a minute).
EQUIV := build/equiv
EQUIV_NETLIST ?= $(EQUIV)/synth/sfu.v
EQUIV_HINTS ?= -
$(EQUIV)/synth/inputs.md5: $(RTL) $(SDC) tools/synth.tcl tools/synth_units.tcl tools/tools.mk flow/settings.tcl $(MACRO_LIBS) FORCE
	@mkdir -p $(@D); $(stamp)
$(EQUIV)/synth/sfu.v: $(EQUIV)/synth/inputs.md5
	$(call synthesize_units,$(EQUIV)/synth,$(RTL)) > $(EQUIV)/synth/synth.log 2>&1
equivalence: $(EQUIV_NETLIST)
	$(call prove_equal,$(EQUIV_NETLIST),$(EQUIV_HINTS),$(EQUIV)/check,$(RTL))

# the flow's own flat netlist, which the layout takes
equivalence-flat: $(FLOW)/synth/sfu.v
	$(call prove_equal,$(FLOW)/synth/sfu.v,$(FLOW)/synth/stages,$(EQUIV)/flat,$(RTL))

# sign-off checks that need only the sources, then the constraints and taps on the placed DEF
SIGNOFF := signoff run signoff/sfu.toml -D flow=$(FLOW) -j $(THREADS)
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: $(FLOW)/place/sfu.odb
	$(SIGNOFF) --early $(FLOW)/place/sfu.def --out build/signoff/early

# sign-off's macro, grid, routing and slack checks on the routed design (placement is in the
# early run); a miss passes only while signoff/pending lists it
layout-signoff: $(FLOW)/gds/sfu.gds
	$(SIGNOFF) --only macros,grid,routing,slack --out build/signoff/layout

# The routing check on a copy of the final DEF with one net's wires removed must fail on that
# net. About 20 minutes, outside CI.
ROUTING_FAULT := build/routing_fault
routing-fault: tests/cases/unrouted_net.py
	rm -rf $(ROUTING_FAULT); mkdir -p $(ROUTING_FAULT)/eco $(ROUTING_FAULT)/synth $(ROUTING_FAULT)/gds
	ln -s $(abspath $(FLOW)/synth/sfu.v) $(ROUTING_FAULT)/synth/sfu.v
	ln -s $(abspath $(FLOW)/gds/sfu.gds) $(ROUTING_FAULT)/gds/sfu.gds
	python3 tests/cases/unrouted_net.py $(FLOW)/eco/sfu.def $(ROUTING_FAULT)/eco/sfu.def > $(ROUTING_FAULT)/net.txt
	signoff run signoff/sfu.toml -D flow=$(ROUTING_FAULT) -j $(THREADS) --only routing --out build/signoff/routing_fault \
	    > $(ROUTING_FAULT)/signoff.log 2>&1; \
	net=$$(cat $(ROUTING_FAULT)/net.txt); tr '\r' '\n' < $(ROUTING_FAULT)/signoff.log | grep -E '^(PASS|FAIL) |^SIGNOFF'; \
	if tr '\r' '\n' < $(ROUTING_FAULT)/signoff.log | grep -q '^FAIL  routing' && grep -rqF "$$net" build/signoff/routing_fault/report.json; then \
	    echo "PASS routing-fault: the routing check fails on net $$net without its wires"; \
	else echo "FAIL routing-fault: the routing check did not fail on net $$net"; exit 1; fi

# the short gate-level runs on the final netlist
gatesim-ci:
	$(MAKE) --no-print-directory gatesim-netlist gatesim-reset gatesim-4state GATESIM_STAGE=eco

# The whole sign-off run from a clean checkout: the flow to GDS, the own checks, then every check.
signoff: all check-layout check-power-sources
	$(SIGNOFF) --out build/signoff/sfu

# The continuous-integration run: the bench checks beside the flow (make -j2 ci), then the
# checks on the placed and routed design, equivalence unit by unit and of the flat netlist, and
# the short gate-level runs.
ci: ci-bench ci-layout
ci-bench: bench
ci-layout: all
	$(MAKE) --no-print-directory -j3 early layout-signoff ci-checks
ci-checks:
	$(MAKE) --no-print-directory check-layout check-power-sources
	$(MAKE) --no-print-directory equivalence THREADS=4
	$(MAKE) --no-print-directory equivalence-flat THREADS=4
	$(MAKE) --no-print-directory gatesim-ci

include model/model.mk

clean:
	rm -rf $(FLOW)

# Gate-level simulation of the layout's netlist. The netlist, the chain table and the capture
# probe are written from the database of GATESIM_STAGE, and NETLIST may name another netlist
# of the same design (GATESIM_RUN then keeps its builds and logs apart).
.PHONY: gatesim gatesim-netlist gatesim-shift gatesim-capture gatesim-bist gatesim-reset gatesim-4state gatesim-faults

GATESIM_STAGE ?= place
GATESIM := build/gatesim/$(GATESIM_STAGE)
GATESIM_RUN ?= $(GATESIM)
NETLIST ?= $(GATESIM)/sfu.v
SEED ?= 1
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
VT_CELLS := build/gatesim/cells_vt.v
# Verilator takes the kit's combinational models and our own sequential ones
VERILATOR_CELLS := $(filter-out %SEQ_RVT_TT_220101.v,$(CELL_MODELS)) tests/gates/cells_seq.v
GATES_BENCH := $(GATESIM_RUN)/obj/tb_gates

gatesim: gatesim-shift gatesim-capture gatesim-bist gatesim-reset

gatesim gatesim-netlist gatesim-shift gatesim-capture gatesim-bist gatesim-reset gatesim-4state gatesim-faults: THREADS = 2

gatesim-netlist: $(GATESIM)/sfu.v
$(GATESIM)/sfu.v $(GATESIM)/chains.txt $(GATESIM)/probes.svh &: tests/gates/write_netlist.tcl $(FLOW)/$(GATESIM_STAGE)/sfu.odb
	@mkdir -p $(GATESIM)
	GATESIM_DB=$(FLOW)/$(GATESIM_STAGE)/sfu.odb GATESIM_OUT=$(GATESIM) \
	    $(call layout,tests/gates/write_netlist.tcl,$(GATESIM)/netlist.log)
	@grep -E '^scan chain' $(GATESIM)/netlist.log

$(VT_CELLS): tests/gates/vt_cells.py
	@mkdir -p $(@D)
	python3 tests/gates/vt_cells.py $@ $(CELL_MODELS)

# One Verilator model for the shift, capture and BIST runs. The data-flow optimization and the
# C++ optimizer are off because with them the flat netlist took over 80 minutes to build,
# against about 27 without, and the runs are short.
$(GATES_BENCH): $(NETLIST) $(GATESIM)/probes.svh $(VT_CELLS) tests/gates/cells_seq.v tests/gates/gates.f $(shell cat tests/gates/gates.f)
	@mkdir -p $(@D)
	verilator --binary --timing --verilate-jobs 1 --build-jobs 2 -fno-dfg -CFLAGS -O0 \
	    --top-module tb_gates --timescale 1ns/1ps --no-sched-zero-delay \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	    -I$(GATESIM) -Mdir $(@D) -o tb_gates -f tests/gates/gates.f $(VT_CELLS) $(VERILATOR_CELLS) $(NETLIST) \
	    > $(GATESIM_RUN)/verilate.log 2>&1

GATES_RUN_ARGS ?=
gatesim-shift gatesim-capture gatesim-bist: gatesim-%: $(GATES_BENCH) $(GATESIM)/chains.txt
	$(GATES_BENCH) +run=$* +chains=$(GATESIM)/chains.txt +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	    $(GATES_RUN_ARGS) > $(GATESIM_RUN)/$*.log 2>&1; status=$$?; \
	    grep -Ev '^(- |%|\[|Aborting)' $(GATESIM_RUN)/$*.log; exit $$status

gatesim-reset: $(NETLIST) $(VT_CELLS) tests/gates/reset.f $(shell cat tests/gates/reset.f)
	tools/gatesim.sh tb_reset $(GATESIM_RUN)/reset tests/gates/reset.f $(GATESIM) $(VT_CELLS) $(CELL_MODELS) $(NETLIST) \
	    > $(GATESIM_RUN)/reset.log 2>&1; status=$$?; \
	    grep -E '^(outputs|checked|rst_n|scan_out|final|NOTE|ERROR|PASS|FAIL|[0-9]+ output)' $(GATESIM_RUN)/reset.log; \
	    exit $$status

# The shift, capture and BIST runs again in four states, in about a minute
gatesim-4state: $(NETLIST) $(GATESIM)/chains.txt $(GATESIM)/probes.svh $(VT_CELLS) tests/gates/gates.f $(shell cat tests/gates/gates.f)
	for run in shift capture bist; do \
	    tools/gatesim.sh tb_gates $(GATESIM_RUN)/gates_4state tests/gates/gates.f $(GATESIM) $(VT_CELLS) $(CELL_MODELS) \
	        $(NETLIST) +run=$$run +chains=$(GATESIM)/chains.txt > $(GATESIM_RUN)/$${run}_4state.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|ERROR|capture|BIST|readies|  *[0-9]+ .*FAIL$$)' $(GATESIM_RUN)/$${run}_4state.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# Every bench must fail on a netlist with a broken chain, a capture counter that cannot reach two
# and a TAP output without its reset, and the BIST run on a macro model with a stuck bit.
FAULTS := build/gatesim/faults
GATES_FAULTS := 'u_read_xbar.rd_data[0]$$_DFF_P_:SI=1'"'"'b0' 'u_occ.pulse_count[1]$$_DFFE_PP_:D=1'"'"'b0' \
    'u_tap.tdo_en$$_DFF_NN0_:RESETN=1'"'"'b1'
$(FAULTS)/sfu.v: $(GATESIM)/sfu.v tests/gates/mutate.py
	@mkdir -p $(@D)
	python3 tests/gates/mutate.py $< $@ $(GATES_FAULTS)

# A bench counts as failing only on its own FAIL line, not on a build error.
gatesim-faults: $(FAULTS)/sfu.v
	for run in shift capture reset bist; do \
	    if [ $$run = bist ]; then \
	        args="GATES_RUN_ARGS=+stuck_at_0=g_bank[5].u_bank.u_ram +stuck_address=77 +stuck_bit=3"; \
	    else \
	        args="NETLIST=$(FAULTS)/sfu.v GATESIM_RUN=$(FAULTS)"; \
	    fi; \
	    $(MAKE) --no-print-directory gatesim-$$run "$$args" > $(FAULTS)/make_$$run.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|ERROR|capture|macro model|  *[0-9]+ .*FAIL$$)' $(FAULTS)/make_$$run.log | head -8; \
	    if [ $$status -eq 0 ] || ! grep -q '^FAIL gates' $(FAULTS)/make_$$run.log; then \
	        echo "FAIL faults: gatesim-$$run did not fail on its faulty input"; exit 1; \
	    fi; \
	done
	@echo "PASS faults: every bench failed on its faulty input"
