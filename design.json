{
  "top": "vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_sync.sv",
    "rtl/vlsu_reset_sync.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_clock_mux.sv",
    "rtl/vlsu_bank_ram.sv",
    "rtl/vlsu_retbuf_ram.sv",
    "rtl/vlsu_mbist.sv",
    "rtl/vlsu_tap.sv",
    "rtl/vlsu_regport.sv",
    "rtl/vlsu_uop_queue.sv",
    "rtl/vlsu_sequencer.sv",
    "rtl/vlsu_addr_gen.sv",
    "rtl/vlsu_replay_queue.sv",
    "rtl/vlsu_store_buffer.sv",
    "rtl/vlsu_lane.sv",
    "rtl/vlsu_arbiter.sv",
    "rtl/vlsu_request_xbar.sv",
    "rtl/vlsu_bank.sv",
    "rtl/vlsu_response_xbar.sv",
    "rtl/vlsu_retbuf.sv",
    "rtl/vlsu_line_port.sv",
    "rtl/vlsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "tb/vlsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1 +mix=1",
      "+test=random +seed=2 +mix=2",
      "+test=review",
      "+test=regport",
      "+test=mbist",
      "+test=mbist_fault +fault_macro=g_bank[5]",
      "+test=mbist_fault +fault_macro=g_retbuf[2] +fault_reads=5",
      "+test=mbist_fault +fault_macro=u_macro",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vlsu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
