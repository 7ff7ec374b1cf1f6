rtl/sfu_pkg.sv
tb/sfu_fault_pkg.sv
macros/fakeram_256x128.sv
macros/fakeram7_64x256.sv
macros/fakeregfile_64x64.sv
macros/ICGx1_ASAP7_75t_R.sv
rtl/sfu_sync2.sv
rtl/sfu_clock_gate.sv
rtl/sfu_bist_collar.sv
rtl/sfu_bank_wrap.sv
rtl/sfu_win_wrap.sv
rtl/sfu_bitmap_wrap.sv
rtl/sfu_bist_ctrl.sv
tests/infra/tb_bist.sv
