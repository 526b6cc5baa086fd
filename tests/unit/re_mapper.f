rtl/ulrs_pkg.sv
rtl/phase_iq.sv
rtl/cover_amp.sv
rtl/re_mapper.sv
tests/unit/re_mapper_tb.sv
