# Memory BIST mode

create_clock -name clk -period 680 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set core_clock clk
set scan_budget 272

# BIST runs on the functional clock setup. The select that hands the macros to the collars
# is a register, so the march and collar paths are timed here and in functional mode alike.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sfu_common.sdc]

# The tester holds the scan inputs and ignores the scan outputs outside shift.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
