rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_128x64.sv
rtl/cfg_port.sv
rtl/cfg_regs.sv
sim/models/fakeram7_128x64.sv
tests/unit/cfg_tb.sv
