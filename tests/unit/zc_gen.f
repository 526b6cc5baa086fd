rtl/ulrs_pkg.sv
rtl/zc_gen.sv
tests/unit/zc_gen_tb.sv
