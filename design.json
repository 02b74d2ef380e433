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
    "rtl/pseq_fetch.sv",
    "rtl/pseq_intake.sv",
    "rtl/pseq_merge.sv",
    "rtl/pseq_owner_queue.sv",
    "rtl/pseq_ownership.sv",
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
      "tb/apb_host.sv",
      "tb/axi_host.sv",
      "tb/dfi_monitor.sv",
      "tb/phy_model.sv",
      "tb/sch_model.sv",
      "tb/pseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=timing +seed=1",
      "+test=merge +seed=1",
      "+test=fetch +seed=1",
      "+test=results +seed=1",
      "+test=yield +seed=1",
      "+test=errors +seed=1",
      "+test=reset_dfi +seed=1",
      "+test=reset_each +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=reset_random +seed=1",
      "+test=mixed +seed=1"
    ]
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
