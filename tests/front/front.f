../../rtl/sfu_pkg.sv
../../rtl/sfu_fifo.sv
../../rtl/sfu_skid.sv
../../rtl/sfu_winbuf.sv
../../rtl/sfu_intake.sv
../../rtl/sfu_depth_gate.sv
../../rtl/sfu_event_port.sv
sfu_clock_gate.sv
sfu_win_wrap.sv
front_ref_pkg.sv
tb_front.sv
