rtl/sfu_rst_sync.sv
tests/infra/tb_rst_sync.sv
