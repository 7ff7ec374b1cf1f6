# Clock tree of our own from the clock controller at the northeast corner, SRAMs on the
# register tree, scan chains again by tree branch, then setup repair with propagated clocks

source [file join [file dirname [info script]] common.tcl]

load_stage place func {slow fast}
set_dont_use $dont_use
# The router takes the trunk to M6 and M7 (97% of its wire on a routed trial), so the
# estimates of this stage price it there.
set_routing_layers -signal $signal_layers -clock M6-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# faster gates on the clock path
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}
proc is_register {inst} {
    return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The scan stitch below takes the old lockup latches out, and with them any buffer left
# without loads, so the latches leave the clock now and join no group.
set lockups 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
        incr lockups
    }
}
puts "clock tree: $lockups lockup latches off the clock until the scan stitch"

proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne ""} { $iterm connect $net }
    $inst setDoNotTouch $kept
}

# An item is an input pin with the centre of its cell, the form that grouping and placing take.
proc item {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centre {items} {
    set sum_x 0
    set sum_y 0
    foreach entry $items {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# groups of at most size items whose width and height add up to at most span, halved across
# the longer side
proc split_groups {items size span} {
    set xs [lmap entry $items { lindex $entry 1 }]
    set ys [lmap entry $items { lindex $entry 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_groups [lrange $sorted $half end] $size $span]]
}

# A spot inside a macro or its halo moves to the nearest edge, so that legalizing moves no
# cell of the tree across a macro. The edge lies one M5 strap pitch (5.4 um, see the power
# grid) and 1.1 um past the halo: the strap over a halo meets no row, so the rails within the
# first pitch beside a macro are fed from one side only, and on run 13 the tree's nodes moved
# there (1 um past the halo) read the block's worst drop, 3.0 and 3.3% against 2.4% beside
# the banks, against at most 2.0% elsewhere.
set macro_boxes {}
set clearance [expr {round(($macro_halo + 6.5) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
proc clear_spot {x y} {
    global macro_boxes block
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 1), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin] + 1), [$core yMax] - 1)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
        foreach move $moves {
            lassign $move distance new_x new_y
            if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
                return [list $new_x $new_y]
            }
        }
    }
    return [list $x $y]
}

