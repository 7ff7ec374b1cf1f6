# Clock tree from the clock controller at the northeast corner, SRAMs on the register tree,
# scan chains again by tree branch, then setup repair with propagated clocks

source [file join [file dirname [info script]] common.tcl]

load_stage place func {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# faster gates on the clock path
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_root_cells $name]} {
        set faster [dict get $clock_root_cells $name]
    } elseif {[dict exists $clock_gate_cells $master]} {
        set faster [dict get $clock_gate_cells $master]
    } else {
        continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $faster]
    $inst setDoNotTouch $kept
    incr swapped
}
puts "clock tree: $swapped gates on the clock path resized"

# SRAM clock pins off the tree
#
# The tree builder gives the macros a tree of their own and clocks them well ahead of the
# flops, which costs hold buffers at every macro input. Each clock pin leaves its net here
# and gets a buffer of its own once the tree stands, fed from the net that feeds the nearest
# leaf buffer of the same clock net, so that it sits at the level of the flops beside it.
# A 25 fF macro pin on a leaf net would slow that whole leaf.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off their nets"

# The clock controller's own registers count the capture pulses on the raw clock and feed
# the enable of its gate, which sits at the root. Balanced with the core they would launch
# some 500 ps after the gate samples, so they stay off the tree and on the clk net.
set raw_clock [[$block findBTerm clk] getNet]
set controller_pins {}
foreach iterm [$raw_clock getITerms] {
    set inst [$iterm getInst]
    if {[string first u_occ. [$inst getName]] == 0 && [[$inst getMaster] isSequential]
            && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend controller_pins $iterm
    }
}
foreach iterm $controller_pins {
    $iterm disconnect
}
puts "clock tree: [llength $controller_pins] clock controller registers kept off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

foreach iterm $controller_pins {
    $iterm connect $raw_clock
}

# Leaf buffers below a clock net: those that drive a register, found through the tree's
# buffers and inverters but not through a clock gate.
proc leaf_drivers {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
                set register 1
            }
        }
        if {$register} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
            }
        }
    }
    return $leaves
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm name
    set net [$block findNet $name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
    }
    set best ""
    set best_distance inf
    foreach leaf [leaf_drivers $net] {
        if {![regexp {^(BUF|INV)} [[$leaf getMaster] getName]]} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        $iterm connect $net
        puts "clock tree: [string map {\\ ""} [[$iterm getInst] getName]] back on $name, which has no leaf buffer"
        continue
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    set buffer_net [odb::dbNet_create $block "clknet_macro_$index"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s/%s fed beside %s, %.1f um away" [string map {\\ ""} [[$iterm getInst] getName]] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
}

# Scan chains again, now with a lockup latch between tree branches too, and the latches placed.
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup
detailed_placement
check_placement -verbose

report_clock_skew -digits 1
puts [format "clock tree: func setup WNS %.1f ps TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

save_stage cts
