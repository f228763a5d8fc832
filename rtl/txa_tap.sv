// Coefficient tap

module txa_tap
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // error broadcast
  input  logic                  error_load,
  input  logic [SAMPLE_W-1:0]   error_re,
  input  logic [SAMPLE_W-1:0]   error_im,

  // schedule
  input  logic                  predict,
  input  logic                  update,
  input  logic                  product_load,
  input  logic                  coef_write,
  input  logic                  coef_clear,
  input  logic [MU_W-1:0]       mu,

  // phi(n-m) for the prediction and for the update
  input  logic [2*SAMPLE_W-1:0] basis_predict,
  input  logic [2*SAMPLE_W-1:0] basis_update,

  output logic [2*SAMPLE_W-1:0] product_re,
  output logic [2*SAMPLE_W-1:0] product_im,
  output logic [COEF_W-1:0]     coef_re,
  output logic [COEF_W-1:0]     coef_im
);

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int STEP_W = PRODUCT_W - 9;
  localparam int TOTAL_W = COEF_W + 1;
  localparam logic [SAMPLE_W-1:0] MOST_NEGATIVE = {1'b1, {(SAMPLE_W-1){1'b0}}};
  localparam logic signed [TOTAL_W-1:0] COEF_MAX = (1 <<< (COEF_W - 1)) - 1;
  localparam logic signed [TOTAL_W-1:0] COEF_MIN = -COEF_MAX;

  logic                         error_clk;
  logic                         coef_clk;
  logic [SAMPLE_W-1:0]          error_q_re;
  logic [SAMPLE_W-1:0]          error_q_im;
  logic [SAMPLE_W-1:0]          operand_a_re;
  logic [SAMPLE_W-1:0]          operand_a_im;
  logic [2*SAMPLE_W-1:0]        operand_b;
  logic [1:0][PRODUCT_W-1:0]    product;
  logic [1:0][COEF_W-1:0]       coef;
  logic [1:0][COEF_W-1:0]       coef_next;

  // hold the error operand
  txa_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q_re <= '0;
      error_q_im <= '0;
    end else begin
      error_q_re <= error_re;
      error_q_im <= error_im;
    end
  end

  // select operands: A = C >> 8 and phi(n-m) to predict, e(n) and phi(n-m) to update
  assign operand_a_re = predict ? coef[0][COEF_W-1 -: SAMPLE_W] : error_q_re;
  assign operand_a_im = predict ? coef[1][COEF_W-1 -: SAMPLE_W] : error_q_im;
  assign operand_b = predict ? basis_predict : basis_update;

  txa_cmul u_cmul (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .operand_load (predict | update),
    .conjugate    (update),
    .a_re         (operand_a_re),
    .a_im         (operand_a_im),
    .b_re         (operand_b[2*SAMPLE_W-1:SAMPLE_W]),
    .b_im         (operand_b[SAMPLE_W-1:0]),
    .product_load (product_load),
    .product_re   (product[0]),
    .product_im   (product[1])
  );

  assign product_re = product[0];
  assign product_im = product[1];

  // round the update by 2^-(10+mu) and add with symmetric saturation
  // With t = u >> (9+mu), the rounded step (u + 2^(9+mu)) >> (10+mu) is
  // (t >> 1) + t[0]. The bit t[0] enters as the carry of the add, so the
  // rounding needs no adder of its own.
  for (genvar k = 0; k < 2; k++) begin : g_accumulate
    logic signed [STEP_W-1:0]  scaled;
    logic signed [STEP_W-1:0]  half_step;
    logic signed [COEF_W-1:0]  current;
    logic signed [TOTAL_W-1:0] total;

    assign scaled = product[k][PRODUCT_W-1:9];
    assign half_step = scaled >>> mu;
    assign current = coef[k];
    assign total = TOTAL_W'(current) + TOTAL_W'(half_step >>> 1) + TOTAL_W'(half_step[0]);

    always_comb begin
      if (total > COEF_MAX) begin
        coef_next[k] = COEF_MAX[COEF_W-1:0];
      end else if (total < COEF_MIN) begin
        coef_next[k] = COEF_MIN[COEF_W-1:0];
      end else begin
        coef_next[k] = total[COEF_W-1:0];
      end
    end
  end

  // hold the coefficients
  txa_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_write | coef_clear),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef <= '0;
    end else if (coef_clear) begin
      coef <= '0;
    end else begin
      coef <= coef_next;
    end
  end

  assign coef_re = coef[0];
  assign coef_im = coef[1];

  // check that no basis or error operand is -32768
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    predict |-> (basis_predict[2*SAMPLE_W-1:SAMPLE_W] != MOST_NEGATIVE) && (basis_predict[SAMPLE_W-1:0] != MOST_NEGATIVE));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update |-> (basis_update[2*SAMPLE_W-1:SAMPLE_W] != MOST_NEGATIVE) && (basis_update[SAMPLE_W-1:0] != MOST_NEGATIVE));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update |-> (error_q_re != MOST_NEGATIVE) && (error_q_im != MOST_NEGATIVE));

  // check that prediction and update never meet in the multiplier
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(predict && update));

  // check that a coefficient write never meets a clear
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(coef_write && coef_clear));

endmodule
