# Loading shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

# Read the views of one corner, or of both as "slow fast", each then under its own name.
proc read_libraries {{corners slow}} {
    global tech_lef cell_lefs macro_lefs std_libs fast_libs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    set files [dict create slow $std_libs fast $fast_libs]
    if {[llength $corners] == 1} {
        foreach lib [concat [dict get $files $corners] $macro_libs] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [dict get $files $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc stage_dir {stage} {
    global build
    set dir [file join $build $stage]
    file mkdir $dir
    return $dir
}

# Read the database of an earlier stage, with the constraints of one mode. Once the tree
# is built (::clock_tree_built set), the clocks are propagated.
proc load_stage {stage {mode func} {corners slow}} {
    global design sdc_files platform
    read_libraries $corners
    read_db [file join [stage_dir $stage] $design.odb]
    read_sdc [dict get $sdc_files $mode]
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    source [file join $platform setRC.tcl]
    set_wire_rc -clock -layer $::clock_wire_layer

    # The platform gives M8 and M9 no resistance, which stops a drop analysis of the grid.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # settings of the layout tool's own, where the make include names them
    if {[info exists ::env(LAYOUT_SETTINGS)]} {
        source $::env(LAYOUT_SETTINGS)
    }
}

# The SDC takes the port budgets' reference register from the clock arrivals it finds when
# it is read. Once the tree's parasitics are read or estimated, the SDC is read again, and
# then the parasitics, since a load that the SDC sets is timed wrongly until they are read
# once more. Read before the parasitics, the reference on run 10 sat 15 ps early at SS, and
# 28 map-manager inputs that the flow passed missed sign-off's setup by up to 13 ps.
proc read_constraints_again {mode parasitics} {
    global sdc_files
    read_sdc [dict get $sdc_files $mode]
    set_propagated_clock [all_clocks]
    uplevel 1 $parasitics
}

proc save_stage {stage} {
    global design
    set dir [stage_dir $stage]
    write_db [file join $dir $design.odb]
    write_def [file join $dir $design.def]
}
