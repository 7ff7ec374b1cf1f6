# Gate-level simulation inputs from a layout database: the netlist, the scan chains as
# stitched and the register used to count capture pulses

source [file join [file dirname [info script]] .. .. flow common.tcl]

set database $::env(GATESIM_DB)
set out_dir $::env(GATESIM_OUT)
file mkdir $out_dir

read_libraries
read_db $database

# netlist without the cells that have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out_dir sfu.v]

# Scan chains. From each scan_in the path is followed through buffers and inverters to the
# next scan flop SI pin, lockup latch D pin or scan_out port, which must be exactly one.
set block [ord::get_db_block]

proc is_repeater {master} {
    return [regexp {^(BUFx|INVx|HB[0-9]|CKINVDCx)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^(INVx|CKINVDCx)} [$master getName]]
}

proc scan_successors {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
            lappend found [list latch $inst $inverted]
        } elseif {[is_repeater $master]} {
            set output [$inst findITerm Y]
            set next [$output getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_successors $next [expr {$inverted ^ [is_inverter $master]}]]
            }
        }
    }
    return $found
}

set chain_file [open [file join $out_dir chains.txt] w]
set probe_file [open [file join $out_dir probes.svh] w]
set total_flops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set inversions 0
    set inverted 0
    set end ""
    while {$end eq ""} {
        set found [scan_successors $net 0]
        if {[llength $found] != 1} {
            puts "chain $chain: [llength $found] scan successors after $flops flops on net [$net getName]"
            foreach item $found {
                lassign $item kind object
                puts "  $kind [$object getName]"
            }
            set end broken
            break
        }
        lassign [lindex $found 0] kind object hop_inverted
        set inversions [expr {$inversions + $hop_inverted}]
        switch $kind {
            port {
                set end [$object getName]
            }
            flop {
                if {$chain == 0 && $flops == 0} {
                    set name [string map {\\ ""} [$object getName]]
                    puts $probe_file "`define CAPTURE_PROBE `DUT.\\$name .CLK"
                }
                incr flops
                incr inversions
                set net [[$object findITerm QN] getNet]
            }
            latch {
                incr latches
                set net [[$object findITerm Q] getNet]
            }
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "chain $chain: ends at $end"
        set flops -1
    }
    puts $chain_file "$chain $flops $latches $inversions"
    puts "scan chain $chain: $flops flops, $latches lockup latches, $inversions inversions, ends at $end"
    incr total_flops [expr {max($flops, 0)}]
}
close $chain_file
close $probe_file
puts "scan chains: $total_flops flops in $scan_chains chains"
