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

  logic                                rst_q;
  logic                                rst_n;
  logic                                start_q;
  logic                                bank_q;
  logic                                snap_q;
  logic [MU_W-1:0]                     mu_q;
  logic                                adapt_q;
  logic                                clear_q;
  logic                                err_valid_q;
  logic [SAMPLE_W-1:0]                 err_re_q;
  logic [SAMPLE_W-1:0]                 err_im_q;
  logic                                bw_valid_q;
  logic                                bw_bank_q;
  logic [ADDR_W-1:0]                   bw_addr_q;
  logic [2*SAMPLE_W-1:0]               bw_data_q;
  logic [TAP_IDX_W:0]                  co_addr_q;
  logic                                err_clk;
  logic                                bw_clk;
  logic                                read_valid;
  logic                                read_bank;
  logic [ADDR_W-1:0]                   read_addr;
  logic                                shift;
  logic                                predict;
  logic                                update;
  logic                                product_load;
  logic                                sum_load;
  logic                                coef_write;
  logic                                coef_clear;
  logic [MU_W-1:0]                     mu;
  logic [TAPS+2:0][2*SAMPLE_W-1:0]     basis_line;
  logic [TAPS-1:0][2*SAMPLE_W-1:0]     product_re;
  logic [TAPS-1:0][2*SAMPLE_W-1:0]     product_im;
  logic [TAPS-1:0][COEF_W-1:0]         coef_re;
  logic [TAPS-1:0][COEF_W-1:0]         coef_im;

  // retime the synchronized reset, bypassed in test mode
  always_ff @(posedge core_clk) begin
    rst_q <= core_rst_n;
  end

  assign rst_n = test_mode ? core_rst_n : rst_q;

  // tie off the scan outputs until the layout flow stitches the chains
  assign scan_out = '0;

  // register the inputs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      bank_q <= 1'b0;
      snap_q <= 1'b0;
      mu_q <= '0;
      adapt_q <= 1'b0;
      clear_q <= 1'b0;
      err_valid_q <= 1'b0;
      bw_valid_q <= 1'b0;
      co_addr_q <= '0;
    end else begin
      start_q <= seq_start;
      bank_q <= seq_bank;
      snap_q <= seq_snap;
      mu_q <= cfg_mu;
      adapt_q <= cfg_adapt;
      clear_q <= cfg_clear;
      err_valid_q <= err_valid;
      bw_valid_q <= bw_valid;
      co_addr_q <= co_addr;
    end
  end

  txa_clock_gate u_err_gate (
    .clk         (core_clk),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (err_clk)
  );

  always_ff @(posedge err_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_re_q <= '0;
      err_im_q <= '0;
    end else begin
      err_re_q <= err_re;
      err_im_q <= err_im;
    end
  end

  txa_clock_gate u_bw_gate (
    .clk         (core_clk),
    .enable      (bw_valid),
    .test_enable (scan_en),
    .gated_clk   (bw_clk)
  );

  always_ff @(posedge bw_clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_bank_q <= 1'b0;
      bw_addr_q <= '0;
      bw_data_q <= '0;
    end else begin
      bw_bank_q <= bw_bank;
      bw_addr_q <= bw_addr;
      bw_data_q <= bw_data;
    end
  end

  // run the pass schedule
  txa_order_seq u_seq (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (start_q),
    .start_bank   (bank_q),
    .start_adapt  (adapt_q),
    .start_clear  (clear_q),
    .start_mu     (mu_q),
    .error_valid  (err_valid_q),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .shift        (shift),
    .predict      (predict),
    .update       (update),
    .product_load (product_load),
    .sum_load     (sum_load),
    .coef_write   (coef_write),
    .coef_clear   (coef_clear),
    .mu           (mu)
  );

  // store the basis samples
  txa_basis_buffer u_basis (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (bw_valid_q),
    .write_bank  (bw_bank_q),
    .write_addr  (bw_addr_q),
    .write_data  (bw_data_q),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .shift       (shift),
    .basis_line  (basis_line)
  );

  // feed each tap phi(n-m) from entry m to predict and from entry m+3 to update
  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    txa_tap u_tap (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .error_load    (err_valid_q),
      .error_re      (err_re_q),
      .error_im      (err_im_q),
      .predict       (predict),
      .update        (update),
      .product_load  (product_load),
      .coef_write    (coef_write),
      .coef_clear    (coef_clear),
      .mu            (mu),
      .basis_predict (basis_line[m]),
      .basis_update  (basis_line[m+3]),
      .product_re    (product_re[m]),
      .product_im    (product_im[m]),
      .coef_re       (coef_re[m]),
      .coef_im       (coef_im[m])
    );
  end

  // sum the taps
  txa_tap_sum u_sum (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sum_load   (sum_load),
    .product_re (product_re),
    .product_im (product_im),
    .pp_valid   (pp_valid),
    .pp_re      (pp_re),
    .pp_im      (pp_im)
  );

  // keep the snapshot for readout
  txa_snapshot u_snapshot (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .copy      (snap_q),
    .coef_re   (coef_re),
    .coef_im   (coef_im),
    .read_addr (co_addr_q),
    .read_data (co_data),
    .sum_re    (co_sum_re),
    .sum_im    (co_sum_im)
  );

endmodule
