# Scan flops: every core flop becomes its scan twin, SDFHx*, with its scan enable on scan_en.
# The kit's scan flops have one pin more, so each is made anew under the same name.

source [file join [file dirname [info script]] common.tcl]

load_stage taps

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[lsearch -exact [lmap prefix $unscanned { string first $prefix $name }] 0] >= 0} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $inst_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept left out of the chains"

save_stage scan_swap
