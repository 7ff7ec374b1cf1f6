# Placement: timing-driven global placement, scan chains, design and setup repair, detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage clock_gates

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

# every switching port gets a buffer of its own
buffer_ports

# The clock controller and the buffers of clk and test_clk go beside the clock pins, where
# the tree starts, and are legalized there with the rest. Timing-driven placement drew them
# 70 um west on one netlist, which put 25 ps more on every sink.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set controller_x [expr {min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax])}]
set controller_y [expr {min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax])}]
set controller {}
foreach inst [$block getInsts] {
    if {[string first u_occ. [$inst getName]] == 0} { lappend controller $inst }
}
foreach port {clk test_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] { lappend controller [$iterm getInst] }
}
foreach inst $controller {
    set box [$inst getBBox]
    $inst setLocation [expr {$controller_x - [$box dx]}] [expr {$controller_y - [$box dy]}]
}
puts "placement: [llength $controller] controller and clock pin cells moved beside clk"

# Repair leaves nets under case analysis unbuffered, so scan_en is freed for it and gets its
# buffer tree, then held again for timing.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# cell area and utilization of each floorplan region
source [file join [stage_dir floorplan] regions.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set region_report [open [file join [stage_dir place] regions.rpt] w]
puts $region_report [format "%-18s %10s %10s %6s" region rows_um2 cells_um2 util]
foreach {name left bottom right top} $regions {
    lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$width > 0 && $height > 0} {
            set row_area [expr {$row_area + double($width) * $height / $dbu / $dbu}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        }
    }
    puts $region_report [format "%-18s %10.0f %10.0f %5.1f%%" $name $row_area $cell_area \
        [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}
close $region_report
puts [exec cat [file join [stage_dir place] regions.rpt]]

save_stage place
