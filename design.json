{
  "top": "thames_fecd",
  "files": [
    "rtl/fecd_gf_pkg.sv",
    "rtl/fecd_pkg.sv",
    "rtl/fecd_berlekamp.sv",
    "rtl/fecd_buffer.sv",
    "rtl/fecd_clock_gate.sv",
    "rtl/fecd_crossbar.sv",
    "rtl/fecd_egress.sv",
    "rtl/fecd_egress_fifo.sv",
    "rtl/fecd_egress_host.sv",
    "rtl/fecd_engine.sv",
    "rtl/fecd_error_value.sv",
    "rtl/fecd_ingress.sv",
    "rtl/fecd_reset_sync.sv",
    "rtl/fecd_scheduler.sv",
    "rtl/fecd_search.sv",
    "rtl/fecd_sram.sv",
    "rtl/fecd_sync.sv",
    "rtl/fecd_syndrome.sv",
    "rtl/fecd_writeback.sv",
    "rtl/thames_fecd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thames_fecd_tb",
    "files": [
      "tb/thames_fecd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=correctable",
      "+test=uncorrectable",
      "+test=anchor",
      "+test=window",
      "+test=backpressure",
      "+test=core_reset",
      "+test=host_reset",
      "+test=config",
      "+test=syndrome",
      "+test=finality"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/thames_fecd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Custom LSIs, ICs and DAC for Compact Disc Player"
    ]
  }
}