# Rail stubs. Rows end at a macro's halo, and the M5 straps over a halo meet no row, so the
# rails between a row's last strap of a net and the halo are fed from one side only. On
# run 14 sign-off's worst drop, 2.45% on VSS against 2.4%, and the worst on VDD, 2.34%,
# were delay buffers of the tree on such stubs, 1 to 3 um from the strap in the 14 um
# channels between banks, while the same rows between two straps read 1.9%. After each
# legalization, a tree cell that stands on a stub of either net moves along its row to
# the nearest place between two straps of both nets, or at the strap of a net that has
# only one in that row, where its row has such a place.
set rail_straps {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            dict lappend rail_straps $supply [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
proc clear_stubs {} {
    global clock_cells rail_straps row_spans block
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set moved 0
    foreach inst $clock_cells {
        lassign [$inst getLocation] x y
        if {![dict exists $row_spans $y]} continue
        set width [[$inst getMaster] getWidth]
        foreach span [dict get $row_spans $y] {
            lassign $span row_x0 row_x1 row_y1
            if {$x < $row_x0 || $x + $width > $row_x1} continue
            set low $row_x0
            set high [expr {$row_x1 - $width}]
            foreach supply {VDD VSS} {
                set xs [lsort -integer [lmap strap [dict get $rail_straps $supply] {
                    lassign $strap sx sy0 sy1
                    if {$sx <= $row_x0 || $sx >= $row_x1 || $sy0 > $y || $sy1 < $row_y1} continue
                    set sx
                }]]
                if {![llength $xs]} { set low 1; set high 0; break }
                if {[llength $xs] == 1} {
                    # one strap in the row: the cell stands at it
                    set low [expr {max($low, [lindex $xs 0] - $width)}]
                    set high [expr {min($high, [lindex $xs 0])}]
                } else {
                    set low [expr {max($low, [lindex $xs 0])}]
                    set high [expr {min($high, [lindex $xs end] - $width)}]
                }
            }
            set low [expr {$row_x0 + (($low - $row_x0 + $step - 1) / $step) * $step}]
            set high [expr {$row_x0 + (($high - $row_x0) / $step) * $step}]
            if {$low > $high || ($x >= $low && $x <= $high)} break
            $inst setLocation [expr {$x < $low ? $low : $high}] $y
            incr moved
            break
        }
    }
    return $moved
}
proc legalize_tree {} {
    detailed_placement
    set moved [clear_stubs]
    if {$moved} {
        detailed_placement
    }
    puts "clock tree: $moved cells moved off rail stubs"
}

set clock_cells {}
proc new_cell {master name x y} {
    global block clock_cells
    lassign [clear_spot $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend clock_cells $inst
    return $inst
}
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}
set buffer_index 0
proc new_buffer {master x y kind} {
    global db buffer_index
    set buffer [new_cell [$db findMaster $master] "${kind}_$buffer_index" $x $y]
    [$buffer findITerm Y] connect [new_net "clknet_${kind}_$buffer_index"]
    incr buffer_index
    return $buffer
}
proc copy_gate {gate index} {
    set copy [new_cell [$gate getMaster] "[$gate getName]_copy$index" 0 0]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$copy findITerm GCLK] connect [new_net "[[output_net $gate] getName]_copy$index"]
    return $copy
}
proc move_cell {inst x y} {
    lassign [clear_spot $x $y] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $kept
}

# a buffer at the centre of each group drives it; returns the buffers' inputs as items
proc drive_groups {groups master kind} {
    set inputs {}
    foreach group $groups {
        lassign [centre $group] x y
        set buffer [new_buffer $master $x $y $kind]
        foreach entry $group { reconnect [lindex $entry 0] [output_net $buffer] }
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
}

# The TAP's clock tck gets its tree from the builder, on its own nets only: the port's net
# and every net behind a gate or buffer on it that drives registers.
set tck_nets {}
set queue [list [[$block findBTerm tck] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend queue [output_net $inst]
        }
        if {[is_gate $inst] || [is_register $inst]} { set clocked 1 }
    }
    if {$clocked} { lappend tck_nets [$net getName] }
}
clock_tree_synthesis -clk_nets $tck_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
puts "clock tree: tck built by the builder on [llength $tck_nets] nets"

# SRAM clock pins off their nets, to come back below buffers of their own
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        dict lappend macro_clocks [[$iterm getNet] getName] [list $iterm $x $y]
        $iterm disconnect
    }
}
puts "clock tree: [llength [concat {*}[dict values $macro_clocks]]] macro clock pins taken off their nets"

# Gates by kind
#
# Word gates drive a few registers alone. Every other gate (the lanes, the window buffer's
# sides, the BIST collars, the sweeper) is a region gate, whose loads spread over much of
# the core.
set root_gate [$block findInst u_occ.u_root_or]
set root_net [output_net $root_gate]
set clk_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_gate $inst]} continue
    lappend clk_gates $inst
    foreach load [[output_net $inst] getITerms] {
        if {![$load isOutputSignal] && [is_gate [$load getInst]]} { lappend clk_gates [$load getInst] }
    }
}
set word_loads 16
set word_gates {}
set region_gates {}
foreach inst [lsort -unique $clk_gates] {
    set net [output_net $inst]
    if {$net eq ""} continue
    set word [expr {![dict exists $macro_clocks [$net getName]] && [llength [$net getITerms]] <= $word_loads + 1}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_register [$iterm getInst]]} { set word 0 }
    }
    if {$word} { lappend word_gates $inst } else { lappend region_gates $inst }
}

# In place of the sizes above, word gates take ICGx4, which has the clock pin of ICGx2 and
# drives 12 flops in 31 ps against 37, and region gates take ICGx8DC, since each of their
# copies drives up to eight word gates.
foreach {gates master} [list $word_gates ICGx4_ASAP7_75t_SL $region_gates ICGx8DC_ASAP7_75t_SL] {
    foreach inst $gates {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch $kept
    }
}

