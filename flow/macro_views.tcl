# Run-time copies of the SRAM Liberty views without power groups
#
# Sign-off adds the specification's figure for each macro to what its view gives, and the
# kit's views carry a placeholder clock energy, so the copies keep timing only.

source [file join [file dirname [info script]] settings.tcl]

proc strip_group {text name} {
    set kept ""
    set at 0
    set head "\\m${name}\\s*\\(\[^)\]*\\)\\s*\\\{"
    while {[regexp -indices -start $at $head $text match]} {
        lassign $match start open
        append kept [string range $text $at [expr {$start - 1}]]
        set depth 1
        set index [expr {$open + 1}]
        while {$depth > 0} {
            set char [string index $text $index]
            if {$char eq ""} { error "unbalanced $name group" }
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}"} { incr depth -1 }
            incr index
        }
        set at $index
    }
    append kept [string range $text $at end]
}

file mkdir [file join $build lib]
foreach master $macro_masters output $macro_libs {
    set input [open [file join $lib_dir $master.lib]]
    set text [read $input]
    close $input

    set text [strip_group $text internal_power]
    set text [strip_group $text leakage_power]
    regsub -all -line {^\s*cell_leakage_power\s*:.*$} $text "" text
    if {[regexp {\minternal_power\s*\(|\mcell_leakage_power} $text]} {
        error "$master: power groups left in the copy"
    }

    set temporary $output.tmp
    set copy [open $temporary w]
    puts -nonewline $copy $text
    close $copy
    file rename -force $temporary $output
}
