// Error path and power terms

module txa_error_path
  import berm_txa_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // partial predictions from the partitions' pins
  input  logic                pp_valid1,
  input  logic [PP_W-1:0]     pp_re1,
  input  logic [PP_W-1:0]     pp_im1,
  input  logic                pp_valid3,
  input  logic [PP_W-1:0]     pp_re3,
  input  logic [PP_W-1:0]     pp_im3,
  input  logic                pp_valid5,
  input  logic [PP_W-1:0]     pp_re5,
  input  logic [PP_W-1:0]     pp_im5,
  input  logic                pp_valid7,
  input  logic [PP_W-1:0]     pp_re7,
  input  logic [PP_W-1:0]     pp_im7,

  // received sample, registered by the fit sequencer
  input  logic                y_valid,
  input  logic [SAMPLE_W-1:0] y_re,
  input  logic [SAMPLE_W-1:0] y_im,

  // error broadcast to the partitions
  output logic                err_valid,
  output logic [SAMPLE_W-1:0] err_re,
  output logic [SAMPLE_W-1:0] err_im,

  // power terms
  output logic                term_valid,
  output logic [SAMPLE_W-1:0] term_y_re,
  output logic [SAMPLE_W-1:0] term_y_im,
  output logic [PP_W-1:0]     term_p1_re,
  output logic [PP_W-1:0]     term_p1_im,
  output logic [PP_W+1:0]     term_pnl_re,
  output logic [PP_W+1:0]     term_pnl_im,
  output logic [SAMPLE_W-1:0] term_e_re,
  output logic [SAMPLE_W-1:0] term_e_im
);

  localparam int ORDERS = 4;
  localparam int NL_W = PP_W + 2;
  localparam int ERROR_W = PP_W + 3;
  localparam logic signed [ERROR_W-1:0] ERROR_MAX = ERROR_W'(SAMPLE_MAX);
  localparam logic signed [ERROR_W-1:0] ERROR_MIN = -ERROR_MAX;

  logic [ORDERS-1:0]                    pp_valid;
  logic [ORDERS-1:0][1:0][PP_W-1:0]     pp_in;
  logic [ORDERS-1:0]                    pp_valid_q;
  logic [ORDERS-1:0][1:0][PP_W-1:0]     pp_q;
  logic [ORDERS-1:0]                    pp_clk;
  logic [1:0][SAMPLE_W-1:0]             y;
  logic [1:0][NL_W-1:0]                 pnl;
  logic [1:0][SAMPLE_W-1:0]             error;
  logic                                 sample_valid;
  logic                                 out_clk;

  assign pp_valid = {pp_valid7, pp_valid5, pp_valid3, pp_valid1};
  assign pp_in[0] = {pp_im1, pp_re1};
  assign pp_in[1] = {pp_im3, pp_re3};
  assign pp_in[2] = {pp_im5, pp_re5};
  assign pp_in[3] = {pp_im7, pp_re7};
  assign y = {y_im, y_re};

  // register the partial predictions
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid_q <= '0;
    end else begin
      pp_valid_q <= pp_valid;
    end
  end

  for (genvar q = 0; q < ORDERS; q++) begin : g_order
    txa_clock_gate u_pp_gate (
      .clk         (core_clk),
      .enable      (pp_valid[q]),
      .test_enable (scan_en),
      .gated_clk   (pp_clk[q])
    );

    logic [1:0][PP_W-1:0] pp_hold;

    always_ff @(posedge pp_clk[q] or negedge rst_n) begin
      if (!rst_n) begin
        pp_hold <= '0;
      end else begin
        pp_hold <= pp_in[q];
      end
    end

    assign pp_q[q] = pp_hold;
  end

  // compute e = y - p1 - p3 - p5 - p7 and pnl = p3 + p5 + p7, real part first
  for (genvar k = 0; k < 2; k++) begin : g_component
    logic signed [NL_W-1:0]    p3;
    logic signed [NL_W-1:0]    p5;
    logic signed [NL_W-1:0]    p7;
    logic signed [ERROR_W-1:0] p1;
    logic signed [ERROR_W-1:0] received;
    logic signed [ERROR_W-1:0] difference;

    assign p1 = ERROR_W'(signed'(pp_q[0][k]));
    assign p3 = NL_W'(signed'(pp_q[1][k]));
    assign p5 = NL_W'(signed'(pp_q[2][k]));
    assign p7 = NL_W'(signed'(pp_q[3][k]));
    assign received = ERROR_W'(signed'(y[k]));

    assign pnl[k] = p3 + p5 + p7;
    assign difference = received - p1 - ERROR_W'(p3) - ERROR_W'(p5) - ERROR_W'(p7);

    always_comb begin
      if (difference > ERROR_MAX) begin
        error[k] = ERROR_MAX[SAMPLE_W-1:0];
      end else if (difference < ERROR_MIN) begin
        error[k] = ERROR_MIN[SAMPLE_W-1:0];
      end else begin
        error[k] = difference[SAMPLE_W-1:0];
      end
    end
  end

  assign sample_valid = &{pp_valid_q, y_valid};

  // register the error broadcast and the power terms
  // The broadcast register also serves as the error term, because both
  // carry the same value in the same cycle.
  txa_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= sample_valid;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_re <= '0;
      err_im <= '0;
      term_y_re <= '0;
      term_y_im <= '0;
      term_p1_re <= '0;
      term_p1_im <= '0;
      term_pnl_re <= '0;
      term_pnl_im <= '0;
    end else begin
      err_re <= error[0];
      err_im <= error[1];
      term_y_re <= y_re;
      term_y_im <= y_im;
      term_p1_re <= pp_q[0][0];
      term_p1_im <= pp_q[0][1];
      term_pnl_re <= pnl[0];
      term_pnl_im <= pnl[1];
    end
  end

  assign term_valid = err_valid;
  assign term_e_re = err_re;
  assign term_e_im = err_im;

  // check that the four partitions and the received sample run in lockstep
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) (|{pp_valid_q, y_valid}) |-> sample_valid);

endmodule
