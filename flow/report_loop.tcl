# The scoreboard check and the read-modify-write loop in the timing of one stage
# usage: STAGE=place, run by the layout tool; writes STAGE/timing_loop.rpt

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
load_stage $stage func
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage in {place cts}} {
    set parasitics {estimate_parasitics -placement}
} else {
    set parasitics {read_spef [file join [stage_dir $stage] $design.spef]}
}
eval $parasitics
if {$stage ne "place"} {
    read_constraints_again func $parasitics
}

set report [open [file join [stage_dir $stage] timing_loop.rpt] w]

# Worst path into each group of registers, or into the macros' data pins
proc worst_into {pins} {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list "-" "none"]
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    return [list [format %.1f [get_property $path slack]] [regsub {\$_.*} $start {}]]
}

proc group_pins {pattern} {
    return [get_pins -quiet [lmap cell [get_cells -quiet $pattern] { format "%s/D" [get_full_name $cell] }]]
}

# scoreboard check: registered match bits and the direct compares of sweeper and map-manager port
puts $report "Scoreboard check, one cycle"
foreach {label pattern} {
    "match bits, a cycle ahead"        "u_dispatch.u_scoreboard.entry_match*"
    "entries"                          "u_dispatch.u_scoreboard.entry_valid*"
    "dispatch admission"               "u_dispatch.*head*"
    "sweeper decision"                 "u_sweeper.state*"
    "map-manager port"                 "u_mm_port.state*"
} {
    lassign [worst_into [group_pins $pattern]] slack start
    puts $report [format "  %-34s %-42s %8s ps  from %s" $label $pattern $slack $start]
}

# loop of lane 0, from the bank read to the bank write, in the specification's steps
puts $report "\nRead-modify-write loop, lane 0"
foreach {cycles label pattern} {
    "0-1"   "read-data register at the macro"  "g_bank*.u_bank.read_data*"
    "2"     "read crossbar"                     "u_read_xbar.rd_data*"
    "3"     "lane test inputs"                  "g_lane*0*.u_lane.test_*"
    "4-6"   "validity and normal test"          "g_lane*0*.u_lane.u_test.sum_*"
    "4-6"   "compare"                           "g_lane*0*.u_lane.u_test.compare_*"
    "9"     "best match"                        "g_lane*0*.u_lane.u_test.best_*"
    "10"    "pick"                              "g_lane*0*.u_lane.u_test.pick_*"
    "10"    "divider"                           "g_lane*0*.u_lane.u_divide.stage_*"
    "10-13" "c * n + w * m"                     "g_lane*0*.u_lane.u_blend.vector*"
    "12-15" "squared length"                    "g_lane*0*.u_lane.u_blend.square_*"
    "16-17" "reciprocal square root"            "g_lane*0*.u_lane.u_blend.scale*"
    "16-22" "p - pm, position and radius"       "g_lane*0*.u_lane.u_blend.delta*"
    "18-22" "v * R, rounded and clamped"        "g_lane*0*.u_lane.u_blend.product*"
    "17-22" "slot writes"                       "g_lane*0*.u_lane.slot_*"
    "22"    "write port"                        "g_lane*0*.u_lane.wr_*"
    "23"    "bank input register"               "g_bank*.u_bank.macro_data*"
} {
    lassign [worst_into [group_pins $pattern]] slack start
    puts $report [format "  %-6s %-34s %-44s %8s ps  from %s" $cycles $label $pattern $slack $start]
}
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet g_bank*.u_bank.u_ram] -filter "direction == input"]
lassign [worst_into $macro_pins] slack start
puts $report [format "  %-6s %-34s %-44s %8s ps  from %s" 24 "macro write" "g_bank*.u_bank.u_ram" $slack $start]
close $report
puts [exec cat [file join [stage_dir $stage] timing_loop.rpt]]
