rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/bank_ctrl.sv
sim/models/ICGx2_ASAP7_75t_R.sv
sim/models/fakeram_256x128.sv
tests/unit/bank_ctrl_tb.sv
