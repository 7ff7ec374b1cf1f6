# At-speed capture mode

create_clock -name clk -period 680 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set core_clock clk
set scan_budget 272

# The clock controller gives two clk pulses, and the scan muxes select functional data.
# In test mode the reset pin bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sfu_common.sdc]

# The tester holds the scan inputs and ignores the scan outputs outside shift.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
