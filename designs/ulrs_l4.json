{
  "top": "ulrs_top",
  "files": [
    "rtl/ulrs_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/desc_queue.sv",
    "rtl/uci_queue.sv",
    "rtl/map_build.sv",
    "rtl/phase_iq.sv",
    "rtl/cover_amp.sv",
    "rtl/zc_gen.sv",
    "rtl/short_seq.sv",
    "rtl/gold_scr.sv",
    "rtl/pucch_mod.sv",
    "rtl/dft_multiplier.sv",
    "rtl/dft_twiddle.sv",
    "rtl/dft_lane.sv",
    "rtl/dft_modulator.sv",
    "rtl/dft_operand.sv",
    "rtl/dft_sequencer.sv",
    "rtl/dft_engine.sv",
    "rtl/re_mapper.sv",
    "rtl/bank_ctrl.sv",
    "rtl/ulrs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulrs_tb",
    "files": [
      "tb/ulrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=stalls +seed=1",
      "+test=resets +seed=1",
      "+test=errors +seed=1",
      "+test=config +seed=1",
      "+test=kinds +seed=1",
      "+test=handover +seed=1",
      "+test=workload +seed=1 +case=tests/cases/sustained_rotation",
      "+test=workload +seed=1 +case=tests/cases/sustained_dft",
      "+test=workload +seed=1 +case=tests/cases/sustained_dft_refused",
      "+test=priming +seed=1 +case=tests/cases/priming"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulrs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "ULRS_LANES=4"
  ]
}
