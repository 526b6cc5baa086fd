rtl/ulrs_pkg.sv
rtl/phase_iq.sv
tests/unit/phase_iq_tb.sv
