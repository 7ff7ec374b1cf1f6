# Picture of a stage's DEF, the placed design by default

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : [file join $build placed.png]}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $build $stage $design.def]

# cells and macros, without the power grid
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
