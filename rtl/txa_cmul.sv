// Complex multiplier, two stages

module txa_cmul
  import berm_txa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                operand_load,
  input  logic                conjugate,
  input  logic [SAMPLE_W-1:0] a_re,
  input  logic [SAMPLE_W-1:0] a_im,
  input  logic [SAMPLE_W-1:0] b_re,
  input  logic [SAMPLE_W-1:0] b_im,
  input  logic                product_load,
  output logic [2*SAMPLE_W-1:0] product_re,
  output logic [2*SAMPLE_W-1:0] product_im
);

  // The products are 32 bits wide. Only A can be -32768, and phi never is,
  // so every sum of two products lies within +-(2^31 - 1).
  localparam int DIGITS = SAMPLE_W / 2;
  localparam int WIDTH = 2 * SAMPLE_W;

  // Carry bits 0, 1, 3 and 5 of every product are always zero, because
  // their columns hold too few rows to carry. They get no register.
  localparam logic [WIDTH-1:0] CARRY_ZERO = 'h2B;

  // index the real products a_re*b_re, a_im*b_im, a_re*b_im and a_im*b_re
  localparam int RR = 0;
  localparam int II = 1;
  localparam int RI = 2;
  localparam int IR = 3;

  logic [1:0][SAMPLE_W:0]     recoded;
  logic [1:0][DIGITS-1:0]     digit_one;
  logic [1:0][DIGITS-1:0]     digit_two;
  logic [1:0][DIGITS-1:0]     digit_neg;
  logic [3:0][WIDTH-1:0]      sum_row;
  logic [3:0][WIDTH-1:0]      carry_row;
  logic [3:0][WIDTH-1:0]      sum_q;
  logic [3:0][WIDTH-1:0]      carry_q;
  logic                       conjugate_q;
  logic                       stage1_clk;
  logic                       stage2_clk;
  logic [1:0]                 subtract;
  logic [1:0][WIDTH-1:0]      base_sum;
  logic [1:0][WIDTH-1:0]      base_carry;
  logic [1:0][WIDTH-1:0]      other_sum;
  logic [1:0][WIDTH-1:0]      other_carry;
  logic [1:0][WIDTH-1:0]      first_sum;
  logic [1:0][WIDTH-1:0]      first_carry;
  logic [1:0][WIDTH-1:0]      final_sum;
  logic [1:0][WIDTH-1:0]      final_carry;
  logic [1:0][WIDTH-1:0]      product;

  // recode b_re and b_im into radix-4 Booth digits
  assign recoded[0] = {b_re, 1'b0};
  assign recoded[1] = {b_im, 1'b0};

  for (genvar k = 0; k < 2; k++) begin : g_recode
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      assign digit_one[k][i] = recoded[k][2*i+1] ^ recoded[k][2*i];
      assign digit_two[k][i] = (recoded[k][2*i+2] & ~recoded[k][2*i+1] & ~recoded[k][2*i])
                             | (~recoded[k][2*i+2] & recoded[k][2*i+1] & recoded[k][2*i]);
      assign digit_neg[k][i] = recoded[k][2*i+2];
    end
  end

  // form the partial products of the four real products
  txa_booth_rows u_rows_rr (
    .multiplicand (a_re),
    .digit_one    (digit_one[0]),
    .digit_two    (digit_two[0]),
    .digit_neg    (digit_neg[0]),
    .sum_row      (sum_row[RR]),
    .carry_row    (carry_row[RR])
  );

  txa_booth_rows u_rows_ii (
    .multiplicand (a_im),
    .digit_one    (digit_one[1]),
    .digit_two    (digit_two[1]),
    .digit_neg    (digit_neg[1]),
    .sum_row      (sum_row[II]),
    .carry_row    (carry_row[II])
  );

  txa_booth_rows u_rows_ri (
    .multiplicand (a_re),
    .digit_one    (digit_one[1]),
    .digit_two    (digit_two[1]),
    .digit_neg    (digit_neg[1]),
    .sum_row      (sum_row[RI]),
    .carry_row    (carry_row[RI])
  );

  txa_booth_rows u_rows_ir (
    .multiplicand (a_im),
    .digit_one    (digit_one[0]),
    .digit_two    (digit_two[0]),
    .digit_neg    (digit_neg[0]),
    .sum_row      (sum_row[IR]),
    .carry_row    (carry_row[IR])
  );

  // register the carry-save rows
  txa_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      conjugate_q <= 1'b0;
    end else begin
      sum_q <= sum_row;
      conjugate_q <= conjugate;
    end
  end

  for (genvar j = 0; j < WIDTH; j++) begin : g_carry_bit
    if (CARRY_ZERO[j]) begin : g_zero
      for (genvar p = 0; p < 4; p++) begin : g_product
        assign carry_q[p][j] = 1'b0;
      end
    end else begin : g_live
      logic [3:0] carry_hold;

      always_ff @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
          carry_hold <= '0;
        end else begin
          carry_hold <= {carry_row[IR][j], carry_row[RI][j], carry_row[II][j], carry_row[RR][j]};
        end
      end

      for (genvar p = 0; p < 4; p++) begin : g_product
        assign carry_q[p][j] = carry_hold[p];
      end
    end
  end

  // pair the rows of each component
  // Prediction gives rr - ii and ri + ir, update gives rr + ii and ir - ri.
  assign base_sum[0] = sum_q[RR];
  assign base_carry[0] = carry_q[RR];
  assign other_sum[0] = sum_q[II];
  assign other_carry[0] = carry_q[II];
  assign subtract[0] = ~conjugate_q;

  assign base_sum[1] = sum_q[IR];
  assign base_carry[1] = carry_q[IR];
  assign other_sum[1] = sum_q[RI];
  assign other_carry[1] = carry_q[RI];
  assign subtract[1] = conjugate_q;

  // add or subtract the other product in two 3:2 levels and one adder
  // A subtraction inverts both rows of the other product and adds 2, as one
  // into the free bit 0 of each carry row, so no operand is negated.
  for (genvar k = 0; k < 2; k++) begin : g_final
    logic [WIDTH-1:0] other_sum_sel;
    logic [WIDTH-1:0] other_carry_sel;

    assign other_sum_sel = other_sum[k] ^ {WIDTH{subtract[k]}};
    assign other_carry_sel = other_carry[k] ^ {WIDTH{subtract[k]}};

    assign first_sum[k] = base_sum[k] ^ base_carry[k] ^ other_sum_sel;
    assign first_carry[k] = {(base_sum[k][WIDTH-2:0] & base_carry[k][WIDTH-2:0])
                           | (base_sum[k][WIDTH-2:0] & other_sum_sel[WIDTH-2:0])
                           | (base_carry[k][WIDTH-2:0] & other_sum_sel[WIDTH-2:0]), subtract[k]};

    assign final_sum[k] = first_sum[k] ^ first_carry[k] ^ other_carry_sel;
    assign final_carry[k] = {(first_sum[k][WIDTH-2:0] & first_carry[k][WIDTH-2:0])
                           | (first_sum[k][WIDTH-2:0] & other_carry_sel[WIDTH-2:0])
                           | (first_carry[k][WIDTH-2:0] & other_carry_sel[WIDTH-2:0]), subtract[k]};

    assign product[k] = final_sum[k] + final_carry[k];
  end

  // register the products
  txa_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= product[0];
      product_im <= product[1];
    end
  end

  // check that the carry bits left out are zero
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) operand_load |-> (carry_row[p] & CARRY_ZERO) == '0);
  end

endmodule
