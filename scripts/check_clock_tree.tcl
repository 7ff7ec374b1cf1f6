# Clock insertion delay from clk and skew over all its sinks, macros included, at one corner
# usage: CORNER=slow or fast; CHECK_DEF and CHECK_SPEF name other inputs; exits 1 on a failure

source [file join [file dirname [info script]] .. flow settings.tcl]

set latency_limit 380.0
set skew_limit 60.0

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set def_file [file join $build eco $design.def]
set spef_file [file join $build eco $design.spef]
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }
if {[info exists ::env(CHECK_SPEF)]} { set spef_file $::env(CHECK_SPEF) }
set report_file [file join $build clock_tree_$corner.rpt]

set failures 0
proc verdict {rule ok detail} {
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
    if {!$ok} { incr ::failures }
}

if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $std_libs}] $macro_libs] {
        read_liberty $lib
    }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files func]
    set_propagated_clock [all_clocks]
    puts "check_clock_tree: layout read at [clock seconds]"
    read_spef $spef_file
    puts "check_clock_tree: parasitics read at [clock seconds]"
} message]} {
    verdict "clock inputs" 0 "cannot read the layout, views or parasitics: $message"
    exit 1
}

# Sinks are the clock pins of registers and macros that clk reaches. The clock controller's
# own registers run on the raw clock ahead of the root and are left out.
set core_clock [get_clocks clk]
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins $macro_clock_pins
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
        set pins CLK
    } else {
        continue
    }
    if {[string first u_occ. [string map {\\ ""} [$inst getName]]] == 0} continue
    foreach name $pins {
        if {[$inst findITerm $name] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq "" || [lsearch -exact [get_property $pin clocks] $core_clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        lappend sinks [list $arrival [get_full_name $pin] [$master isBlock]]
    }
}

if {![llength $sinks]} {
    verdict "clock sinks" 0 "no sink of clk found in $def_file"
    exit 1
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set macro_arrivals [lmap sink $sinks { if {[lindex $sink 2]} { lindex $sink 0 } else continue }]

set report [open $report_file w]
puts $report "clock clk at the $corner corner, [llength $sinks] sinks from $def_file"
puts $report [format "insertion delay %.1f ps at %s" $latest $latest_pin]
puts $report [format "earliest sink   %.1f ps at %s" $earliest $earliest_pin]
puts $report [format "skew            %.1f ps" [expr {$latest - $earliest}]]
if {[llength $macro_arrivals]} {
    puts $report [format "macros          %d pins, %.1f to %.1f ps" [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}
set histogram {}
foreach sink $sinks {
    dict incr histogram [expr {int([lindex $sink 0] / 20) * 20}]
}
puts $report "sinks by arrival, 20 ps bins"
dict for {bin count} $histogram {
    puts $report [format "  %5d ps %6d" $bin $count]
}
close $report

verdict "insertion $corner" [expr {$latest <= $latency_limit}] \
    [format "%.1f ps from clk at %s, limit %.0f ps" $latest $latest_pin $latency_limit]
verdict "skew $corner" [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.1f ps over %d sinks (%d macro pins), limit %.0f ps" [expr {$latest - $earliest}] \
        [llength $sinks] [llength $macro_arrivals] $skew_limit]
exit [expr {$failures ? 1 : 0}]
