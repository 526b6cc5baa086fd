rtl/ulrs_pkg.sv
rtl/cover_amp.sv
tests/unit/cover_amp_tb.sv
