rtl/sfu_pkg.sv
rtl/sfu_rsqrt_rom.sv
rtl/sfu_lane_queue.sv
rtl/sfu_skid.sv
rtl/sfu_lane_test.sv
rtl/sfu_lane_divide.sv
rtl/sfu_lane_blend.sv
rtl/sfu_lane.sv
tests/lane/sfu_clock_gate.sv
tests/lane/tb_lane.sv
