rtl/ulrs_pkg.sv
rtl/short_seq.sv
tests/unit/short_seq_tb.sv
