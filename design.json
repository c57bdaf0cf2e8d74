{
  "top": "kava_rbe",
  "files": [
    "rtl/rbe_clock_gate.sv",
    "rtl/rbe_sync.sv",
    "rtl/rbe_reset_sync.sv",
    "rtl/rbe_gf_mul.sv",
    "rtl/rbe_bitmap_ram.sv",
    "rtl/rbe_stage_bank.sv",
    "rtl/rbe_coef_ram.sv",
    "rtl/rbe_regfile.sv",
    "rtl/rbe_regport.sv",
    "rtl/rbe_layout.sv",
    "rtl/rbe_scanner.sv",
    "rtl/rbe_issue_queue.sv",
    "rtl/rbe_staging.sv",
    "rtl/rbe_lane.sv",
    "rtl/rbe_accumulator.sv",
    "rtl/rbe_recon.sv",
    "rtl/kava_rbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kava_rbe_tb",
    "files": [
      "tb/kava_rbe_tb_pkg.sv",
      "tb/kava_rbe_tb_fabric.sv",
      "tb/kava_rbe_tb_scoreboard.sv",
      "tb/kava_rbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=n15",
      "+test=mixed +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors +seed=4",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=drive_failure +seed=8",
      "+test=double_first +seed=11",
      "+test=drop_rounds +seed=12",
      "+test=coef_access +seed=15"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kava_rbe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
