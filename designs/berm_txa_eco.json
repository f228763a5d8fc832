{
  "top": "berm_txa",
  "files": [
    "build/eco/src/rtl/berm_txa_pkg.sv",
    "build/eco/src/rtl/berm_txa.sv",
    "build/eco/src/rtl/txa_basis_buffer.sv",
    "build/eco/src/rtl/txa_basis_gen.sv",
    "build/eco/src/rtl/txa_bit_sync.sv",
    "build/eco/src/rtl/txa_booth_rows.sv",
    "build/eco/src/rtl/txa_capture.sv",
    "build/eco/src/rtl/txa_clock_forward.sv",
    "build/eco/src/rtl/txa_clock_gate.sv",
    "build/eco/src/rtl/txa_cmul.sv",
    "build/eco/src/rtl/txa_cordic.sv",
    "build/eco/src/rtl/txa_core_bridge.sv",
    "build/eco/src/rtl/txa_error_path.sv",
    "build/eco/src/rtl/txa_evaluator.sv",
    "build/eco/src/rtl/txa_fit_seq.sv",
    "build/eco/src/rtl/txa_order.sv",
    "build/eco/src/rtl/txa_order_seq.sv",
    "build/eco/src/rtl/txa_passthrough.sv",
    "build/eco/src/rtl/txa_power_acc.sv",
    "build/eco/src/rtl/txa_regfile.sv",
    "build/eco/src/rtl/txa_result_read.sv",
    "build/eco/src/rtl/txa_reset_sync.sv",
    "build/eco/src/rtl/txa_rx_buffer.sv",
    "build/eco/src/rtl/txa_skid_buffer.sv",
    "build/eco/src/rtl/txa_snapshot.sv",
    "build/eco/src/rtl/txa_sram_256x32.sv",
    "build/eco/src/rtl/txa_sram_64x64.sv",
    "build/eco/src/rtl/txa_tap.sv",
    "build/eco/src/rtl/txa_tap_sum.sv"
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
      "build/eco/src/tb/txa_model_pkg.sv",
      "build/eco/src/tb/txa_tb_pkg.sv",
      "build/eco/src/tb/txa_axil_master.sv",
      "build/eco/src/tb/txa_stream_source.sv",
      "build/eco/src/tb/txa_passthrough_check.sv",
      "build/eco/src/tb/berm_txa_tb.sv"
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
  "model": "build/eco/src/tb/txa_model_pkg.sv",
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