# a word gate gets a copy for each 25 um tile of its loads beyond the first, each at its
# loads' centre
set tile [expr {round(25.0 * $dbu)}]
set copies 0
foreach gate $word_gates {
    set tiles {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set entry [item $iterm]
        dict lappend tiles "[expr {[lindex $entry 1] / $tile}],[expr {[lindex $entry 2] / $tile}]" $entry
    }
    set groups [lmap key [dict keys $tiles] { dict get $tiles $key }]
    set groups [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $groups]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [copy_gate $gate $index]
            foreach entry $group { reconnect [lindex $entry 0] [output_net $copy] }
            incr copies
        }
        move_cell $copy {*}[centre $group]
        incr index
    }
}
puts "clock tree: [llength $word_gates] word gates with $copies copies, [llength $region_gates] region gates"

# Leaf stage: the registers of the root net and of each region gate in groups of 16 within
# 20 um (width plus height) under leaf buffers, each SRAM clock pin under a buffer of its
# own, and the word gates
set domains [concat [list $root_net] [lmap gate $region_gates { output_net $gate }]]
set leaf_size 16
set leaf_span [expr {round(20.0 * $dbu)}]
set leaf_buffer BUFx6f_ASAP7_75t_SL
set leaf_cells {}
foreach net $domains {
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $region_gates} continue
        if {[is_register [$iterm getInst]]} {
            lappend registers [item $iterm]
        } else {
            lappend leaves [item $iterm]
        }
    }
    if {[llength $registers]} {
        lappend leaves {*}[drive_groups [split_groups $registers $leaf_size $leaf_span] $leaf_buffer clkleaf]
    }
    if {[dict exists $macro_clocks [$net getName]]} {
        foreach entry [dict get $macro_clocks [$net getName]] {
            lassign $entry iterm x y
            set buffer [new_buffer $macro_clock_buffer $x $y clkmacro]
            $iterm connect [output_net $buffer]
            lappend leaves [list [$buffer findITerm A] $x $y]
        }
    }
    foreach entry $leaves { reconnect [lindex $entry 0] $net }
    dict set leaf_cells [$net getName] $leaves
}

# Branch stage: a stage buffer over each group of the root net's leaf cells, and a copy of a
# region gate over each group of its own, so that every register passes two cells below a tap.
set branch_size 8
set branch_span [expr {round(40.0 * $dbu)}]
set stage_buffer BUFx12f_ASAP7_75t_SL
set branch_cells {}
foreach net $domains {
    set groups [split_groups [dict get $leaf_cells [$net getName]] $branch_size $branch_span]
    if {$net eq $root_net} {
        lappend branch_cells {*}[drive_groups $groups $stage_buffer clkstage]
        continue
    }
    set gate [[$net getFirstOutput] getInst]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [copy_gate $gate $index]
            foreach entry $group { reconnect [lindex $entry 0] [output_net $copy] }
        }
        lassign [centre $group] x y
        move_cell $copy $x $y
        lappend branch_cells [list [$copy findITerm CLK] $x $y]
        incr index
    }
}
puts "clock tree: [llength $branch_cells] branch cells"

