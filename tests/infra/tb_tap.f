rtl/sfu_pkg.sv
rtl/sfu_sync2.sv
rtl/sfu_tap.sv
tests/infra/tb_tap.sv
