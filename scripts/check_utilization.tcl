# Utilization of the final layout, or of the DEF that CHECK_DEF names: cells, taps and macros
# over the core, fill left out; exits 1 on a failure

source [file join [file dirname [info script]] .. flow settings.tcl]

# 62% at the start; repair, the clock tree and hold buffers may add up to 8 points before
# the rows get too full to route.
set utilization_limit 70.0

set def_file [file join $build eco $design.def]
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "FAIL utilization         cannot read $def_file: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[$master getName] in $fill_cells} {
        dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area == 0 || [dict get $areas cells] == 0} {
    puts "FAIL utilization         no core or no cells in $def_file"
    exit 1
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "%s %-22s %.1f%% of the %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2; fill %.0f um2), limit %.0f%%" \
    [expr {$utilization <= $utilization_limit ? "PASS" : "FAIL"}] utilization $utilization $core_area \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas fill] $utilization_limit]
exit [expr {$utilization <= $utilization_limit ? 0 : 1}]
