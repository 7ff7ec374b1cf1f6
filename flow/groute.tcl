# Global routing with setup and hold repair on global-route parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage cts func {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Signals and clocks route on M1 to M7; M8 and M9 carry the supply alone.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir [stage_dir groute]
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
read_constraints_again func {estimate_parasitics -global_routing}
puts [format "global route: func setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair on the routes' parasitics, rerouting only what changed
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repaired.rpt]
check_placement -verbose

# The kit has one set of wire values, so the estimate written for each corner is the same
# and one copy serves both.
estimate_parasitics -global_routing -spef_file [file join $report_dir $design.spef]
file rename -force [file join $report_dir ${design}_slow.spef] [file join $report_dir $design.spef]
file delete [file join $report_dir ${design}_fast.spef]
puts [format "global route: after repair, func setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

save_stage groute
