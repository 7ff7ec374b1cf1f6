# Floorplan: outline, macros by query, pins by interface

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog [file join $build synth $design.v]
link_design $design
read_sdc [dict get $sdc_files func]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# area entering placement, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFHx${size}_$suffix]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# 4:3 core, long side east-west, in whole sites and rows: the fixed outline, else the one
# that the target utilization gives
if {[info exists core_rows]} {
    set core_height [expr {$core_rows * $row_height}]
    set core_width [expr {$core_sites * $site_width}]
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
}
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform openRoad make_tracks.tcl]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro geometry
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_64x256] window_width window_height
lassign [master_size fakeregfile_64x64] bitmap_width bitmap_height

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# The bank rows sit against the east edge. The intake channel and the depth-gate column
# share the width left over, in the proportion of their cell areas at the start.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_left [expr {$core_right - 4 * $pair_width}]
set spare_width [expr {$bank_left - $core_left - 2 * $window_width}]
set intake_width [expr {round(0.345 * $spare_width / $site_width) * $site_width}]
set window_left [expr {$core_left + $intake_width}]
set depth_gate_left [expr {$window_left + 2 * $window_width}]
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
set window_top [expr {$core_bottom + 4 * $window_height + 3 * $window_gap}]

if {$intake_width < 18.0 || $bank_left - $depth_gate_left < 30.0 || $band_top - $band_bottom < 56.0} {
    error "floorplan: the macros leave no room for the intake, depth gate or band"
}

# Move a placed macro up by less than one track pitch, or down where it meets the top of
# the core, so that its M4 pins lie on M4 tracks and each can be reached along its track.
# Stacked macros keep their spacing, because their heights are whole track pitches.
proc align_to_tracks {inst} {
    set block [ord::get_db_block]
    set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set track_origin [lindex [$track_grid getGridY] 0]
    set track_pitch [expr {[lindex [$track_grid getGridY] 1] - $track_origin}]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$term getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($center - $track_origin) % $track_pitch}]
        lassign [$inst getLocation] x y
        set shift [expr {($track_pitch - $offset) % $track_pitch}]
        if {[[$inst getBBox] yMax] + $shift > [[$block getCoreArea] yMax]} {
            set shift [expr {-$offset}]
        }
        $inst setLocation $x [expr {$y + $shift}]
        return
    }
}

proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    align_to_tracks $inst
    $inst setPlacementStatus FIRM
}

# Netlist names keep the source hierarchy, such as g_bank[3].u_bank.u_ram, with escaped brackets.
proc find_macro {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "floorplan: $prefix names [llength $found] macros" }
    return [lindex $found 0]
}

# Window buffer: side 0 in the west column with its pins to the intake, side 1 back to back
# with it and its pins to the depth gate. Each column stands on the south edge, clock pins
# on the north sides. Stacked macros keep a small gap, because a pin at the top corner of
# one can't be reached without breaking M4 spacing to the macro that abuts it.
for {set macro 0} {$macro < 8} {incr macro} {
    set inst [find_macro "u_winbuf.g_macro\[$macro\]."]
    set y [expr {$core_bottom + ($macro % 4) * ($window_height + $window_gap)}]
    if {$macro < 4} {
        place_fixed $inst $window_left $y R0
    } else {
        place_fixed $inst [expr {$window_left + $window_width}] $y MY
    }
}

# Surfel banks: two rows of four facing pairs, banks 0 to 7 in the north row and 8 to 15 in
# the south row, west to east. Each pair faces its 14 um pin channel, and every clock pin
# faces the band.
for {set bank 0} {$bank < 16} {incr bank} {
    set inst [find_macro "g_bank\[$bank\]."]
    set pair [expr {($bank % 8) / 2}]
    set east [expr {$bank % 2}]
    set x [expr {$bank_left + $pair * $pair_width + $east * ($bank_width + $bank_channel)}]
    if {$bank < 8} {
        place_fixed $inst $x $band_top [expr {$east ? "MX" : "R180"}]
    } else {
        place_fixed $inst $x $core_bottom [expr {$east ? "R0" : "MY"}]
    }
}

# occupancy bitmap in the middle of the band, beside the allocator
set inst [find_macro "u_bitmap."]
set x [expr {round(($bank_left + $core_right - $bitmap_width) / 2 / $site_width) * $site_width}]
set y [expr {($band_bottom + $band_top - $bitmap_height) / 2}]
place_fixed $inst $x $y R0

