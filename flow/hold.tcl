# Hold repair after the clock tree in one mode, at both corners; run once for each mode
# usage: MODE=func, run by the layout tool (see tools/tools.mk)

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set ::clock_tree_built 1
load_stage cts $mode {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_constraints_again $mode {estimate_parasitics -placement}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

puts [format "hold %s: setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -min]]

save_stage cts
