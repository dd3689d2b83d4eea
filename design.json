{
  "top": "fse",
  "files": [
    "rtl/fse_parse_pkg.sv",
    "rtl/fse_pkg.sv",
    "rtl/fse.sv",
    "rtl/fse_capture.sv",
    "rtl/fse_checksum.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_clock_mux.sv",
    "rtl/fse_context.sv",
    "rtl/fse_converter.sv",
    "rtl/fse_delimiter.sv",
    "rtl/fse_fifo.sv",
    "rtl/fse_ingress.sv",
    "rtl/fse_lookahead.sv",
    "rtl/fse_parse.sv",
    "rtl/fse_record.sv",
    "rtl/fse_regfile_128x64.sv",
    "rtl/fse_reset.sv",
    "rtl/fse_reset_sync.sv",
    "rtl/fse_ring.sv",
    "rtl/fse_ring_core.sv",
    "rtl/fse_session.sv",
    "rtl/fse_sram_256x128.sv",
    "rtl/fse_sram_256x64.sv",
    "rtl/fse_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "tcp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tcp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=latency",
      "+test=slots",
      "+test=rawdata",
      "+test=tcp_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=sequence",
      "+test=backpressure",
      "+test=garbled",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "refmodel/fse_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