# No standard cell within the halo of a macro or over it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Southwest zone: the floorplan rules keep clock sinks out of the 60 um (Manhattan) next to
# the southwest corner, the far end of the clock tree. East of the intake channel only window
# macros lie in it. Over the channel, placement blockages in bands of $zone_band um cover the
# part within $zone_blockage_radius um of the corner, each band as far east as its lower edge
# lies in that part.
for {set y 0.0} {$y < $zone_blockage_radius} {set y [expr {$y + $zone_band}]} {
    set left $core_left
    set bottom [expr {max($y, $core_bottom)}]
    set right [expr {min($window_left, $zone_blockage_radius - $y)}]
    set top [expr {min($y + $zone_band, $zone_blockage_radius)}]
    if {$right <= $left || $top <= $bottom} continue
    create_blockage -region [list $left $bottom $right $top] {*}$zone_blockage
}
puts "floorplan: southwest zone blockage [llength [$block getBlockages]] bands, $zone_blockage"

# pins
set pin_length 0.5

proc bus {name} {
    set bits [lmap port [get_ports -quiet "$name\[*\]"] { get_full_name $port }]
    if {![llength $bits]} { return [list $name] }
    lsort -dictionary $bits
}

proc track {layer position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set axis [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [um [lindex $axis 0]]
    set pitch [expr {[um [lindex $axis 1]] - $origin}]
    expr {$origin + round(($position - $origin) / $pitch) * $pitch}
}

# Place pins in order from start towards end along one edge, evenly spread.
proc place_edge {pins edge start end} {
    global die_width die_height pin_length
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set step [expr {($end - $start) / max(1, [llength $pins])}]
    set index 0
    foreach pin $pins {
        set along [track $layer [expr {$start + ($index + 0.5) * $step}]]
        switch $edge {
            west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length 0.024] }
            east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length 0.024] }
            south { set location [list $along [expr {$pin_length / 2}]]; set size [list 0.024 $pin_length] }
            north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list 0.024 $pin_length] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        incr index
    }
}

# pixel streams on the northern 180 um of the west edge, north to south
set stream_pins [concat meas_tvalid meas_tready meas_tuser meas_tlast [bus meas_tdata] \
    win_tvalid win_tready win_tlast [bus win_tdata]]
place_edge $stream_pins west $core_top [expr {$core_top - 180.0}]

# map manager and events on the eastern half of the south edge, west to east
set map_pins [concat mm_req_valid mm_req_ready [bus mm_req_op] [bus mm_req_index] [bus mm_req_data] \
    mm_rsp_valid mm_rsp_ready [bus mm_rsp_status] [bus mm_rsp_index] [bus mm_rsp_data] \
    evt_valid evt_ready [bus evt_data]]
place_edge $map_pins south [expr {$die_width / 2}] $core_right

# TAP and test controls above the TAP and BIST region
place_edge {tck trst_n tms tdi tdo tdo_en test_mode scan_en} north $window_left $depth_gate_left

# scan ports in pairs along the rest of the north edge, so that each chain can start and end
# near its pins
set scan_pins {}
foreach scan_input [bus scan_in] scan_output [bus scan_out] {
    lappend scan_pins $scan_input $scan_output
}
place_edge $scan_pins north $depth_gate_left [expr {$core_right - 10.0}]

# core clock and reset at the northeast corner, beside the clock generator
place_edge {rst_n test_clk clk} north [expr {$die_width - 5.0}] [expr {$die_width - 1.0}]

# summary of the regions
set regions [list \
    "intake channel" $core_left $core_bottom $window_left $core_top \
    "window columns" $window_left $core_bottom $depth_gate_left $window_top \
    "TAP and BIST" $window_left $window_top $depth_gate_left $core_top \
    "depth-gate column" $depth_gate_left $core_bottom $bank_left $core_top \
    "north bank row" $bank_left $band_top $core_right $core_top \
    "band" $bank_left $band_bottom $core_right $band_top \
    "south bank row" $bank_left $core_bottom $core_right $band_bottom]
set region_file [open [file join [stage_dir floorplan] regions.tcl] w]
puts $region_file "set regions [list $regions]"
close $region_file
foreach {name left bottom right top} $regions {
    puts [format "region %-18s %6.1f x %5.1f um at (%6.1f, %6.1f)" $name \
        [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

save_stage floorplan
