# Scan chains by placement, sourced after global placement and again after the clock tree
#
# Flops are grouped by the clock net at their CLK pin: one clock-gate domain before the
# tree, one tree branch after it. The groups are taken in a serpentine over their centres,
# each group's flops in a serpentine of their own, and the one list is cut into chains whose
# lengths differ by at most one. A DLLx1 lockup latch on the launching clock goes wherever a
# chain passes from one group to the next, so there are exactly as many latches as changes
# of group within the chains. Each latch is placed at the launching flop, on whose branch it
# is clocked. A second run takes the earlier chains and latches apart first.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set flop_band [expr {10 * $dbu}]
set group_band [expr {20 * $dbu}]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

# Remove a net that nothing reads, with its driver, where that is a lockup latch or a
# buffer, and in turn what fed only that driver.
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {![string match scan_lockup_* [$driver getName]] && ![regexp {^(BUF|INV|HB|TIE)} $master]} return
        lappend drivers $driver
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread [[ord::get_db_block] findNet $input]
    }
}

# earlier chains apart
set loose_nets {}
foreach inst $scan_flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        lappend loose_nets [[$scan_input getNet] getName]
        $scan_input disconnect
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] ne "NULL"} {
        lappend loose_nets [[$port getNet] getName]
        $port disconnect
    }
}
foreach name [lsort -unique $loose_nets] {
    remove_unread [$block findNet $name]
}

# groups, each with its flops in a serpentine over 10 um bands
set groups {}
foreach inst $scan_flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $flop_band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [[$inst findITerm CLK] getNet] [list $row $along $inst]
}

# the groups in a serpentine of their centres over 20 um bands
set centres {}
dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign [[lindex $member 2] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set row [expr {int($sum_y / [llength $members] / $group_band)}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $net]
}
set order {}
foreach centre [lsort -integer -index 0 [lsort -real -index 1 $centres]] {
    set net [lindex $centre 2]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $net]]] {
        lappend order [list $net [lindex $entry 2]]
    }
}

# A synchronizer's first stage may feed nothing but its second, so the second stage follows
# it in the chain with no lockup latch between them, even across tree branches. The shift
# round of the ECO repairs that hop's hold like any other.
set second_stages {}
foreach entry $order {
    set name [[lindex $entry 1] getName]
    if {![string match *.meta* [string map {\\ ""} $name]]} continue
    set second [$block findInst [regsub {\.meta} $name {.q}]]
    if {$second eq "NULL"} continue
    dict set second_stages $name $second
}
dict for {name second} $second_stages {
    set at [lsearch -exact -index 1 $order $second]
    set entry [lindex $order $at]
    set order [lreplace $order $at $at]
    set first [lsearch -exact -index 1 $order [$block findInst $name]]
    set order [linsert $order [expr {$first + 1}] $entry]
}

set flops [llength $order]
set base [expr {$flops / $scan_chains}]
set longer [expr {$flops % $scan_chains}]

# Where a chain would end on a first stage, the flop before it moves to the next chain and
# the second stage takes its place, so both chains keep their lengths.
set end -1
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    incr end [expr {$base + ($chain < $longer ? 1 : 0)}]
    set last [lindex $order $end 1]
    if {[dict exists $second_stages [$last getName]]} {
        set order [lreplace $order [expr {$end - 1}] [expr {$end + 1}] \
            [lindex $order $end] [lindex $order [expr {$end + 1}]] [lindex $order [expr {$end - 1}]]]
    }
}

# Latch names go on from the highest left in the design, so a second run makes no clash.
set latch_master [$db findMaster $lockup_latch]
set latch_index 0
foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> index] && $index >= $latch_index} {
        set latch_index [expr {$index + 1}]
    }
}
set latches 0
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_group ""
    set previous_flop ""
    foreach member $members {
        lassign $member group inst
        set follows [expr {$previous_flop ne "" && [dict exists $second_stages [$previous_flop getName]]}]
        if {$previous_group ne "" && $group ne $previous_group && !$follows} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_index"]
            set latch_net [odb::dbNet_create $block "scan_lockup_net_$latch_index"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_group
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            incr latch_index
            incr latches
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous_group $group
        set previous_flop $inst
    }

    [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
}
puts "scan stitch: $flops flops in [dict size $groups] clock groups, $scan_chains chains of $base to [expr {$base + ($longer ? 1 : 0)}], $latches lockup latches"
