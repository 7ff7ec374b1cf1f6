# Power grid from the M9 bump straps down to the M1 and M2 rails

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps sit on a 50 um checkerboard centred on the die. Every bump column has two VDD and two
# VSS straps on M9, alternating, within the 16 um pad, so each pad lands on straps of its own
# net whichever way the checkerboard falls. M9 is at most 2 um wide by the kit's rules, so the
# straps are 1.8 um wide with 2 um between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set pad_strap_width 1.8
set pad_strap_gap 2.0
set strap_pitch [expr {$pad_strap_width + $pad_strap_gap}]
# centres of the four straps from the bump centre, west to east: VDD VSS VDD VSS
set strap_centres [list [expr {-1.5 * $strap_pitch}] [expr {-0.5 * $strap_pitch}] \
    [expr {0.5 * $strap_pitch}] [expr {1.5 * $strap_pitch}]]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 to M7 straps; M5 crosses the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# M8 alternates VDD and VSS every 6.25 um, so each 16 um pad covers straps of both
set strap_offset [expr {fmod($first_y - $core_bottom, $bump_pitch / 4)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 8 - 1.6}] \
    -pitch [expr {$bump_pitch / 4}] -offset $strap_offset

# four M9 straps under every bump column in one stripe call, whose offset is the first strap's
# centre. Laid as two calls of a pair each, the grid lost the second call's first strap.
set strap_offset [expr {fmod($first_x + [lindex $strap_centres 0] - $core_left, $bump_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $pad_strap_width -spacing $pad_strap_gap \
    -pitch $bump_pitch -offset $strap_offset -nets {VDD VSS VDD VSS}

# The via arrays between M6 and M9 need wider cut pitches than pdngen picks, or the cut
# spacing rules of V6 to V8 fail.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 pins join the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Feed points for the sign-off drop analysis: three on each M9 strap of the pad's own net
# that lies within the pad, read from the grid's own shapes. A pad without such a strap
# stops the stage.
set m9_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            dict lappend m9_straps $net_name [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] \
                { expr {double($value) / $dbu} }]
        }
    }
}
set feeds {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set found 0
        foreach box [dict get $m9_straps $net] {
            lassign $box x0 y0 x1 y1
            if {$x0 < $x - $bump_size / 2 || $x1 > $x + $bump_size / 2} continue
            if {$y0 > $y - 6.0 || $y1 < $y + 6.0} continue
            foreach dy {-6.0 0.0 6.0} {
                dict lappend feeds $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] [expr {$y + $dy}]]
            }
            incr found
        }
        if {$found < 2} {
            error "power grid: the $net pad at ($x, $y) covers $found M9 straps of its net, not 2"
        }
    }
}
set feed_file [open [file join [stage_dir power_grid] sources.toml] w]
puts $feed_file "\[power\]"
dict for {net points} $feeds {
    puts $feed_file "sources.$net = \[[join $points {, }]\]"
}
close $feed_file
puts "power grid: $columns x $rows bumps at $bump_pitch um from ($first_x, $first_y)"

save_stage power_grid
