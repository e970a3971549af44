{
  "top": "aldhibah_rtr",
  "files": [
    "rtl/rtr_sync.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_rr_arbiter.sv",
    "rtl/rtr_sram_2p.sv",
    "rtl/rtr_ingress.sv",
    "rtl/rtr_alloc.sv",
    "rtl/rtr_xbar.sv",
    "rtl/rtr_egress.sv",
    "rtl/rtr_csr.sv",
    "rtl/aldhibah_rtr.sv"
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
      "tb/aldhibah_rtr_tb_pkg.sv",
      "tb/aldhibah_rtr_tb.sv"
    ],
    "inc": [
      "tb"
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
      "tests/cases/vectors_stim.hex",
      "tests/cases/vectors_expect.hex",
      "tests/cases/vectors_csr.hex",
      "tests/cases/vectors_final.hex"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aldhibah_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/compact/func.sdc"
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
