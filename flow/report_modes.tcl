# Timing of one stage in one mode at one corner, with one corner's views loaded
# usage: STAGE=place MODE=func CORNER=slow, run by the layout tool (see tools/tools.mk)
#
# Placed and tree stages estimate wires from the placement, global routing reads the
# estimate that its stage wrote, and routed stages read their extracted SPEF.

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
load_stage $stage $mode $corner
set_routing_layers -signal $signal_layers -clock $clock_layers

set spef [file join [stage_dir $stage] $design.spef]
if {$stage in {place cts}} {
    set parasitics {estimate_parasitics -placement}
} else {
    set parasitics {read_spef $spef}
}
eval $parasitics
if {$stage ne "place"} {
    read_constraints_again $mode $parasitics
}

set name [expr {$corner eq "slow" ? $mode : "${mode}_$corner"}]
set report [file join [stage_dir $stage] timing_$name.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [format "%s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d setup and %d hold endpoints failing" \
    $stage $mode $corner [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts $summary
set file [open $report a]
puts $file $summary
close $file
