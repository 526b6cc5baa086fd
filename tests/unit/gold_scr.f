rtl/gold_scr.sv
tests/unit/gold_scr_tb.sv
