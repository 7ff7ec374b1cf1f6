# gatesyn script: sfu at the slow corner
# usage: gatesyn tools/synth.tcl OUT_DIR THREADS RTL_FILES..

source [file join [file dirname [info script]] .. flow settings.tcl]

lassign $argv out_dir thread_count
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $thread_count

# libraries, macros last since the first library sets the units
read_liberty -dont_use $dont_use {*}$std_libs
read_liberty {*}$macro_libs

# units kept as modules with their own ports, for the equivalence check unit by unit
if {[info exists keep_units]} {
    set_keep_hierarchy -ports $keep_units
}

read_rtl -top $design {*}$rtl_files

# Registers keep their source names and are neither joined nor dropped when constant, so
# the sign-off check of the RTL against the netlist can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Registers that share an enable of eight bits or more take an integrated clock gate in place
# of their hold multiplexers; the layout opens the gates' test pins on scan_en.
unset_dont_use ICGx2_ASAP7_75t_R
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8

read_sdc -read_dir /opt/signoff [dict get $sdc_files func]

synthesize -stages [file join $out_dir stages]

report_results
report_cell_usage -flat > [file join $out_dir cells.rpt]
report_design_area > [file join $out_dir area.rpt]
write_netlist [file join $out_dir $design.v]
