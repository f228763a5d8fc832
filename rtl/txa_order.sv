// Order partition

module txa_order
  import berm_txa_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // basis write from capture
  input  logic                        bw_valid,
  input  logic                        bw_bank,
  input  logic [ADDR_W-1:0]           bw_addr,
  input  logic [2*SAMPLE_W-1:0]       bw_data,

  // pass control
  input  logic                        seq_start,
  input  logic                        seq_bank,
  input  logic                        seq_snap,

  // partial prediction
  output logic                        pp_valid,
  output logic [PP_W-1:0]             pp_re,
  output logic [PP_W-1:0]             pp_im,

  // error broadcast
  input  logic                        err_valid,
  input  logic [SAMPLE_W-1:0]         err_re,
  input  logic [SAMPLE_W-1:0]         err_im,

  // snapshot readout
  input  logic [TAP_IDX_W:0]          co_addr,
  output logic [31:0]                 co_data,
  output logic [CSUM_W-1:0]           co_sum_re,
  output logic [CSUM_W-1:0]           co_sum_im,

  // configuration, sampled at each pass start
  input  logic [MU_W-1:0]             cfg_mu,
  input  logic                        cfg_adapt,
  input  logic                        cfg_clear
);

endmodule
