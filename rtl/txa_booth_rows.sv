// Booth partial products to carry-save rows

module txa_booth_rows
  import berm_txa_pkg::*;
(
  input  logic [SAMPLE_W-1:0]   multiplicand,
  input  logic [SAMPLE_W/2-1:0] digit_one,
  input  logic [SAMPLE_W/2-1:0] digit_two,
  input  logic [SAMPLE_W/2-1:0] digit_neg,
  output logic [2*SAMPLE_W-1:0] sum_row,
  output logic [2*SAMPLE_W-1:0] carry_row
);

  localparam int DIGITS = SAMPLE_W / 2;
  localparam int PARTIAL_W = SAMPLE_W + 1;
  localparam int WIDTH = 2 * SAMPLE_W;

  logic [SAMPLE_W+1:0]              extended;
  logic [DIGITS-1:0][PARTIAL_W-1:0] partial;
  logic [DIGITS:0][WIDTH-1:0]       rows;
  logic [5:0][WIDTH-1:0]            level1;
  logic [3:0][WIDTH-1:0]            level2;
  logic [1:0][WIDTH-1:0]            level3;

  // extend the multiplicand by its sign and a zero below
  assign extended = {multiplicand[SAMPLE_W-1], multiplicand, 1'b0};

  // select zero, once or twice the multiplicand, inverted for a negative digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    for (genvar j = 0; j < PARTIAL_W; j++) begin : g_bit
      assign partial[i][j] = ((digit_one[i] & extended[j+1]) | (digit_two[i] & extended[j])) ^ digit_neg[i];
    end
  end

  // place the rows
  // Each row's sign extension is replaced by its inverted sign bit and a
  // leading one. That is exact modulo 2^32 and keeps every row 20 bits wide.
  always_comb begin
    rows = '0;
    rows[0][PARTIAL_W+2:0] = {~partial[0][PARTIAL_W-1], partial[0][PARTIAL_W-1], partial[0][PARTIAL_W-1], partial[0]};
    for (int i = 1; i < DIGITS; i++) begin
      rows[i][2*i +: PARTIAL_W] = partial[i];
      rows[i][2*i+PARTIAL_W] = ~partial[i][PARTIAL_W-1];
      if (2 * i + PARTIAL_W + 1 < WIDTH) begin
        rows[i][2*i+PARTIAL_W+1] = 1'b1;
      end
    end
    for (int i = 0; i < DIGITS; i++) begin
      rows[DIGITS][2*i] = digit_neg[i];
    end
  end

  // compress nine rows to six
  for (genvar k = 0; k < 3; k++) begin : g_level1
    assign level1[2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
    assign level1[2*k+1] = {(rows[3*k][WIDTH-2:0] & rows[3*k+1][WIDTH-2:0])
                          | (rows[3*k][WIDTH-2:0] & rows[3*k+2][WIDTH-2:0])
                          | (rows[3*k+1][WIDTH-2:0] & rows[3*k+2][WIDTH-2:0]), 1'b0};
  end

  // compress six rows to four
  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
    assign level2[2*k+1] = {(level1[3*k][WIDTH-2:0] & level1[3*k+1][WIDTH-2:0])
                          | (level1[3*k][WIDTH-2:0] & level1[3*k+2][WIDTH-2:0])
                          | (level1[3*k+1][WIDTH-2:0] & level1[3*k+2][WIDTH-2:0]), 1'b0};
  end

  // compress four rows to three
  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = {(level2[0][WIDTH-2:0] & level2[1][WIDTH-2:0])
                    | (level2[0][WIDTH-2:0] & level2[2][WIDTH-2:0])
                    | (level2[1][WIDTH-2:0] & level2[2][WIDTH-2:0]), 1'b0};

  // compress three rows to two
  assign sum_row = level3[0] ^ level3[1] ^ level2[3];
  assign carry_row = {(level3[0][WIDTH-2:0] & level3[1][WIDTH-2:0])
                    | (level3[0][WIDTH-2:0] & level2[3][WIDTH-2:0])
                    | (level3[1][WIDTH-2:0] & level2[3][WIDTH-2:0]), 1'b0};

endmodule
