{
  "top": "bime",
  "files": [
    "rtl/bime.sv",
    "rtl/bime_async_fifo.sv",
    "rtl/bime_clock_gate.sv",
    "rtl/bime_clock_mux.sv",
    "rtl/bime_clock_or.sv",
    "rtl/bime_copy.sv",
    "rtl/bime_filter.sv",
    "rtl/bime_filter_bank.sv",
    "rtl/bime_ingest.sv",
    "rtl/bime_link.sv",
    "rtl/bime_occ.sv",
    "rtl/bime_regs.sv",
    "rtl/bime_reset_sync.sv",
    "rtl/bime_seq.sv",
    "rtl/bime_skid_buffer.sv",
    "rtl/bime_sram_256x128.sv",
    "rtl/bime_sram_256x64.sv",
    "rtl/bime_sram_2c_64x64.sv",
    "rtl/bime_sync.sv",
    "rtl/bime_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bime_tb",
    "files": [
      "tb/bime_tb_pkg.sv",
      "tb/bime_tb_hosts.sv",
      "tb/bime_tb_memory.sv",
      "tb/bime_tb_regs.sv",
      "tb/bime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=cached",
      "+test=collide",
      "+test=order",
      "+test=latency",
      "+test=errors",
      "+test=review",
      "+test=random",
      "+test=reset_mclk",
      "+test=reset_lclk",
      "+test=reset_cfg",
      "+test=murphi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bime.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
