# Hand-off views of the routed design for chip integration: the abstract, and the timing
# view of one corner in a session of its own
# usage: CORNER=slow or fast, run by the layout tool (see tools/tools.mk); the abstract
# is written in the slow session

source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set view_dir [stage_dir views]

# Constraints without the driving cell on the inputs, which the timing view would
# otherwise count into every arc from an input. The integrating design drives the ports.
set sdc_dir [file join $view_dir sdc_$corner]
file mkdir $sdc_dir
foreach sdc [glob [file join $root constraints *.sdc]] {
    set text [read [set file [open $sdc]]]
    close $file
    set file [open [file join $sdc_dir [file tail $sdc]] w]
    puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text "# driving cell left to the integrating design"]
    close $file
}

set ::clock_tree_built 1
read_libraries $corner
read_db [file join [stage_dir eco] $design.odb]
read_sdc [file join $sdc_dir ${design}_func.sdc]
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
read_spef [file join [stage_dir eco] $design.spef]

# again once the parasitics stand, for the port budgets' reference (see read_constraints_again)
read_sdc [file join $sdc_dir ${design}_func.sdc]
set_propagated_clock [all_clocks]
read_spef [file join [stage_dir eco] $design.spef]

write_timing_model -library_name ${design}_$corner [file join $view_dir ${design}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
    write_sdc [file join $view_dir ${design}_func.sdc]
}
puts "views: $corner timing view written"
