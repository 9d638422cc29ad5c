{
  "top": "estuary_hc",
  "files": [
    "rtl/hc_secded_pkg.sv",
    "rtl/hc_clock_gate.sv",
    "rtl/hc_sync.sv",
    "rtl/hc_sram_bank.sv",
    "rtl/hc_sram_dir.sv",
    "rtl/hc_secded_enc.sv",
    "rtl/hc_secded_dec.sv",
    "rtl/hc_thread_port.sv",
    "rtl/hc_req_xbar.sv",
    "rtl/hc_bank.sv",
    "rtl/hc_rsp_xbar.sv",
    "rtl/hc_access.sv",
    "rtl/hc_win_ctrl.sv",
    "rtl/hc_claim_sched.sv",
    "rtl/hc_fill.sv",
    "rtl/hc_wb.sv",
    "rtl/hc_err_count.sv",
    "rtl/hc_csr.sv",
    "rtl/hc_clkrst.sv",
    "rtl/hc_ring_station.sv",
    "rtl/estuary_hc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "estuary_hc_tb",
    "files": [
      "model/hc_ref_model.sv",
      "tb/estuary_hc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput +write_pct=0",
      "+test=throughput +write_pct=100",
      "+test=latency",
      "+test=ring",
      "+test=collide",
      "+test=ecc",
      "+test=csr",
      "+test=window",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_thread_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interface specification",
      "Design plan"
    ]
  }
}
