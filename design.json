{
  "top": "cactus_hcd",
  "files": [
    "rtl/hcd_pkg.sv",
    "rtl/hcd_hash_pkg.sv",
    "rtl/hcd_clock_gate.sv",
    "rtl/hcd_sync.sv",
    "rtl/hcd_reset_sync.sv",
    "rtl/hcd_sram.sv",
    "rtl/hcd_hash.sv",
    "rtl/hcd_lowest_set.sv",
    "rtl/hcd_purity.sv",
    "rtl/hcd_peel_queue.sv",
    "rtl/hcd_bank.sv",
    "rtl/hcd_row.sv",
    "rtl/hcd_commit.sv",
    "rtl/hcd_sketch.sv",
    "rtl/hcd_stage.sv",
    "rtl/hcd_epoch_ctrl.sv",
    "rtl/hcd_report_fifo.sv",
    "rtl/hcd_regfile.sv",
    "rtl/hcd_reg_port.sv",
    "rtl/cactus_hcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cactus_hcd_tb",
    "files": [
      "tb/hcd_tb_pkg.sv",
      "tb/hcd_tb_keys_pkg.sv",
      "tb/cactus_hcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=reg_reset +seed=4",
      "+test=reset_min +seed=5",
      "+test=limits +seed=6",
      "+test=epoch_len +seed=7",
      "+test=peel_end +seed=8",
      "+test=alias +seed=9",
      "+test=budget +seed=10",
      "+test=saturate +seed=11",
      "+test=hazard +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cactus_hcd_func.sdc"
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
