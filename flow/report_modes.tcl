# Placed timing of one mode at the slow corner, clocks still ideal
# usage: MODE=func, run by the layout tool (see tools/tools.mk)

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage place $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report [file join [stage_dir place] timing_$mode.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d setup endpoints failing" \
    $mode [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count max]]
puts $summary
set file [open $report a]
puts $file $summary
close $file
