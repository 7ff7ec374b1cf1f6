macros/ICGx1_ASAP7_75t_R.sv
macros/AND2x2_ASAP7_75t_R.sv
macros/OR2x2_ASAP7_75t_R.sv
rtl/sfu_sync2.sv
rtl/sfu_clock_gate.sv
rtl/sfu_occ.sv
tests/infra/tb_occ.sv
