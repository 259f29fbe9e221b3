{
  "top": "mxq",
  "files": [
    "rtl/mxq_sram_256x64.sv",
    "rtl/mxq_slice_bank.sv",
    "rtl/mxq_transpose_stage.sv",
    "rtl/mxq_slice.sv",
    "rtl/mxq_clock_gate.sv",
    "rtl/mxq_sync.sv",
    "rtl/mxq_reset_sync.sv",
    "rtl/mxq_regfile_64x64.sv",
    "rtl/mxq_queue.sv",
    "rtl/mxq_scoreboard.sv",
    "rtl/mxq_dispatch.sv",
    "rtl/mxq_execute.sv",
    "rtl/mxq_sequencer.sv",
    "rtl/mxq_l2_if.sv",
    "rtl/mxq_store_merge.sv",
    "rtl/mxq_ahb.sv",
    "rtl/mxq_csr.sv",
    "rtl/mxq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxq_tb",
    "files": [
      "tb/mxq_tb_pkg.sv",
      "tb/mxq_tb_core.sv",
      "tb/mxq_tb_l2.sv",
      "tb/mxq_tb_engine.sv",
      "tb/mxq_tb_ahb.sv",
      "tb/mxq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=hazards +seed=1",
      "+test=hazards +seed=2",
      "+test=stores +seed=1",
      "+test=transpose +seed=1",
      "+test=limits",
      "+test=errors +seed=1",
      "+test=ahb +verilator+rand+reset+2 +verilator+seed+83",
      "+test=reset_clk",
      "+test=reset_ahb +verilator+rand+reset+2 +verilator+seed+126"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mxq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "mxq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxq/config.mk",
    "sdc": [
      "constraints/mxq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The PIPE processor implementation (reference paper)"
    ]
  }
}
