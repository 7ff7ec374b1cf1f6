# Share of SLVT cells in the final layout, or in the DEF that CHECK_DEF names; exits 1 on a failure

source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_limit 25.0

set def_file [file join $build eco $design.def]
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "FAIL slvt share          cannot read $def_file: $message"
    exit 1
}

# Cells are the logic cells: no macro, tap or fill.
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    puts "FAIL slvt share          no cells in $def_file"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s %-22s %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit %.0f%%" \
    [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] "slvt share" $share $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_limit]
exit [expr {$share <= $slvt_limit ? 0 : 1}]
