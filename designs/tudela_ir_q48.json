{
  "top": "tudela_ir_q48",
  "files": [
    "rtl/ir_reset_sync.sv",
    "rtl/ir_sync.sv",
    "rtl/ir_clock_gate.sv",
    "rtl/ir_sram_128x64.sv",
    "rtl/ir_bus_pipe.sv",
    "rtl/ir_ingress.sv",
    "rtl/ir_queue_ctrl.sv",
    "rtl/ir_head_event.sv",
    "rtl/ir_queue_mem.sv",
    "rtl/ir_flow_mem.sv",
    "rtl/ir_elig.sv",
    "rtl/ir_sorter_cell.sv",
    "rtl/ir_sorter.sv",
    "rtl/ir_head_store.sv",
    "rtl/ir_release.sv",
    "rtl/ir_ctl.sv",
    "rtl/tudela_ir.sv",
    "rtl/tudela_ir_q48.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "bus_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tudela_ir_tb",
    "files": [
      "tb/ir_model_pkg.sv",
      "tb/tudela_ir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=flow_order",
      "+test=collide",
      "+test=walk_tod",
      "+test=refresh",
      "+test=spread",
      "+test=credits",
      "+test=control",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "defines": {
      "IR_QUEUES": "48"
    }
  },
  "spec": "doc/interface.rst",
  "model": "tb/ir_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tudela_ir.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_mfps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}