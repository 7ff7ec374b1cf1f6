# ECO round on the routed design: timing repair on extracted parasitics in one mode, then
# incremental routing of what changed
# usage: MODE=func (default), run by the layout tool (see tools/tools.mk)

source [file join [file dirname [info script]] common.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "droute"}]
set ::clock_tree_built 1
load_stage $source_stage $mode {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
proc read_parasitics {stage} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file join [stage_dir $stage] $::design.spef]
    }
}
read_parasitics $source_stage
read_constraints_again $mode {read_parasitics $source_stage}

set block [ord::get_db_block]
set report_dir [stage_dir eco]

# The input ports' budgets count from the clock's mean arrival at the registers. Sign-off's
# own extraction puts that reference later than the flow's: on run 14 at 360.3 ps at SS
# against 350.5 ps, so that a window input which the flow repaired to +8.5 ps missed by
# 2.1 ps there. For the repair only, each input's latest arrival against the core clock is
# taken input_guard ps later than the constraints give it; the reports after the round read
# the constraints as they are. The constraints are written out and their input delays read
# back with the guard added, so that the budgets stay in the constraint files alone.
set input_guard 15
proc price_inputs_later {guard} {
    set file [file join [stage_dir eco] guard_$::mode.sdc]
    write_sdc $file
    set text [open $file]
    set count 0
    foreach line [split [read $text] "\n"] {
        if {![regexp {^set_input_delay (\S+) (-clock \[get_clocks \{(\S+)\}\] -max .*)$} $line -> delay rest clock]} continue
        if {$clock eq "tck"} continue
        eval set_input_delay [expr {$delay + $guard}] $rest
        incr count
    }
    close $text
    if {$count == 0} { error "eco: no input delay found to price $guard ps later" }
    puts [format "eco %s: %d input delays priced %.0f ps later for the repair; setup WNS %.1f ps" \
        $::mode $count $guard [worst_slack -max]]
}

# Pins and places of every net, to find the nets that the repair touches
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

puts [format "eco %s before: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

remove_fillers
set before [net_signatures]
set cells_before [llength [$block getInsts]]

global_route -start_incremental
if {$mode eq "shift"} {
    # Shift times the functional ports against test_clk. Their hold is left to the at-speed
    # modes here, as padding them would cost setup there, and only the chains are repaired.
    set functional_ports [get_ports -regexp {(meas|win|mm|evt)_.*}]
    set_false_path -hold -from $functional_ports
    set_false_path -hold -to $functional_ports
    repair_timing -hold -hold_margin $hold_margin
} else {
    # Repair leaves nets under case analysis alone, while sign-off judges the slew of the scan
    # enable and test mode trees in every mode, so both are freed for the electrical repair
    # and held again at this mode's values for timing.
    set held_pins {scan_en 0 test_mode 0}
    if {$mode eq "capture"} {
        set held_pins {scan_en 0 test_mode 1}
    }
    unset_case_analysis [get_ports [dict keys $held_pins]]
    repair_design -slew_margin 5
    dict for {port value} $held_pins {
        set_case_analysis $value [get_ports $port]
    }
    price_inputs_later $input_guard
    # Setup is repaired to 5 ps past zero: on run 13 the flow read +2.0 ps in capture mode
    # where sign-off read -0.19 ps on a window input against its port budget.
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# Wires of every net whose pins changed or moved are routed anew.
set touched 0
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco $mode: [expr {[llength [$block getInsts]] - $cells_before}] cells more, $touched nets to route anew"
global_route -end_incremental

detailed_route -output_drc [file join $report_dir drc_$mode.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc [file join $report_dir drc_final.rpt]
set drc_file [open [file join $report_dir drc_final.rpt]]
puts "eco: [regexp -all -line {^violation type} [read $drc_file]] router violations after fill"
close $drc_file

save_stage eco
write_verilog -remove_cells $physical_cells [file join $report_dir $design.v]

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $report_dir $design.spef]
read_parasitics eco
read_constraints_again $mode {read_parasitics eco}
puts [format "eco %s after: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
