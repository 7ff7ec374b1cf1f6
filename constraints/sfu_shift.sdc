# Scan shift mode

create_clock -name test_clk -period 10000 [get_ports test_clk]
create_clock -name tck -period 40000 [get_ports tck]
set core_clock test_clk
set scan_budget 4000

# clk keeps running in shift, but only the clock controller's own registers see it.
create_clock -name clk -period 680 [get_ports clk]

# The clock controller passes test_clk, and the scan muxes select the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# With test_mode high and scan_en seen high by its synchronizer, the controller holds the
# gate on clk closed for the whole of shift.
set_case_analysis 0 [get_pins u_occ.u_clk_gate.u_icg/ENA]

source [file join [file dirname [info script]] sfu_common.sdc]
