# Reset synchronizer structure in the final layout, or in the DEF that CHECK_DEF names: the
# raw rst_n reaches only the synchronizer's first stage and the test-mode bypass gate, whose
# other inputs come from test_mode; exits 1 on a failure

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [file join $build eco $design.def]
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    puts "FAIL reset               cannot read $def_file: $message"
    exit 1
}
set block [ord::get_db_block]

# loads of a port's net, through buffers and inverters
proc port_loads {port} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet]]
    set loads {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# instances that test_mode reaches through buffers and inverters
set test_mode_cone {}
set queue [list [[$block findBTerm test_mode] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        dict set test_mode_cone [$inst getName] 1
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
}

set first_stage 0
set bypass 0
set other {}
foreach iterm [port_loads rst_n] {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    set pin [[$iterm getMTerm] getName]
    if {[string match u_rst_sync.meta_n* $name] && $pin eq "D"} {
        incr first_stage
    } elseif {[dict exists $test_mode_cone [[$iterm getInst] getName]]} {
        incr bypass
    } else {
        lappend other "$name/$pin"
    }
}
if {$first_stage == 1 && $bypass >= 1 && ![llength $other]} {
    puts "PASS reset               rst_n reaches u_rst_sync.meta_n/D and $bypass bypass gates beside test_mode"
} else {
    puts "FAIL reset               rst_n reaches $first_stage first stages, $bypass bypass gates and [llength $other] other pins [lrange $other 0 4]"
    exit 1
}
