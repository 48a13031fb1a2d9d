{
  "top": "qrr_table",
  "files": [
    "rtl/qrr_pkg.sv",
    "rtl/qrr_sram_256x128.sv",
    "rtl/qrr_sram_256x32.sv",
    "rtl/qrr_table_ack.sv",
    "rtl/qrr_table_bank.sv",
    "rtl/qrr_table_cfg.sv",
    "rtl/qrr_table_front.sv",
    "rtl/qrr_table_update.sv",
    "rtl/qrr_table_xbar.sv",
    "rtl/qrr_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qrr_tb",
    "files": [
      "rtl/qrr_sync.sv",
      "rtl/qrr_reset_sync.sv",
      "rtl/qrr_clock_gate.sv",
      "rtl/qrr_clock_mux.sv",
      "rtl/qrr_regfile_64x64.sv",
      "rtl/qrr_pll.sv",
      "rtl/qrr_aes_sbox.sv",
      "rtl/qrr_aes_key_expand.sv",
      "rtl/qrr_aes_engine.sv",
      "rtl/qrr_lane_context.sv",
      "rtl/qrr_lane_egress.sv",
      "rtl/qrr_lane_ingress.sv",
      "rtl/qrr_lane_receive.sv",
      "rtl/qrr_lane_request.sv",
      "rtl/qrr_lane_rewrite.sv",
      "rtl/qrr_lane_skid.sv",
      "rtl/qrr_lane.sv",
      "rtl/qrr_top_csr.sv",
      "rtl/qrr_top_pll_config.sv",
      "rtl/qrr_top_reg_port.sv",
      "rtl/qrr_top_reg_target.sv",
      "rtl/qrr_top_reset.sv",
      "rtl/qrr_top_sleep.sv",
      "rtl/qrr_top_slice.sv",
      "rtl/qrr_top.sv",
      "tb/qrr_tb_crypto_pkg.sv",
      "tb/qrr_tb_model_pkg.sv",
      "tb/qrr_tb_ack_source.sv",
      "tb/qrr_tb_aead.sv",
      "tb/qrr_tb_lane_monitor.sv",
      "tb/qrr_tb_mac.sv",
      "tb/qrr_tb_reg_master.sv",
      "tb/qrr_tb_replay.sv",
      "tb/qrr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_table",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_connection",
      "+test=long_packets",
      "+test=short_packets",
      "+test=sleep_wake",
      "+test=register_traffic",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_ref",
      "+test=reset_reg",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=guards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/qrr_tb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qrr_table/config.mk",
    "sdc": [
      "constraints/qrr_table.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
