{
  "top": "tsn_bridge",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/rx_frontend.sv",
    "rtl/async_fifo.sv",
    "rtl/classifier.sv",
    "rtl/stream_table.sv",
    "rtl/time_counter.sv",
    "rtl/gate_sequencer.sv",
    "rtl/queue_manager.sv",
    "rtl/tx_select.sv",
    "rtl/rewrite_unit.sv",
    "rtl/tx_backend.sv",
    "rtl/egress_port.sv",
    "rtl/ldi_control.sv",
    "rtl/irq_ctrl.sv",
    "rtl/reg_bank.sv",
    "rtl/apb_slave.sv",
    "rtl/tsn_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk_a",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rx_clk_b",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsn_bridge_tb",
    "files": [
      "tb/model/tsn_frame_pkg.sv",
      "tb/model/tsn_model_pkg.sv",
      "tb/tsn_bridge_tb.sv"
    ],
    "inc": [
      "tests/cases",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=rx_clock_stop",
      "+test=errors",
      "+test=schedule",
      "+test=ldi",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=classify",
      "+test=repairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tsn_bridge.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
