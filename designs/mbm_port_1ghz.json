{
  "top": "mbm_port",
  "files": [
    "rtl/mbm_pkg.sv",
    "rtl/mbm_sram_256x64.sv",
    "rtl/mbm_clock_gate.sv",
    "rtl/mbm_ingress.sv",
    "rtl/mbm_queue_store.sv",
    "rtl/mbm_lookahead.sv",
    "rtl/mbm_backoff.sv",
    "rtl/mbm_egress.sv",
    "rtl/mbm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbm_tb",
    "files": [
      "rtl/mbm_sync.sv",
      "rtl/mbm_reset_sync.sv",
      "rtl/mbm_reset_gate.sv",
      "rtl/mbm_arbiter.sv",
      "rtl/mbm_crossbar.sv",
      "rtl/mbm_spill.sv",
      "rtl/mbm_apb_regs.sv",
      "rtl/mbm_top.sv",
      "model/mbm_ref_pkg.sv",
      "tb/mbm_bench_pkg.sv",
      "tb/mbm_link_partner.sv",
      "tb/mbm_engine_model.sv",
      "tb/mbm_axi_memory.sv",
      "tb/mbm_apb_master.sv",
      "tb/mbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=credits",
      "+test=block",
      "+test=spill",
      "+test=ring_full",
      "+test=axi_errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seed=5",
      "+test=credit_pulse,reset_edges,full_request_block,full_forward,forward_wait,reset_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mbm_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mbm_port_1ghz/config.mk",
    "sdc": [
      "flow/constraints/mbm_port_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
