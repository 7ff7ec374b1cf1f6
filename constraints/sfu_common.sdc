# Shared by every mode; the mode file creates the clocks and sets core_clock and scan_budget

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]

# board side of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel streams, west edge
set outside [at_mean_arrival $core_clock]
set stream_inputs [get_ports {meas_tvalid meas_tdata[*] meas_tuser meas_tlast win_tvalid win_tdata[*] win_tlast}]
set stream_outputs [get_ports {meas_tready win_tready}]
set_input_delay {*}$outside -max 272 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 272 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# map manager and events, south edge
set map_inputs [get_ports {mm_req_valid mm_req_op[*] mm_req_index[*] mm_req_data[*] mm_rsp_ready evt_ready}]
set map_outputs [get_ports {mm_req_ready mm_rsp_valid mm_rsp_status[*] mm_rsp_index[*] mm_rsp_data[*] evt_valid evt_data[*]}]
set_input_delay {*}$outside -max 340 $map_inputs
set_input_delay {*}$outside -min 0 $map_inputs
set_output_delay {*}$outside -max 340 $map_outputs
set_output_delay {*}$outside -min 0 $map_outputs

# TAP, north edge, 40% of the TCK period
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 16000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]

# scan pins, north edge, 40% of the period of the clock at the registers
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The core reset is asserted asynchronously and lasts at least four core cycles, so its
# assertion may take two cycles to reach every register and still leave two of reset.
# The release passes the synchronizer, or in test mode comes while the clocks stand still.
set_max_delay 1360 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The TAP reset clears only TAP registers, which tck clocks at 40 ns.
set_max_delay 16000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# The BIST select enters the core through a two-flop synchronizer, and the backgrounds are
# sampled only once the synchronized select has risen. One core period bounds the skew
# between them.
set_max_delay 680 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clock]

# BIST done enters the TAP through a two-flop synchronizer. The status bits are valid only
# once done has been seen, and they no longer change then.
set_max_delay 680 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks tck]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks tck]
