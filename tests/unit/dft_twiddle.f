rtl/dft_twiddle.sv
tests/unit/dft_twiddle_tb.sv
