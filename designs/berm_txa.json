{
  "top": "berm_txa",
  "files": [
    "rtl/berm_txa_pkg.sv",
    "rtl/berm_txa.sv",
    "rtl/txa_basis_buffer.sv",
    "rtl/txa_basis_gen.sv",
    "rtl/txa_bit_sync.sv",
    "rtl/txa_booth_rows.sv",
    "rtl/txa_capture.sv",
    "rtl/txa_clock_forward.sv",
    "rtl/txa_clock_gate.sv",
    "rtl/txa_cmul.sv",
    "rtl/txa_cordic.sv",
    "rtl/txa_core_bridge.sv",
    "rtl/txa_error_path.sv",
    "rtl/txa_evaluator.sv",
    "rtl/txa_fit_seq.sv",
    "rtl/txa_order.sv",
    "rtl/txa_order_seq.sv",
    "rtl/txa_passthrough.sv",
    "rtl/txa_power_acc.sv",
    "rtl/txa_regfile.sv",
    "rtl/txa_result_read.sv",
    "rtl/txa_reset_sync.sv",
    "rtl/txa_rx_buffer.sv",
    "rtl/txa_skid_buffer.sv",
    "rtl/txa_snapshot.sv",
    "rtl/txa_sram_256x32.sv",
    "rtl/txa_sram_64x64.sv",
    "rtl/txa_tap.sv",
    "rtl/txa_tap_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "axi_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "fe_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "berm_txa_tb",
    "files": [
      "tb/txa_model_pkg.sv",
      "tb/txa_tb_pkg.sv",
      "tb/txa_axil_master.sv",
      "tb/txa_stream_source.sv",
      "tb/txa_passthrough_check.sv",
      "tb/berm_txa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=mer",
      "+test=hold",
      "+test=saturate",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=align",
      "+test=align_full_rate",
      "+test=regs",
      "+test=skew_full_rate",
      "+test=clear_timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/txa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "txa_order"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/berm_txa/setup.tcl",
    "sdc": [
      "constraints/berm_txa.func.sdc"
    ]
  },
  "goal": {
    "figure": "fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
