{
  "top": "griffin_xae",
  "files": [
    "rtl/xae_sync.sv",
    "rtl/xae_reset_sync.sv",
    "rtl/xae_clock_gate.sv",
    "rtl/xae_clock_mux.sv",
    "rtl/xae_occ.sv",
    "rtl/xae_sram_256x128.sv",
    "rtl/xae_sram_256x64.sv",
    "rtl/xae_sram_64x28.sv",
    "rtl/xae_payload_pipe.sv",
    "rtl/xae_ingress.sv",
    "rtl/xae_inflight.sv",
    "rtl/xae_mbist_collar.sv",
    "rtl/xae_mbist.sv",
    "rtl/xae_bank_xbar.sv",
    "rtl/xae_merge.sv",
    "rtl/xae_sched.sv",
    "rtl/xae_exchange.sv",
    "rtl/xae_crc32.sv",
    "rtl/xae_frame.sv",
    "rtl/xae_tx.sv",
    "rtl/xae_ahb.sv",
    "rtl/xae_revision.sv",
    "rtl/xae_regs.sv",
    "rtl/griffin_xae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "link_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "griffin_xae_tb",
    "files": [
      "sim/xae_sram_fault_pkg.sv",
      "tb/xae_ref_model.sv",
      "tb/griffin_xae_tb.sv"
    ],
    "inc": [],
    "defines": [
      "XAE_REVISION=32'h00001300"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge +link_ns=0.8",
      "+test=review",
      "+test=full",
      "+test=ahb",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_link +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+6",
      "+test=random +seed=1",
      "+test=random +seed=2 +link_ns=0.95",
      "+test=capture",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xae_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_cycles_per_kdesc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
