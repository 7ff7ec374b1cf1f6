rtl/sfu_pkg.sv
rtl/sfu_clear.sv
tests/infra/tb_clear.sv
