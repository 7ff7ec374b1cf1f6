rtl/sfu_pkg.sv
tb/sfu_fault_pkg.sv
macros/fakeram_256x128.sv
macros/fakeram7_64x256.sv
macros/fakeregfile_64x64.sv
rtl/sfu_bist_collar.sv
rtl/sfu_bank_wrap.sv
rtl/sfu_win_wrap.sv
rtl/sfu_bitmap_wrap.sv
tests/infra/tb_wraps.sv
