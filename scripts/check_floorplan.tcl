# Floorplan and scan rules on the placed DEF, or on the DEF that CHECK_DEF names; exits 1 on a failure

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [file join $build place $design.def]
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc verdict {rule ok detail} {
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
    if {!$ok} { incr ::failures }
}

# outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $aspect) < 0.01 && [$die dx] > [$die dy]}] \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# Repair buffers come on top of the 62% that the outline is sized for.
verdict utilization [expr {$placed_utilization >= $utilization - 0.01 && $placed_utilization <= $utilization + 0.04}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%%" \
        [expr {100 * $placed_utilization}] $cell_area $macro_area [expr {100 * $utilization}]]

# macros: 25, inside the core, no overlap, no cell within the halo
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
set outside 0
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set overlaps 0
foreach first $boxes {
    foreach second $boxes {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        if {$first ne $second && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            incr overlaps
        }
    }
}
verdict macros [expr {[llength $macros] == 25 && $outside == 0 && $overlaps == 0}] \
    "[llength $macros] macros, $outside outside the core, [expr {$overlaps / 2}] overlapping pairs"

set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro_box $boxes {
        lassign $macro_box x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# macro orientation: the window columns face the intake and the depth gate, the banks face
# their pin channels, and every bank's clock pin faces the band
set wrong {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set orient [$inst getOrient]
    if {[regexp {^u_winbuf\.g_macro\[(\d+)\]} $name -> macro]} {
        set expected [expr {$macro < 4 ? "R0" : "MY"}]
    } elseif {[regexp {^g_bank\[(\d+)\]} $name -> bank]} {
        set expected [expr {$bank < 8 ? ($bank % 2 ? "MX" : "R180") : ($bank % 2 ? "R0" : "MY")}]
    } elseif {[string match u_bitmap.* $name]} {
        set expected R0
    } else {
        set expected unknown
    }
    if {$orient ne $expected} {
        lappend wrong "$name $orient (not $expected)"
    }
}
verdict orientation [expr {[llength $wrong] == 0}] "[llength $wrong] macros wrong [lrange $wrong 0 2]"

# pins by interface on their edges, each bus in bit order
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc edge_of {name} {
    set place [pin_place $name]
    if {![llength $place]} { return none }
    lassign $place x y
    set die [[ord::get_db_block] getDieArea]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
            lappend bits [list $bit $port]
        }
    }
    lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

proc check_interface {rule names edge {low ""} {high ""}} {
    set misplaced {}
    set disordered {}
    foreach name $names {
        set bits [bus_bits $name]
        if {![llength $bits]} { set bits [list $name] }
        set previous ""
        foreach bit $bits {
            set place [pin_place $bit]
            if {[edge_of $bit] ne $edge} {
                lappend misplaced $bit
                continue
            }
            set along [expr {$edge in {west east} ? [lindex $place 1] : [lindex $place 0]}]
            if {($low ne "" && $along < $low) || ($high ne "" && $along > $high)} {
                lappend misplaced $bit
            }
            if {$previous ne "" && [llength $bits] > 1 && $along == $previous} {
                lappend disordered $bit
            }
            if {$previous ne "" && [llength $bits] > 1} {
                lappend steps [expr {$along > $previous}]
            }
            set previous $along
        }
        if {[info exists steps] && [llength [lsort -unique $steps]] > 1} {
            lappend disordered $name
        }
        unset -nocomplain steps
    }
    verdict $rule [expr {![llength $misplaced] && ![llength $disordered]}] \
        "[llength $names] ports on the $edge edge; off the edge or segment: [lrange $misplaced 0 3]; out of order: [lrange $disordered 0 3]"
}

set die_top [$die yMax]
set die_right [$die xMax]
set stream_names {meas_tvalid meas_tready meas_tdata meas_tuser meas_tlast win_tvalid win_tready win_tdata win_tlast}
check_interface "pins streams" $stream_names west [expr {$die_top - round(181.0 * $dbu)}] $die_top
set map_names {mm_req_valid mm_req_ready mm_req_op mm_req_index mm_req_data mm_rsp_valid mm_rsp_ready
    mm_rsp_status mm_rsp_index mm_rsp_data evt_valid evt_ready evt_data}
check_interface "pins map and events" $map_names south [expr {$die_right / 2}] $die_right
check_interface "pins TAP and scan" {tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in scan_out} north
check_interface "pins clock and reset" {clk test_clk rst_n} north [expr {$die_right - round(10.0 * $dbu)}] $die_right

lassign [pin_place clk] clock_x clock_y
lassign [pin_place test_clk] test_x test_y
set corner_distance [um [expr {abs($die_right - $clock_x) + abs($die_top - $clock_y)}]]
set beside [um [expr {abs($clock_x - $test_x) + abs($clock_y - $test_y)}]]
verdict "clock corner" [expr {$corner_distance <= 10.0 && $beside <= 2.0}] \
    [format "clk %.1f um from the northeast corner, test_clk %.1f um from clk" $corner_distance $beside]

# the clock controller's gates, the clock root, within 10 um of clk and test_clk
set root_gap 0.0
set root_missing {}
foreach name {u_occ.u_clk_gate.u_icg u_occ.u_root_or} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend root_missing $name
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {pin_x pin_y} [list $clock_x $clock_y $test_x $test_y] {
        set root_gap [expr {max($root_gap, [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
    }
}
verdict "clock root" [expr {![llength $root_missing] && $root_gap <= 10.0}] \
    [format "controller gates at most %.1f um from clk and test_clk, limit 10 um; missing: %s" $root_gap $root_missing]

# no clock sink within 60 um (Manhattan) of the southwest corner, the far end of the tree
set zone [expr {round(60.0 * $dbu)}]
set zone_sinks {}
foreach inst $cells {
    if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 - [$die xMin] + ([$box yMin] + [$box yMax]) / 2 - [$die yMin] < $zone} {
        lappend zone_sinks [string map {\\ ""} [$inst getName]]
    }
}
verdict "southwest zone" [expr {![llength $zone_sinks]}] \
    "[llength $zone_sinks] registers within 60 um of the southwest corner, such as [lrange $zone_sinks 0 1]"

# scan: every core flop is a scan flop on scan_en, in 16 chains within one flop of each other
set plain {}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {[lsearch -exact [lmap prefix $unscanned { string first $prefix $name }] 0] >= 0} continue
    if {[string match DFF* $master]} {
        lappend plain $name
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
    }
}
# scan_en reaches the flops through a buffer tree, which may hold inverter pairs
proc driving_port {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} { return {} }
        if {$kind eq "INV"} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set enable_sources {}
set loose_enable 0
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_sources $net]} {
        dict set enable_sources $net [driving_port $net]
    }
    lassign [dict get $enable_sources $net] port inversions
    if {$port ne "scan_en" || $inversions % 2} { incr loose_enable }
}
verdict "scan flops" [expr {![llength $plain] && !$loose_enable}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain core flops [lrange $plain 0 2], $loose_enable without scan_en on SE"

# Chains are traced from each scan_in through SI and QN, across buffers, inverters and
# lockup latches, to a scan_out. A flop's output may also reach functional ports, which are
# passed over.
proc next_flop {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return {}
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set step [next_flop [$bterm getNet]]
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan_flops]} {
        incr length
        set step [next_flop [[[lindex $step 1] findITerm QN] getNet]]
    }
    lappend lengths $length
    if {[lindex $step 1] ne "scan_out\[$chain\]"} {
        lappend broken $chain
    }
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict "scan chains" [expr {![llength $broken] && $spread <= 1 && $total == [llength $scan_flops]}] \
    "lengths $lengths, $total of [llength $scan_flops] flops chained, chains not ending on their scan_out: $broken"

# routing layers: signals up to M7, supply straps only on M8 and M9 above it
lassign [split $signal_layers -] bottom_layer top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict "signal layers" [expr {[[$tech findLayer $bottom_layer] getRoutingLevel] >= 1 && $top_level <= 7}] \
    "signals on $signal_layers"
set high_signal_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_signal_wires
            break
        }
    }
}
set supply_layers_used {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set supply_layers_used [[$box getTechLayer] getName] 1
        }
    }
}
verdict "supply layers" [expr {!$high_signal_wires && [dict exists $supply_layers_used M8] && [dict exists $supply_layers_used M9]}] \
    "$high_signal_wires signal nets above $top_layer; supply on [lsort [dict keys $supply_layers_used]]"

if {$failures} {
    puts "check_floorplan: $failures rules failed on $def_file"
    exit 1
}
puts "check_floorplan: all rules pass on $def_file"
