{
  "top": "siit_pipe",
  "files": [
    "rtl/siit_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/csum_compress.sv",
    "rtl/csum_tree.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv",
    "rtl/ingress.sv",
    "rtl/parser_pad_sum.sv",
    "rtl/parser_walk.sv",
    "rtl/parser_options.sv",
    "rtl/parser.sv",
    "rtl/tenant_lookup.sv",
    "rtl/addr_map.sv",
    "rtl/translator.sv",
    "rtl/encapsulator.sv",
    "rtl/delay_line.sv",
    "rtl/realigner.sv",
    "rtl/egress.sv",
    "rtl/counters.sv",
    "rtl/table_access.sv",
    "rtl/ctrl_port.sv",
    "rtl/siit_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctrl",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "siit_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram_256x64.sv",
      "tb/siit_tb_pkg.sv",
      "tb/siit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=config",
      "+test=interface",
      "+test=tables",
      "+test=resets",
      "+test=bist",
      "+test=bist_fail +ram_fault=u_bank1_hi +fail_macro=3",
      "+test=tap",
      "+test=config_traffic",
      "+test=bist_traffic",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/siit_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
