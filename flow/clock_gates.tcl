# Clock gates and the clock root cells stay as instantiated

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# Synthesis ties the test enable of the clock gates that it infers low. They open on scan_en,
# so that their registers shift, and capture runs on the functional enables. The gates of the
# RTL keep their own test enables: the clock controller's must stay shut in shift.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || $net eq $scan_enable} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
}
puts "clock gates: $opened inferred gates open on scan_en"

# Repair must neither resize nor remove the integrated clock gates or the gates of the clock
# controller, because test and functional clocks are chosen there.
set kept {}
foreach inst [$block getInsts] {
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
