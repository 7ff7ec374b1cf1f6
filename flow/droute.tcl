# Detailed routing, fill, and the final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage groute func {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set report_dir [stage_dir droute]
detailed_route -output_drc [file join $report_dir drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# A call that ends with violations left is followed by up to two more, which start from its
# wires and rework only the marked areas.
for {set round 1} {$round <= 2} {incr round} {
    detailed_route -check_only -output_drc [file join $report_dir drc_round$round.rpt]
    set drc_file [open [file join $report_dir drc_round$round.rpt]]
    set left [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
    if {$left == 0} break
    puts "droute: $left violations left, routing again"
    detailed_route -output_drc [file join $report_dir drc.rpt] \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's own count of what is left, after fill
detailed_route -check_only -output_drc [file join $report_dir drc_final.rpt]
set drc_file [open [file join $report_dir drc_final.rpt]]
puts "droute: [regexp -all -line {^violation type} [read $drc_file]] router violations after fill"
close $drc_file

# Database and DEF first, because extraction drops the router's patches.
save_stage droute
write_verilog -remove_cells $physical_cells [file join $report_dir $design.v]

extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $report_dir $design.spef]
