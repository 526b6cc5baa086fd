rtl/ulrs_pkg.sv
rtl/dft_twiddle.sv
rtl/sram_64x256.sv
sim/models/fakeram7_64x256.sv
rtl/dft_multiplier.sv
rtl/dft_lane.sv
rtl/dft_operand.sv
rtl/dft_sequencer.sv
rtl/dft_modulator.sv
rtl/dft_engine.sv
tests/unit/dft_engine_tb.sv
