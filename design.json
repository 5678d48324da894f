{
  "top": "mandyas_acl",
  "files": [
    "rtl/acl_clock_gate.v",
    "rtl/acl_sram_64x256.v",
    "rtl/acl_sram_256x64.v",
    "rtl/acl_sram_256x32.v",
    "rtl/acl_hdr_ingress.v",
    "rtl/acl_hdr_window.v",
    "rtl/acl_recirc_fifo.v",
    "rtl/acl_walker.v",
    "rtl/acl_key_builder.v",
    "rtl/acl_tree_level.v",
    "rtl/acl_action_table.v",
    "rtl/acl_csr.v",
    "rtl/acl_axi_slave.v",
    "rtl/mandyas_acl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mandyas_acl_tb",
    "files": [
      "model/acl_model_pkg.sv",
      "tb/acl_stimulus_pkg.sv",
      "tb/acl_bench_pkg.sv",
      "tb/sram/fakeram7_64x256.v",
      "tb/sram/fakeram_256x64.v",
      "tb/sram/fakeram7_256x32.v",
      "tb/mandyas_acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=extensions",
      "+test=tables",
      "+test=axi",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=pass_limit",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/mandyas_acl_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "How switches and routers work"
    ]
  }
}
