# REFUSED_BEATS POINT PROBE BENCH
# The testbench with a probe bound into uci_queue and desc_queue. Each run names the internal points
# that its case must reach, and fails when one is missed. eco_lead runs here only, because the
# twelve runs of the bench check are taken by the locked cases and the other four cases of the bit.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv", "build/eco/src/tb/eco_probe.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=latency +seed=1 +case=build/eco/src/tests/cases/eco_lead +probe_offer_before_decode",
  "+test=latency +seed=2 +case=build/eco/src/tests/cases/eco_ring +probe_ring_full_drop +probe_drop_queue_full +probe_decode_wait",
  "+test=eco_stream +seed=2 +case=build/eco/src/tests/cases/eco_stream +probe_stall_in_drop +probe_offer_before_decode +probe_decode_wait +probe_drop_queue_full",
  "+test=resets +seed=2 +case=build/eco/src/tests/cases/eco_resets +probe_reset_in_drop",
]

# SECOND SEEDS
# The second seeds of the locked runs that release 1.1 ran in the bench check, and of the
# REFUSED_BEATS cases.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=stalls +seed=2",
  "+test=resets +seed=2",
  "+test=errors +seed=2",
  "+test=config +seed=2",
  "+test=errors +seed=2 +case=build/eco/src/tests/cases/eco_refusals",
  "+test=latency +seed=2 +case=build/eco/src/tests/cases/eco_lead",
]

# CONTROL REGISTER BENCH
# The locked testbench reads no register at 0x0018, so a short bench of the same top writes and
# reads CONTROL through the configuration port, across both resets.
[[extra_bench]]
top = "eco_control_tb"
files = ["build/eco/src/tb/eco_control_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
