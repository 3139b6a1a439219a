{
  "top": "cancan_tre",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_sram_256x128.sv",
    "rtl/tre_sram_256x32.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_ingress.sv",
    "rtl/tre_lane.sv",
    "rtl/tre_resolver.sv",
    "rtl/tre_chunk_mgr.sv",
    "rtl/tre_payload.sv",
    "rtl/tre_release.sv",
    "rtl/tre_csr.sv",
    "rtl/cancan_tre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "axil_clk",
      "period_ns": 1.738,
      "target_ns": 1.738
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cancan_tre_tb",
    "files": [
      "tb/tre_model.sv",
      "tb/cancan_tre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=headers +seed=1",
      "+test=latency +seed=1",
      "+test=overlap +seed=1",
      "+test=limits +seed=1",
      "+test=framing +seed=1",
      "+test=csr +seed=1",
      "+test=close +seed=1",
      "+test=reset +seed=1",
      "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tre_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
