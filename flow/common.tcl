# Loading shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs std_libs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $std_libs $macro_libs] {
        read_liberty $lib
    }
}

proc stage_dir {stage} {
    global build
    set dir [file join $build $stage]
    file mkdir $dir
    return $dir
}

# Read the database of an earlier stage, with the constraints of one mode.
proc load_stage {stage {mode func}} {
    global design sdc_files platform
    read_libraries
    read_db [file join [stage_dir $stage] $design.odb]
    read_sdc [dict get $sdc_files $mode]
    source [file join $platform setRC.tcl]

    # The platform gives M8 and M9 no resistance, which stops a drop analysis of the grid.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {stage} {
    global design
    set dir [stage_dir $stage]
    write_db [file join $dir $design.odb]
    write_def [file join $dir $design.def]
}
