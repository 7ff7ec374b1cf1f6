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

# Clock gates by region
#
# Synthesis gives most register words a clock gate of their own, and the RTL gates whole
# lanes, the window buffer and the BIST collars. Where a gate's loads lie far apart, the
# tree behind it needs up to six levels of its own and the tree balances every other sink
# to it. Each such gate gets a copy for every tile of its loads, placed at their centre,
# with the same enable and test pins. Gates behind other gates go first, so that their
# copies join the tiles of the gate above.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# a gate whose loads spread over more than 25 um gets a copy for each 25 um tile of them
set tile [expr {round(25.0 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string first u_occ. [$inst getName]] == 0} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set nested [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
        && [string first u_occ. [[$driver getInst] getName]] != 0}]
    lappend gates [list $nested $inst]
}
set copy_nets {}
set copies 0
foreach entry [lsort -decreasing -integer -index 0 $gates] {
    set gate [lindex $entry 1]
    set net [output_net $gate]
    if {$net eq ""} continue
    set tiles {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs $x
        lappend ys $y
        dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
    }
    if {![llength $xs]} continue
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread <= $tile} continue

    # the gate itself keeps the fullest tile
    set order [lsort -decreasing -integer -index 1 [lmap key [dict keys $tiles] { list $key [llength [dict get $tiles $key]] }]]
    set index 0
    foreach tile_entry $order {
        set members [dict get $tiles [lindex $tile_entry 0]]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
            $copy_net setSigType CLOCK
            dict lappend copy_nets [$net getName] [$copy_net getName]
            [$copy findITerm GCLK] connect $copy_net
            foreach member $members {
                set iterm [lindex $member 0]
                set load [$iterm getInst]
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $copy_net
                $load setDoNotTouch $kept
            }
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        $copy setDoNotTouch 0
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        $copy setDoNotTouch 1
        incr index
    }
}
puts "clock tree: $copies copies of clock gates"
detailed_placement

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

# The root buffer at the port drives only the controller's gate. Sign-off wants a buffer at
# every port that switches, and the large root buffer took 32 ps with the port's slower edge
# into its input, so a small one takes its place.
set controller_gate [$block findInst u_occ.u_clk_gate.u_icg]
set root_buffer [[[[$controller_gate findITerm CLK] getNet] getFirstOutput] getInst]
if {[regexp {^BUF} [[$root_buffer getMaster] getName]]} {
    $root_buffer swapMaster [$db findMaster $clock_port_buffer]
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
    set leaves [leaf_drivers $net]
    if {[dict exists $copy_nets $name]} {
        foreach copy_net [dict get $copy_nets $name] {
            lappend leaves {*}[leaf_drivers [$block findNet $copy_net]]
        }
    }
    foreach leaf $leaves {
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
read_constraints_again func {estimate_parasitics -placement}

report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup
detailed_placement
check_placement -verbose

report_clock_skew -digits 1
puts [format "clock tree: func setup WNS %.1f ps TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

save_stage cts
