{
  "top": "lovell_toe",
  "files": [
    "rtl/lovell_pkg.sv",
    "rtl/pcore_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/hdr_ingress.sv",
    "rtl/conn_table.sv",
    "rtl/ctx_store.sv",
    "rtl/slot_file.sv",
    "rtl/miss_link.sv",
    "rtl/pcore_operand.sv",
    "rtl/pcore_alu.sv",
    "rtl/pcore.sv",
    "rtl/ooo_engine.sv",
    "rtl/result_out.sv",
    "rtl/ring_node.sv",
    "rtl/lovell_toe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lovell_tb",
    "files": [
      "model/lovell_model.sv",
      "tb/lovell_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "ucode/receive.hex",
      "tests/cases/microcode_check.hex",
      "tests/cases/dependent_alu_plain.hex",
      "tests/cases/dependent_alu_chain.hex",
      "tests/cases/stale_view_check.hex",
      "tests/cases/subfield_bypass.hex"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=latency",
      "+test=reorder",
      "+test=table",
      "+test=order",
      "+test=backpressure",
      "+test=parity",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=microcode",
      "+test=host"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lovell_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
