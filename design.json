{
  "top": "pseq",
  "files": [
    "rtl/pseq.sv",
    "rtl/pseq_axi_read.sv",
    "rtl/pseq_axi_write.sv",
    "rtl/pseq_cdc_fifo.sv",
    "rtl/pseq_channel.sv",
    "rtl/pseq_clock_gate.sv",
    "rtl/pseq_csr.sv",
    "rtl/pseq_desc_queue.sv",
    "rtl/pseq_entry.sv",
    "rtl/pseq_expand.sv",
    "rtl/pseq_fence.sv",
    "rtl/pseq_fence_select.sv",
    "rtl/pseq_fetch.sv",
    "rtl/pseq_intake.sv",
    "rtl/pseq_merge.sv",
    "rtl/pseq_owner_queue.sv",
    "rtl/pseq_ownership.sv",
    "rtl/pseq_reset_stage.sv",
    "rtl/pseq_reset_sync.sv",
    "rtl/pseq_rf_64x64.sv",
    "rtl/pseq_sram_256x32.sv",
    "rtl/pseq_sram_64x256.sv",
    "rtl/pseq_sync.sv",
    "rtl/pseq_tile.sv",
    "rtl/pseq_tracker.sv",
    "rtl/pseq_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dfi",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dfi_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pseq_tb",
    "files": [
      "tb/pseq_tb_pkg.sv",
      "tb/pseq_scoreboard_pkg.sv",
      "tb/dfi_monitor.sv",
      "tb/sch_model.sv",
      "tb/phy_model.sv",
      "tb/axi_host.sv",
      "tb/apb_host.sv",
      "tb/pseq_tests_pkg.sv",
      "tb/pseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=timing +seed=2",
      "+test=merge +seed=3",
      "+test=fetch +seed=4",
      "+test=results +seed=5 +rl=40",
      "+test=yield +seed=6 +rl=40",
      "+test=errors +seed=7",
      "+test=reset_dfi +seed=8",
      "+test=reset_each +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=reset_random +seed=11",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pseq_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pseq_func.sdc"
    ]
  },
  "goal": {
    "figure": "column_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
