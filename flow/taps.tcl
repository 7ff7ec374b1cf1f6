# Well taps, with a tap cell also at each end of every row

source [file join [file dirname [info script]] common.tcl]

load_stage power_grid

set block [ord::get_db_block]
set rows_before [llength [$block getRows]]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The bank pin channels leave rows of only 10 um, which must keep their rows and taps.
set rows_after [llength [$block getRows]]
if {$rows_after != $rows_before} {
    error "taps: $rows_before rows became $rows_after"
}

global_connect
save_stage taps
