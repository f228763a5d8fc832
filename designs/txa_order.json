{
  "top": "txa_order",
  "files": [
    "rtl/berm_txa_pkg.sv",
    "rtl/txa_sram_256x32.sv",
    "rtl/txa_clock_gate.sv",
    "rtl/txa_booth_rows.sv",
    "rtl/txa_cmul.sv",
    "rtl/txa_tap.sv",
    "rtl/txa_tap_sum.sv",
    "rtl/txa_basis_buffer.sv",
    "rtl/txa_order_seq.sv",
    "rtl/txa_snapshot.sv",
    "rtl/txa_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "berm_txa_tb",
    "files": [
      "rtl/berm_txa.sv",
      "rtl/txa_basis_gen.sv",
      "rtl/txa_bit_sync.sv",
      "rtl/txa_capture.sv",
      "rtl/txa_clock_forward.sv",
      "rtl/txa_cordic.sv",
      "rtl/txa_core_bridge.sv",
      "rtl/txa_error_path.sv",
      "rtl/txa_evaluator.sv",
      "rtl/txa_fit_seq.sv",
      "rtl/txa_passthrough.sv",
      "rtl/txa_power_acc.sv",
      "rtl/txa_regfile.sv",
      "rtl/txa_result_read.sv",
      "rtl/txa_reset_sync.sv",
      "rtl/txa_rx_buffer.sv",
      "rtl/txa_skid_buffer.sv",
      "rtl/txa_sram_64x64.sv",
      "tb/txa_model_pkg.sv",
      "tb/txa_tb_pkg.sv",
      "tb/txa_axil_master.sv",
      "tb/txa_stream_source.sv",
      "tb/txa_passthrough_check.sv",
      "tb/berm_txa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_order1",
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
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/txa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txa_order/setup.tcl",
    "sdc": [
      "constraints/txa_order.func.sdc"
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
