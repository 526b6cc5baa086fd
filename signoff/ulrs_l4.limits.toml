kind = "block"
kit = "asap7"
cells = 216000                  # ceiling: twice the estimate of 108,000 cells at four lanes

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]                         # added to each SRAM instance for power and IR drop
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# CLOCKS
[[timing.clock]]
name = ["clk"]                  # compute clock, 1.35 GHz
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["cfg_clk"]              # configuration clock, 250 MHz, asynchronous to clk
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]                    # any other clock of the functional mode takes its master's period
modes = ["func"]
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]                    # scan shift, 100 MHz on both clock ports
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# PORTS
[[timing.port]]
name = ["ifft_*"]               # the IFFT is the farther neighbor
load_ff = 10.0

[[timing.port]]
name = ["desc_*", "uci_*"]      # uplink scheduler and UCI encoder
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["sym_strobe"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["ifft_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["cfg_*"]                # configuration port, 1.8 ns of its 4 ns period
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                    # scan shift at 10 ns
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
# LANES is 4, so a port-symbol of 3276 elements takes 819 cycles.
[[goal]]
figure = "bench_symbol_cycles"  # steady interval between port-symbols, sustained workload, four lanes
max = 819

[[goal]]
figure = "bench_first_element_cycles"   # sym_strobe sampled to first element written, no contention
max = 20

[[goal]]
figure = "bench_symbol_latency_cycles"  # sym_strobe sampled to last element written, 21 beyond the interval
max = 840

# OUTLINE
# RTL freeze of the four-lane block: 113,148 cells at 62% placed utilisation in a 1.6:1 core,
# die 306.126 x 193.05 um.
[[goal]]
figure = "die_area_um2"
max = 59098
