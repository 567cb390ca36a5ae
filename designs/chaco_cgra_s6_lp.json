{
  "top": "chaco_cgra_s6_lp",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/apb_slave.sv",
    "rtl/reg_bridge_pclk.sv",
    "rtl/reg_bridge_clk.sv",
    "rtl/axi_skid.sv",
    "rtl/axi_fifo.sv",
    "rtl/axi_slave.sv",
    "rtl/chaco_cgra_s6_lp/stage_config.sv",
    "rtl/address_generator.sv",
    "rtl/exec_unit.sv",
    "rtl/memory_port.sv",
    "rtl/memory_dispatch.sv",
    "rtl/stage.sv",
    "rtl/operand_network.sv",
    "rtl/control.sv",
    "rtl/cgra_array.sv",
    "rtl/chaco_cgra.sv",
    "rtl/chaco_cgra_s6_lp/chaco_cgra_s6_lp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chaco_cgra_s6_lp_tb",
    "files": [
      "tb/chaco_cgra_s6_lp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_s6"
    ],
    "defines": {
      "BENCH_STAGES": 6,
      "BENCH_CASES": "tests/cases_s6"
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=axi_rate",
      "+test=ops",
      "+test=review",
      "+test=axi_errors",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=start_in_burst",
      "+test=irq",
      "+test=shadows",
      "+test=regs",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/array_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
