{
  "top": "aldhibah_rtr",
  "files": [
    "build/deep/rtl/rtr_sync.sv",
    "build/deep/rtl/rtr_reset_sync.sv",
    "build/deep/rtl/rtr_clock_gate.sv",
    "build/deep/rtl/rtr_rr_arbiter.sv",
    "build/deep/rtl/rtr_sram_2p.sv",
    "build/deep/rtl/rtr_ingress.sv",
    "build/deep/rtl/rtr_alloc.sv",
    "build/deep/rtl/rtr_xbar.sv",
    "build/deep/rtl/rtr_egress.sv",
    "build/deep/rtl/rtr_open_read.sv",
    "build/deep/rtl/rtr_csr.sv",
    "build/deep/rtl/aldhibah_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "clk_csr",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "aldhibah_rtr_tb",
    "files": [
      "build/deep/tb/aldhibah_rtr_tb_pkg.sv",
      "build/deep/tb/aldhibah_rtr_tb.sv"
    ],
    "inc": [
      "build/deep/tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=hotspot",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=reconfig",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=gaps",
      "+test=vectors"
    ],
    "data": [
      "build/deep/tests/cases/vectors_stim.hex",
      "build/deep/tests/cases/vectors_expect.hex",
      "build/deep/tests/cases/vectors_csr.hex",
      "build/deep/tests/cases/vectors_final.hex"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/deep/model/aldhibah_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OpenSoC Fabric: An open source, parameterized, network generation tool (DAC 2015 slides), sections Hardware Models and Developing",
      "OpenSoC Fabric: An open source, parameterized, network generation tool (overview slides, 2014)"
    ]
  }
}
