// Basis generator

module txa_basis_gen
  import berm_txa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // pairs taken by capture
  input  logic                            in_valid,
  input  logic                            in_bank,
  input  logic [ADDR_W-1:0]               in_addr,
  input  logic [2*SAMPLE_W-1:0]           in_x,
  input  logic [4*SHIFT_W-1:0]            block_shift,

  // basis writes, phi_k for order 2q+1 in word q
  output logic                            bw_valid,
  output logic                            bw_bank,
  output logic [ADDR_W-1:0]               bw_addr,
  output logic [3:0][2*SAMPLE_W-1:0]      bw_data
);

  localparam int MAG_W = SAMPLE_W;
  localparam int SCALED_W = SAMPLE_W + 2;
  localparam logic [MAG_W:0] MAG_MAX = (1 << MAG_W) - 1;
  localparam int SHIFTED_W = SCALED_W + (1 << SHIFT_W) - 1;

  localparam logic signed [SHIFTED_W-1:0] SHIFTED_MAX = SAMPLE_MAX;

  typedef logic signed [SAMPLE_W-1:0] sample_t;
  typedef logic signed [SCALED_W-1:0] scaled_t;
  typedef logic [MAG_W-1:0] magnitude_t;
  typedef logic [1:0][SAMPLE_W-1:0] pair_t;

  // stage registers, stage 1 at the input
  logic [5:1]                      valid;
  logic [5:1]                      stage_clk;
  logic                            out_clk;
  logic [4:2]                      first;

  pair_t                           x_1;
  logic [ADDR_W-1:0]               addr_1;
  logic                            bank_1;
  pair_t                           x_2;
  logic [ADDR_W-1:0]               addr_2;
  logic                            bank_2;
  magnitude_t                      m2_2;
  pair_t                           x_3;
  logic [ADDR_W-1:0]               addr_3;
  logic                            bank_3;
  magnitude_t                      m2_3;
  magnitude_t                      m4_3;
  logic [1:0][SCALED_W-1:0]        t3_3;
  pair_t                           x_4;
  logic [ADDR_W-1:0]               addr_4;
  logic                            bank_4;
  magnitude_t                      m6_4;
  logic [1:0][SCALED_W-1:0]        t5_4;
  pair_t                           phi3_4;
  pair_t                           x_5;
  logic [ADDR_W-1:0]               addr_5;
  logic                            bank_5;
  logic [1:0][SCALED_W-1:0]        t7_5;
  pair_t                           phi3_5;
  pair_t                           phi5_5;

  logic [SHIFT_W-1:0]              shift1;
  logic [SHIFT_W-1:0]              shift3;
  logic [SHIFT_W-1:0]              shift5;
  logic [SHIFT_W-1:0]              shift7;

  sample_t                         x_re;
  sample_t                         x_im;
  logic [2*SAMPLE_W-1:0]           power_sum;
  logic [2*MAG_W-1:0]              m4_product;
  logic [2*MAG_W-1:0]              m6_product;

  // floor by 15 and saturate to 16 bits unsigned
  function automatic magnitude_t power_limit(input logic [2*MAG_W-1:0] value);
    if (value[2*MAG_W-1:15] > MAG_MAX) begin
      return MAG_MAX[MAG_W-1:0];
    end
    return value[MAG_W+14:15];
  endfunction

  // shift left and saturate symmetric to 16 bits
  function automatic logic [SAMPLE_W-1:0] shift_saturate(input scaled_t value, input logic [SHIFT_W-1:0] shift);
    logic signed [SHIFTED_W-1:0] shifted;
    shifted = value;
    shifted = shifted <<< shift;
    if (shifted > SHIFTED_MAX) begin
      return SHIFTED_MAX[SAMPLE_W-1:0];
    end
    if (shifted < -SHIFTED_MAX) begin
      return -SHIFTED_MAX[SAMPLE_W-1:0];
    end
    return shifted[SAMPLE_W-1:0];
  endfunction

  // x times a magnitude, floor by 15
  function automatic scaled_t scale(input sample_t value, input magnitude_t magnitude);
    logic signed [SAMPLE_W+MAG_W:0] wide_value;
    logic signed [SAMPLE_W+MAG_W:0] wide_magnitude;
    logic signed [SAMPLE_W+MAG_W:0] product;
    wide_value = value;
    wide_magnitude = {1'b0, magnitude};
    product = wide_value * wide_magnitude;
    return product[SAMPLE_W+MAG_W:15];
  endfunction

  // clock gates, one a stage
  txa_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  for (genvar stage = 2; stage <= 5; stage++) begin : g_gate
    txa_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  txa_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      bw_valid <= 1'b0;
    end else begin
      valid <= {valid[4:1], in_valid};
      bw_valid <= valid[5];
    end
  end

  // Load each order's shift when the block's first sample reaches the
  // stage that applies it. Samples of the previous block still ahead of it
  // keep their own shift.
  assign first[2] = valid[2] & (addr_2 == '0);
  assign first[3] = valid[3] & (addr_3 == '0);
  assign first[4] = valid[4] & (addr_4 == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift1 <= '0;
      shift3 <= '0;
      shift5 <= '0;
      shift7 <= '0;
    end else begin
      if (first[2]) begin
        shift3 <= block_shift[1*SHIFT_W +: SHIFT_W];
      end
      if (first[3]) begin
        shift5 <= block_shift[2*SHIFT_W +: SHIFT_W];
      end
      if (first[4]) begin
        shift1 <= block_shift[0*SHIFT_W +: SHIFT_W];
        shift7 <= block_shift[3*SHIFT_W +: SHIFT_W];
      end
    end
  end

  // stage 1: input register
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      x_1 <= '0;
      addr_1 <= '0;
      bank_1 <= 1'b0;
    end else begin
      x_1 <= in_x;
      addr_1 <= in_addr;
      bank_1 <= in_bank;
    end
  end

  // stage 2: m2 = min(|x|^2 >> 15, 65535)
  assign x_re = x_1[1];
  assign x_im = x_1[0];
  assign power_sum = x_re * x_re + x_im * x_im;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      x_2 <= '0;
      addr_2 <= '0;
      bank_2 <= 1'b0;
      m2_2 <= '0;
    end else begin
      x_2 <= x_1;
      addr_2 <= addr_1;
      bank_2 <= bank_1;
      m2_2 <= power_limit(power_sum);
    end
  end

  // stage 3: m4 = min(m2^2 >> 15, 65535) and t3
  assign m4_product = m2_2 * m2_2;

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      x_3 <= '0;
      addr_3 <= '0;
      bank_3 <= 1'b0;
      m2_3 <= '0;
      m4_3 <= '0;
      t3_3 <= '0;
    end else begin
      x_3 <= x_2;
      addr_3 <= addr_2;
      bank_3 <= bank_2;
      m2_3 <= m2_2;
      m4_3 <= power_limit(m4_product);
      for (int part = 0; part < 2; part++) begin
        t3_3[part] <= scale(x_2[part], m2_2);
      end
    end
  end

  // stage 4: m6 = min(m4 m2 >> 15, 65535), t5 and phi3
  assign m6_product = m4_3 * m2_3;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      x_4 <= '0;
      addr_4 <= '0;
      bank_4 <= 1'b0;
      m6_4 <= '0;
      t5_4 <= '0;
      phi3_4 <= '0;
    end else begin
      x_4 <= x_3;
      addr_4 <= addr_3;
      bank_4 <= bank_3;
      m6_4 <= power_limit(m6_product);
      for (int part = 0; part < 2; part++) begin
        t5_4[part] <= scale(x_3[part], m4_3);
        phi3_4[part] <= shift_saturate(t3_3[part], shift3);
      end
    end
  end

  // stage 5: t7 and phi5
  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      x_5 <= '0;
      addr_5 <= '0;
      bank_5 <= 1'b0;
      t7_5 <= '0;
      phi3_5 <= '0;
      phi5_5 <= '0;
    end else begin
      x_5 <= x_4;
      addr_5 <= addr_4;
      bank_5 <= bank_4;
      phi3_5 <= phi3_4;
      for (int part = 0; part < 2; part++) begin
        t7_5[part] <= scale(x_4[part], m6_4);
        phi5_5[part] <= shift_saturate(t5_4[part], shift5);
      end
    end
  end

  // output registers: phi1 and phi7, and the write address
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_bank <= 1'b0;
      bw_addr <= '0;
      bw_data <= '0;
    end else begin
      bw_bank <= bank_5;
      bw_addr <= addr_5;
      for (int part = 0; part < 2; part++) begin
        bw_data[0][part*SAMPLE_W +: SAMPLE_W] <= shift_saturate(sample_t'(x_5[part]), shift1);
        bw_data[1][part*SAMPLE_W +: SAMPLE_W] <= phi3_5[part];
        bw_data[2][part*SAMPLE_W +: SAMPLE_W] <= phi5_5[part];
        bw_data[3][part*SAMPLE_W +: SAMPLE_W] <= shift_saturate(t7_5[part], shift7);
      end
    end
  end

endmodule
