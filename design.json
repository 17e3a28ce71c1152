{
  "top": "tcu",
  "files": [
    "rtl/tcu_pkg.sv",
    "rtl/tcu.sv",
    "rtl/tcu_arbiter.sv",
    "rtl/tcu_axi_clock.sv",
    "rtl/tcu_axi_slave.sv",
    "rtl/tcu_branch_port.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_clock_mux.sv",
    "rtl/tcu_config.sv",
    "rtl/tcu_datapath.sv",
    "rtl/tcu_decode.sv",
    "rtl/tcu_fetch.sv",
    "rtl/tcu_grf_bank.sv",
    "rtl/tcu_ibuf.sv",
    "rtl/tcu_issue.sv",
    "rtl/tcu_op_stage.sv",
    "rtl/tcu_operand_seq.sv",
    "rtl/tcu_r0_buffer.sv",
    "rtl/tcu_region.sv",
    "rtl/tcu_reset_sync.sv",
    "rtl/tcu_scoreboard.sv",
    "rtl/tcu_sram_64x256.sv",
    "rtl/tcu_thread_ctrl.sv",
    "rtl/tcu_wb_queue.sv",
    "rtl/tcu_write_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcu_tb",
    "files": [
      "model/tcu_model_pkg.sv",
      "tb/tcu_tb_pkg.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=axi",
      "+test=threads",
      "+test=hazards",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_transfers",
      "+test=random +seed=1",
      "+test=random +seed=2 +policy=1",
      "+test=scan_clock",
      "+test=issue_rules"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tcu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcu_func.sdc"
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
