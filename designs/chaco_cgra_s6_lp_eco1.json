{
  "top": "chaco_cgra_s6_lp",
  "files": [
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/reset_sync.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/sync_2ff.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/clock_gate.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/sram_256x128.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/apb_slave.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/reg_bridge_pclk.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/reg_bridge_clk.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/axi_skid.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/axi_fifo.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/axi_slave.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/chaco_cgra_s6_lp/stage_config.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/address_generator.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/exec_unit.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/memory_port.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/memory_dispatch.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/stage.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/operand_network.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/control.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/cgra_array.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/chaco_cgra.sv",
    "build/chaco_cgra_s6_lp_eco1/copy/rtl/chaco_cgra_s6_lp/chaco_cgra_s6_lp.sv"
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
      "build/chaco_cgra_s6_lp_eco1/copy/tb/chaco_cgra_s6_lp_tb.sv"
    ],
    "inc": [
      "build/chaco_cgra_s6_lp_eco1/copy/tb"
    ],
    "data": [
      "build/chaco_cgra_s6_lp_eco1/copy/tests/cases_s6"
    ],
    "defines": {
      "BENCH_STAGES": 6,
      "BENCH_CASES": "build/chaco_cgra_s6_lp_eco1/copy/tests/cases_s6"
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