# Trunk
#
# The controller's OR drives a tree that quarters the box of the branch
# cells at every level, three times, down to taps over boxes of about 43 x 32 um that drive
# up to eight branch cells each. The node of a box stands at its point nearest to the node
# above, so that every path from the root runs straight towards its sinks and the farthest
# ones come no later than the way there takes. Every quarter gets a buffer of its own at
# its parent's node, so no cell drives more than one branch. Longer branches get a
# repeater every 150 um: the router takes them to M6 and M7, where a routed trial read
# 34 ps for 134 um and 72 ps for 160 um with four loads at the end.
set levels 3
set repeat [expr {round(150.0 * $dbu)}]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set tap_size 8
set tap_span [expr {round(40.0 * $dbu)}]
proc run_to {net from_x from_y to_x to_y} {
    global repeat trunk_buffer
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {$length / $repeat}]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$step * $length / ($count + 1)}]
        set dx [expr {min($along, abs($to_x - $from_x))}]
        set dy [expr {$along - $dx}]
        set buffer [new_buffer $trunk_buffer [expr {$from_x + ($to_x >= $from_x ? $dx : -$dx)}] \
            [expr {$from_y + ($to_y >= $from_y ? $dy : -$dy)}] clktrunk]
        reconnect [$buffer findITerm A] $net
        set net [output_net $buffer]
    }
    return $net
}
# A node's quarter buffers, and the delay chains ahead of them, stand 1.5 um apart towards
# their quarters, not stacked on one spot, which spreads their current over more rails.
set node_spread [expr {round(1.5 * $dbu)}]
proc quarter_tree {net from_x from_y box loads level} {
    global trunk_buffer tap_buffer tap_size tap_span node_spread
    lassign $box x0 y0 x1 y1
    set mid_x [expr {($x0 + $x1) / 2}]
    set mid_y [expr {($y0 + $y1) / 2}]
    if {$level == 0} {
        lassign [clear_spot {*}[centre $loads]] x y
        set net [run_to $net $from_x $from_y $x $y]
        foreach group [split_groups $loads $tap_size $tap_span] {
            set tap [new_buffer $tap_buffer {*}[centre $group] clktap]
            reconnect [$tap findITerm A] $net
            foreach entry $group { reconnect [lindex $entry 0] [output_net $tap] }
        }
        return
    }
    lassign [clear_spot [expr {min(max($from_x, $x0), $x1)}] [expr {min(max($from_y, $y0), $y1)}]] x y
    set net [run_to $net $from_x $from_y $x $y]
    set quarters {}
    foreach entry $loads {
        dict lappend quarters "[expr {[lindex $entry 1] >= $mid_x}] [expr {[lindex $entry 2] >= $mid_y}]" $entry
    }
    dict for {key part} $quarters {
        lassign $key east north
        set quarter [list [expr {$east ? $mid_x : $x0}] [expr {$north ? $mid_y : $y0}] \
            [expr {$east ? $x1 : $mid_x}] [expr {$north ? $y1 : $mid_y}]]
        set branch_x [expr {$x + ($east ? $node_spread : -$node_spread)}]
        set branch_y [expr {$y + ($north ? $node_spread : -$node_spread)}]
        set branch [new_buffer $trunk_buffer $branch_x $branch_y clktrunk]
        reconnect [$branch findITerm A] $net
        lappend ::quarter_buffers [list $level [$branch findITerm A] $branch_x $branch_y $part]
        quarter_tree [output_net $branch] $branch_x $branch_y $quarter $part [expr {$level - 1}]
    }
}
foreach entry $branch_cells { reconnect [lindex $entry 0] "" }
set xs [lmap entry $branch_cells { lindex $entry 1 }]
set ys [lmap entry $branch_cells { lindex $entry 2 }]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set quarter_buffers {}
lassign [$root_gate getLocation] root_x root_y
quarter_tree $root_net $root_x $root_y $box $branch_cells $levels
puts "clock tree: [llength $clock_cells] cells placed"

legalize_tree

# Sign-off asks for a buffer at every port that switches, so the controller's gate gets one.
# The controller's own registers, which stay off the tree, move behind it as well, since
# sign-off fails registers that the clock port drives with no tree between.
set controller_gate [$block findInst u_occ.u_clk_gate.u_icg]
set port_buffer [new_buffer $clock_port_buffer {*}[$controller_gate getLocation] clkport]
set raw_net [[$controller_gate findITerm CLK] getNet]
reconnect [$port_buffer findITerm A] $raw_net
foreach iterm [$raw_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
        reconnect $iterm [output_net $port_buffer]
    }
}
legalize_tree

