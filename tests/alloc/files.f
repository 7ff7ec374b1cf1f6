rtl/sfu_pkg.sv
rtl/sfu_alloc_refill.sv
rtl/sfu_allocator.sv
rtl/sfu_sweeper.sv
rtl/sfu_mm_port.sv
tests/alloc/sfu_clock_gate.sv
tests/alloc/bitmap_model.sv
tests/alloc/tb_alloc.sv
