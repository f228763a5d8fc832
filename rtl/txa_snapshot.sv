// Coefficient snapshot

module txa_snapshot
  import berm_txa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          copy,
  input  logic [TAPS-1:0][COEF_W-1:0]   coef_re,
  input  logic [TAPS-1:0][COEF_W-1:0]   coef_im,
  input  logic [TAP_IDX_W:0]            read_addr,
  output logic [31:0]                   read_data,
  output logic [CSUM_W-1:0]             sum_re,
  output logic [CSUM_W-1:0]             sum_im
);

  localparam int SUM_INDEX = (1 << TAP_IDX_W) - 1;

  logic                                  copy_clk;
  logic [1:0][TAPS-1:0][COEF_W-1:0]      live;
  logic [1:0][TAPS-1:0][COEF_W-1:0]      held;
  logic [1:0][CSUM_W-1:0]                live_sum;
  logic [1:0][CSUM_W-1:0]                held_sum;
  logic [TAP_IDX_W-1:0]                  read_tap;
  logic                                  read_im;
  logic [31:0]                           read_next;

  assign live[0] = coef_re;
  assign live[1] = coef_im;

  // sum the coefficients of the order
  for (genvar k = 0; k < 2; k++) begin : g_sum
    always_comb begin
      live_sum[k] = '0;
      for (int m = 0; m < TAPS; m++) begin
        live_sum[k] = live_sum[k] + {{(CSUM_W-COEF_W){live[k][m][COEF_W-1]}}, live[k][m]};
      end
    end
  end

  // copy coefficients and sums
  txa_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_sum <= '0;
    end else begin
      held <= live;
      held_sum <= live_sum;
    end
  end

  assign sum_re = held_sum[0];
  assign sum_im = held_sum[1];

  // read one word, sign-extended
  assign read_tap = read_addr[TAP_IDX_W:1];
  assign read_im = read_addr[0];

  always_comb begin
    if (read_tap == SUM_INDEX[TAP_IDX_W-1:0]) begin
      read_next = {{(32-CSUM_W){held_sum[read_im][CSUM_W-1]}}, held_sum[read_im]};
    end else if (read_tap < TAP_IDX_W'(TAPS)) begin
      read_next = {{(32-COEF_W){held[read_im][read_tap][COEF_W-1]}}, held[read_im][read_tap]};
    end else begin
      read_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_next;
    end
  end

endmodule
