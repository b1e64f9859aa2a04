{
  "top": "mmse",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/round_saturate.sv",
    "rtl/round_negate.sv",
    "rtl/bus_pipe.sv",
    "rtl/in_link.sv",
    "rtl/wt_link.sv",
    "rtl/apb_regs.sv",
    "rtl/lane.sv",
    "rtl/recip.sv",
    "rtl/sequencer.sv",
    "rtl/mmse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7398,
      "target_ns": 0.7398
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmse_tb",
    "files": [
      "build/bench/tb/mmse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=directed",
      "+test=framing",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=apb_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=bus",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mmse_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