# Delay buffers
#
# Near the root the tree is fast, so its early parts get chains of BUFx12f (about 20 ps
# each) that fill their gap to the latest sink of all. A quarter's buffer takes what all the
# branch cells below it lack, from the top level down, then each branch cell what it still
# lacks, in two rounds. Counts are rounded down, so that no chain sets a new latest sink,
# and a last round adds one more ahead of each branch cell where 14 ps or more are left.
#
# The gaps are filled to 15 ps short of the latest sink. Routed, the far paths, which are
# mostly wire, came out some 20 ps earlier than this estimate had them, while the padded
# paths near the root matched it and set the insertion. BUFx12f loses the least of its
# delay at FF (0.61 of SS, against 0.56 for BUFx2), where the wire of the far paths does
# not get faster: with BUFx2 the skew read 39 ps at SS and 61 ps at FF on the estimate,
# with BUFx12f 32 and 43 ps.
proc latest_below {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
        set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} { return "" }
        return $arrival
    }
    set latest ""
    set net [output_net $inst]
    if {$net eq ""} { return "" }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set arrival [latest_below $load]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
    }
    return $latest
}
proc delay_ahead {iterm x y count} {
    global delay_buffer
    for {} {$count > 0} {incr count -1} {
        set buffer [new_buffer $delay_buffer $x $y clkdelay]
        reconnect [$buffer findITerm A] [$iterm getNet]
        reconnect $iterm [output_net $buffer]
    }
}
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
set delay_buffer BUFx12f_ASAP7_75t_SL
set delay_step 20
set delay_short 15
set rounds {}
for {set level $levels} {$level > 0} {incr level -1} { lappend rounds $level }
lappend rounds branch branch last
foreach round $rounds {
    estimate_parasitics -placement
    set ends {}
    foreach entry $branch_cells { dict set ends [lindex $entry 0] [latest_below [lindex $entry 0]] }
    set latest [tcl::mathfunc::max {*}[lmap end [dict values $ends] { if {$end eq ""} continue; set end }]]
    set delays 0
    if {[string is integer $round]} {
        foreach quarter $quarter_buffers {
            lassign $quarter level iterm x y part
            if {$level != $round} continue
            set gaps [lmap entry $part { set end [dict get $ends [lindex $entry 0]]; if {$end eq ""} continue; expr {$latest - $delay_short - $end} }]
            if {![llength $gaps]} continue
            set count [expr {max(0, int([tcl::mathfunc::min {*}$gaps] / $delay_step))}]
            delay_ahead $iterm $x $y $count
            incr delays $count
        }
    } else {
        foreach entry $branch_cells {
            set end [dict get $ends [lindex $entry 0]]
            if {$end eq ""} continue
            set gap [expr {$latest - $delay_short - $end}]
            set count [expr {$round eq "last" ? ($gap >= 14) : max(0, int($gap / $delay_step))}]
            delay_ahead {*}$entry $count
            incr delays $count
        }
    }
    legalize_tree
    puts [format "clock tree: delay round %s, %d buffers, latest sink %.1f ps" $round $delays $latest]
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }

# Scan chains again, now with a lockup latch between tree branches too, and the latches placed.
source [file join [file dirname [info script]] scan_stitch.tcl]
legalize_tree

# A leaf cell whose sinks all come 10 ps or more before the latest sink below its branch cell
# gets a BUFx4f ahead of it, about 10 ps, which narrows the spread under each branch. The
# lockup latches are on their leaves by now, so their load is counted. A buffer that, once
# legalized, brings its leaf's sinks later than that latest sink is taken out again, so that
# the round never sets a new latest sink.
estimate_parasitics -placement
set leaf_delay BUFx4f_ASAP7_75t_SL
set leaf_short 10
set padded 0
set pads {}
foreach entry $branch_cells {
    set net [output_net [[lindex $entry 0] getInst]]
    if {$net eq ""} continue
    set ends {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set end [latest_below $load]
        if {$end ne ""} { lappend ends [list $load $end] }
    }
    if {![llength $ends]} continue
    set latest [tcl::mathfunc::max {*}[lmap end $ends { lindex $end 1 }]]
    foreach end $ends {
        lassign $end load arrival
        if {$latest - $arrival < $leaf_short} continue
        lassign [item $load] iterm x y
        set buffer [new_buffer $leaf_delay $x $y clkdelay]
        reconnect [$buffer findITerm A] $net
        reconnect $load [output_net $buffer]
        $buffer setDoNotTouch 1
        lappend pads [list $buffer $load $net $latest]
        incr padded
    }
}
legalize_tree
estimate_parasitics -placement
set unpadded 0
foreach pad $pads {
    lassign $pad buffer load net latest
    set end [latest_below $load]
    if {$end eq "" || $end <= $latest} continue
    set padded_net [output_net $buffer]
    reconnect $load $net
    set clock_cells [lsearch -all -inline -not -exact $clock_cells $buffer]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $padded_net
    incr unpadded
}
puts "clock tree: leaf round, $padded buffers, [expr {$padded - $unpadded}] kept"

# Port budgets follow the tree, so the constraints are read again once it stands.
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_again func {estimate_parasitics -placement}

report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup
legalize_tree
check_placement -verbose

report_clock_skew -digits 1
puts [format "clock tree: func setup WNS %.1f ps TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

save_stage cts
