rtl/ulrs_pkg.sv
rtl/sram_256x64.sv
sim/models/fakeram_256x64.sv
rtl/map_build.sv
tests/unit/map_build_tb.sv
