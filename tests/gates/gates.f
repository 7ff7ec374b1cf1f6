tb/sfu_fault_pkg.sv
macros/fakeram_256x128.sv
macros/fakeram7_64x256.sv
macros/fakeregfile_64x64.sv
tests/gates/macro_activity.sv
tests/gates/tb_gates.sv
