# Clock gates and the clock root cells stay as instantiated

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# Repair must neither resize nor remove the integrated clock gates or the gates of the clock
# controller, because test and functional clocks are chosen there.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {[string match ICG* $master] || [string first u_occ.u_ $name] == 0 && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        lappend kept "$name ($master)"
    }
}
puts "clock gates: [llength $kept] cells kept"
foreach cell $kept {
    puts "  $cell"
}

save_stage clock_gates
