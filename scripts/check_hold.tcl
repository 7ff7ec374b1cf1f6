# Area of the buffers that hold repair added, in every mode, against the cell area of the
# final layout or of the DEF that CHECK_DEF names; exits 1 on a failure

source [file join [file dirname [info script]] .. flow settings.tcl]

set hold_area_limit 7.0

set def_file [file join $build eco $design.def]
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "FAIL hold buffers        cannot read $def_file: $message"
    exit 1
}

# Hold repair names its buffers hold1, hold2 and so on, in every stage and mode.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0} {
    puts "FAIL hold buffers        no cells in $def_file"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s %-22s %d buffers, %.1f um2, %.2f%% of %.0f um2 of cells, limit under %.0f%%" \
    [expr {$share < $hold_area_limit ? "PASS" : "FAIL"}] "hold buffers" $hold_count $hold_area \
    $share $cell_area $hold_area_limit]
exit [expr {$share < $hold_area_limit ? 0 : 1}]
