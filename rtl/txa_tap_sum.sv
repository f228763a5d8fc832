// Tap sum and partial prediction register

module txa_tap_sum
  import berm_txa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             sum_load,
  input  logic [TAPS-1:0][2*SAMPLE_W-1:0]  product_re,
  input  logic [TAPS-1:0][2*SAMPLE_W-1:0]  product_im,
  output logic                             pp_valid,
  output logic [PP_W-1:0]                  pp_re,
  output logic [PP_W-1:0]                  pp_im
);

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int SUM_W = PRODUCT_W + 3;
  localparam int SCALED_W = SUM_W - 12;
  localparam logic signed [SCALED_W-1:0] PP_MAX = (1 <<< (PP_W - 1)) - 1;
  localparam logic signed [SCALED_W-1:0] PP_MIN = -(1 <<< (PP_W - 1));

  logic                               pp_clk;
  logic [1:0][TAPS-1:0][PRODUCT_W-1:0] products;
  logic [1:0][PP_W-1:0]               pp_next;

  assign products[0] = product_re;
  assign products[1] = product_im;

  // sum the taps, floor by 12 and saturate to the full 20-bit range
  for (genvar k = 0; k < 2; k++) begin : g_component
    logic signed [SUM_W-1:0]    total;
    logic signed [SCALED_W-1:0] scaled;

    always_comb begin
      total = '0;
      for (int m = 0; m < TAPS; m++) begin
        total = total + SUM_W'(signed'(products[k][m]));
      end
    end

    assign scaled = total[SUM_W-1:12];

    always_comb begin
      if (scaled > PP_MAX) begin
        pp_next[k] = PP_MAX[PP_W-1:0];
      end else if (scaled < PP_MIN) begin
        pp_next[k] = PP_MIN[PP_W-1:0];
      end else begin
        pp_next[k] = scaled[PP_W-1:0];
      end
    end
  end

  // register the partial prediction
  txa_clock_gate u_pp_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (pp_clk)
  );

  always_ff @(posedge pp_clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_re <= '0;
      pp_im <= '0;
    end else begin
      pp_re <= pp_next[0];
      pp_im <= pp_next[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= sum_load;
    end
  end

endmodule
