{
  "top": "firenze_msu",
  "files": [
    "rtl/msu_pkg.sv",
    "rtl/msu_clock_gate.sv",
    "rtl/msu_sync.sv",
    "rtl/msu_reset_sync.sv",
    "rtl/msu_sram.sv",
    "rtl/msu_fifo.sv",
    "rtl/msu_node.sv",
    "rtl/msu_tie_arbiter.sv",
    "rtl/msu_resolver.sv",
    "rtl/msu_keyport.sv",
    "rtl/msu_input.sv",
    "rtl/msu_runbuf.sv",
    "rtl/msu_output.sv",
    "rtl/msu_regs.sv",
    "rtl/msu_apb.sv",
    "rtl/msu_gate_control.sv",
    "rtl/firenze_msu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "firenze_msu_tb",
    "files": [
      "tb/msu_tb_pkg.sv",
      "tb/firenze_msu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=batches",
      "+test=sparse",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=registers",
      "+test=cases",
      "+test=random +seed=1",
      "+test=portwait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
