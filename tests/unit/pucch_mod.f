rtl/ulrs_pkg.sv
rtl/gold_scr.sv
rtl/pucch_mod.sv
tests/unit/pucch_mod_tb.sv
