include = "signoff/ulrs_l4.limits.toml"
design = "designs/ulrs_l4.json"
patience = 3

[files]
synth = "build/l4/synth/ulrs_top.v"
def = "build/l4/final/ulrs_top.def"
gds = "build/l4/final/ulrs_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# GATE PROBE BENCH
# The testbench again, with a probe bound into the ICG cell of every root clock gate. The sign-off
# bench may not look inside the design, so the root gate checks run here. An extra bench counts
# for coverage and mutants, on the RTL only, and not at a release.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv", "tb/gate_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1 +gate_checks", "+test=latency +seed=1 +gate_checks"]

# FORMAT 3 LEAD CASES
# The latency run on the cases with format 3 jobs at exactly LEAD_DFT. design.json already holds
# the twelve runs that the sign-off bench takes, so these run as an extra bench: the coverage and
# mutant checks run them on the RTL, and a release does not.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=latency +seed=1 +case=tests/cases/dft180_lead",
  "+test=latency +seed=1 +case=tests/cases/dft192_lead",
  "+test=latency +seed=1 +case=tests/cases/dft96_lead",
  "+test=latency +seed=1 +case=tests/cases/dft120_lead",
  "+test=latency +seed=1 +case=tests/cases/dft180_192_lead",
  "+test=latency +seed=1 +case=tests/cases/dft192_180_lead",
]

# REFUSED_BEATS POINT PROBE BENCH
# The testbench with a probe bound into uci_queue and desc_queue. Each run names the internal points
# that its case must reach, and fails when one is missed. refused_lead is the lead part of refused_ring
# alone, which the main bench runs.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv", "tb/uci_probe.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=latency +seed=1 +case=tests/cases/refused_lead +probe_offer_before_decode",
  "+test=latency +seed=2 +case=tests/cases/refused_ring +probe_ring_full_drop +probe_drop_queue_full +probe_decode_wait +probe_offer_before_decode",
  "+test=refused_stream +seed=2 +case=tests/cases/refused_stream +probe_stall_in_drop +probe_offer_before_decode +probe_decode_wait +probe_drop_queue_full",
  "+test=resets +seed=2 +case=tests/cases/refused_resets +probe_reset_in_drop",
]

# SECOND SEEDS
# The second seeds of the released runs and of the REFUSED_BEATS cases, which the bench's
# twelve runs leave out.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=stalls +seed=2",
  "+test=resets +seed=2",
  "+test=errors +seed=2",
  "+test=config +seed=2",
  "+test=errors +seed=2 +case=tests/cases/refused_jobs",
  "+test=latency +seed=2 +case=tests/cases/refused_lead",
  "+test=workload +seed=2",
  "+test=latency +seed=2",
  "+test=handover +seed=2",
  "+test=kinds +seed=2",
]

# REFUSED_BEATS CASES AND THE SECOND PRIMING SEED
# The four-lane design description runs the sustained-rate cases (sustained_rotation, sustained_dft,
# sustained_dft_refused and priming) in place of the four REFUSED_BEATS cases, so that they also run
# on the synthesized and final netlists. Those four run here on the RTL.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=errors +seed=1 +case=tests/cases/refused_jobs",
  "+test=latency +seed=1 +case=tests/cases/refused_ring",
  "+test=refused_stream +seed=1 +case=tests/cases/refused_stream",
  "+test=resets +seed=1 +case=tests/cases/refused_resets",
  "+test=priming +seed=2 +case=tests/cases/priming",
]

# PRIMING AFTER A DRAINED READOUT
# The priming case with the second later port-symbol of each symbol held until the readout before it
# is near its end, so that the readout drains while no set is primed.
[[extra_bench]]
top = "ulrs_tb"
files = ["tb/ulrs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=priming +seed=1 +case=tests/cases/priming +late_leads"]

# LOOK-AHEAD BENCH
# Port-symbols back to back at the look-ahead limit of four lanes and past it, with the readout of
# k + 1 drained while no set is primed. The main testbench fails a sustained run on any LATE and
# holds every interval to the throughput figure, so a bench of its own checks each interval against
# the limit and LATE_COUNT. The design description already holds twelve runs of the main testbench.
[[extra_bench]]
top = "lookahead_tb"
files = ["tb/lookahead_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1 +case=tests/cases/lookahead"]

# LATE START BENCH
# A short bench of the same top that takes the one beat of a later port-symbol at leads of 27 down
# to -5 cycles ahead of the last write before it, and holds the start of its sweep to the rule of
# the interface specification (section Symbol strobe, Late start at four lanes). The main bench
# checks a late start's interval only when LATE_COUNT did not count it.
[[extra_bench]]
top = "late_start_tb"
files = ["tb/late_start_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=tests/cases/late_start"]

# ROOT GATE BENCH WITH BOTH JOB SETS BUSY
# A short bench of the same top, with a probe of its own in the ICG cell of every root gate. A
# symbol's descriptors are taken while both job sets are busy, and the set that it takes is freed
# while the symbol before it waits for its strobe. The gate probe bench cannot build this, because
# the main bench sends a held symbol only once the block is idle.
[[extra_bench]]
top = "busy_gates_tb"
files = ["tb/busy_gates_tb.sv", "tb/busy_gate_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=tests/cases/busy_gates"]

# CONTROL REGISTER BENCH
# The main testbench reads no register at 0x0018, so a short bench of the same top writes and
# reads CONTROL through the configuration port, across both resets.
[[extra_bench]]
top = "control_tb"
files = ["tb/control_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved bits of the descriptor, which the specification's descriptor format ignores"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte-address bits below a 32-bit register, which the register map ignores"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_cfg_port.ack_level"]
reason = "the request and acknowledge levels of the four-phase configuration handshake, each through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage1"]
reason = "outside pin, synchronised in the compute domain and then used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.sync_stage1"]
reason = "outside pin, synchronised in the configuration domain and then used as a synchronous reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write", "u_cfg_port.request_addr", "u_cfg_port.request_wdata"]
reason = "held from the request until the acknowledge, and loaded into the compute domain on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_data"]
reason = "held in the compute domain until the request falls, and captured in the configuration domain on the synchronised acknowledge"

# HAND-OFF VIEWS
# make views writes them from the final layout and copies these into views/release-2.3.
[[rebuilt]]
committed = "views/release-2.3/ulrs_top.lef"
built = "build/l4/views/ulrs_top.lef"

[[rebuilt]]
committed = "views/release-2.3/ulrs_top_*.lib"
built = "build/l4/views/ulrs_top_*.lib"
