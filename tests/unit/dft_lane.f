rtl/dft_twiddle.sv
rtl/dft_multiplier.sv
rtl/dft_lane.sv
tests/unit/dft_lane_tb.sv
