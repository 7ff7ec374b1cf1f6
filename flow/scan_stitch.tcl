# Scan chains by placement, sourced by the placement stage after global placement
#
# The flops are grouped by the clock net at their CLK pin, which is the root or one clock
# gate, and each group is walked in a serpentine over 10 um bands from south to north.
# The groups follow each other in one list, which is cut into chains whose lengths differ
# by at most one. A DLLx1 lockup latch on the launching clock goes wherever a chain passes
# from one group to the next, so that a capturing edge that comes late in the next group
# still takes the value of the same shift cycle.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set band [expr {10 * $dbu}]

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [$clock_net getName] [list $row $along $inst]
}

# the root group first, then the gated groups by name
set order {}
set group_names [lsort [dict keys $groups]]
set root [[[$block findInst u_occ.u_root_or] findITerm Y] getNet]
set group_names [linsert [lsearch -all -inline -not -exact $group_names [$root getName]] 0 [$root getName]]
foreach name $group_names {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $name]]] {
        lappend order [list $name [lindex $entry 2]]
    }
}

set flops [llength $order]
set base [expr {$flops / $scan_chains}]
set longer [expr {$flops % $scan_chains}]

# Remove a net that nothing reads, with its driver and, in turn, what fed only that driver.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

set latch_master [$db findMaster $lockup_latch]
set latches 0
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on the first stage of a synchronizer.
    set last [lindex $members end 1]
    if {[string match *.meta* [string map {\\ ""} [$last getName]]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_group ""
    set previous_clock ""
    foreach member $members {
        lassign $member group inst
        if {$previous_group ne "" && $group ne $previous_group} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
            set latch_net [odb::dbNet_create $block "scan_lockup_net_$latches"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            incr latches
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous_group $group
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    # scan_out leaves its tie-off and takes the last flop of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous_net
    remove_unread $tie_net
}
puts "scan stitch: $flops flops in $scan_chains chains of $base to [expr {$base + ($longer ? 1 : 0)}], $latches lockup latches"
