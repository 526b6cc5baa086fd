rtl/ulrs_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/sram_64x256.sv
rtl/cfg_port.sv
rtl/cfg_regs.sv
rtl/desc_queue.sv
rtl/uci_queue.sv
rtl/map_build.sv
rtl/phase_iq.sv
rtl/cover_amp.sv
rtl/zc_gen.sv
rtl/short_seq.sv
rtl/gold_scr.sv
rtl/pucch_mod.sv
rtl/dft_multiplier.sv
rtl/dft_twiddle.sv
rtl/dft_lane.sv
rtl/dft_modulator.sv
rtl/dft_operand.sv
rtl/dft_sequencer.sv
rtl/dft_engine.sv
rtl/re_mapper.sv
rtl/bank_ctrl.sv
rtl/ulrs_top.sv
