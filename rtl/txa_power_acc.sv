// Power accumulators

module txa_power_acc
  import berm_txa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // terms of one predicted sample
  input  logic                       term_valid,
  input  logic signed [SAMPLE_W-1:0] term_y_re,
  input  logic signed [SAMPLE_W-1:0] term_y_im,
  input  logic signed [PP_W-1:0]     term_p1_re,
  input  logic signed [PP_W-1:0]     term_p1_im,
  input  logic signed [PP_W+1:0]     term_pnl_re,
  input  logic signed [PP_W+1:0]     term_pnl_im,
  input  logic signed [SAMPLE_W-1:0] term_e_re,
  input  logic signed [SAMPLE_W-1:0] term_e_im,

  // control from the fit sequencer
  input  logic                       clear,
  input  logic                       publish,

  // published results: S_yy, S_p1, S_nl, S_ee, S_x_re, S_x_im
  output logic [5:0][ACC_W-1:0]      power_result,
  output logic [31:0]                power_samples
);

  localparam int PNL_W = PP_W + 2;
  localparam int WIDE_W = PNL_W + 1;
  localparam int WIDE_SUM_W = 2 * WIDE_W + 1;
  localparam int NARROW_SUM_W = 2 * PP_W;

  typedef logic signed [WIDE_W-1:0] wide_t;
  typedef logic signed [WIDE_SUM_W-1:0] wide_sum_t;

  logic                         valid_a;
  logic                         valid_b;
  logic                         second;
  wide_t                        mix_re;
  wide_t                        mix_im;
  wide_t                        turn_re;
  wide_t                        turn_im;
  wide_sum_t                    operand0;
  wide_sum_t                    operand1;
  wide_sum_t                    operand2;
  wide_sum_t                    operand3;
  logic signed [NARROW_SUM_W-1:0] operand4;
  logic signed [NARROW_SUM_W-1:0] operand5;
  wide_sum_t                    first_sum;
  wide_sum_t                    second_sum;
  logic [NARROW_SUM_W-1:0]      third_sum;
  wide_sum_t                    first_q;
  wide_sum_t                    second_q;
  logic [NARROW_SUM_W-1:0]      third_q;
  wide_sum_t                    cross_re_twice;
  wide_sum_t                    cross_im_twice;
  logic signed [ACC_W-1:0]      term_yy;
  logic signed [ACC_W-1:0]      term_p1;
  logic signed [ACC_W-1:0]      term_nl;
  logic signed [ACC_W-1:0]      term_ee;
  logic signed [ACC_W-1:0]      term_cross_re;
  logic signed [ACC_W-1:0]      term_cross_im;
  logic [2:0][ACC_W-1:0]        first_acc;
  logic [2:0][ACC_W-1:0]        second_acc;
  logic [31:0]                  samples;
  logic                         clk_mix;
  logic                         clk_sum;
  logic                         clk_first;
  logic                         clk_second;
  logic                         clk_publish;

  // Terms arrive at most every other cycle, because predictions do. Six
  // squarers therefore serve each sample twice: in its first cycle they
  // form |pnl|^2, |y|^2 and |e|^2, and in the next one |pnl + p1|^2,
  // |pnl + j*p1|^2 and |p1|^2 from the term registers, which hold still.
  // Twice Re(pnl conj(p1)) is |pnl + p1|^2 - |pnl|^2 - |p1|^2, and twice
  // Im(pnl conj(p1)) is |pnl + j*p1|^2 - |pnl|^2 - |p1|^2, both exact, so
  // no general product is needed.
  assign second = valid_a;

  // clock gates
  txa_clock_gate u_gate_mix (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_mix)
  );

  txa_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (term_valid | valid_a),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  txa_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (valid_a | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  txa_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (valid_b | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_second)
  );

  txa_clock_gate u_gate_publish (
    .clk         (clk),
    .enable      (publish),
    .test_enable (scan_en),
    .gated_clk   (clk_publish)
  );

  // sample cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= term_valid;
      valid_b <= valid_a;
    end
  end

  // mixed sums pnl + p1 and pnl + j*p1
  always_ff @(posedge clk_mix or negedge rst_n) begin
    if (!rst_n) begin
      mix_re <= '0;
      mix_im <= '0;
      turn_re <= '0;
      turn_im <= '0;
    end else begin
      mix_re <= term_pnl_re + term_p1_re;
      mix_im <= term_pnl_im + term_p1_im;
      turn_re <= term_pnl_re - term_p1_im;
      turn_im <= term_pnl_im + term_p1_re;
    end
  end

  // squarer operands of the two cycles, sign-extended
  assign operand0 = second ? mix_re : term_pnl_re;
  assign operand1 = second ? mix_im : term_pnl_im;
  assign operand2 = second ? turn_re : term_y_re;
  assign operand3 = second ? turn_im : term_y_im;
  assign operand4 = second ? term_p1_re : term_e_re;
  assign operand5 = second ? term_p1_im : term_e_im;

  // In the second cycle first_q holds |pnl|^2, which is taken off at once.
  assign first_sum = operand0 * operand0 + operand1 * operand1 - (second ? first_q : '0);
  assign second_sum = operand2 * operand2 + operand3 * operand3 - (second ? first_q : '0);
  assign third_sum = operand4 * operand4 + operand5 * operand5;

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      second_q <= '0;
      third_q <= '0;
    end else begin
      first_q <= first_sum;
      second_q <= second_sum;
      third_q <= third_sum;
    end
  end

  // terms as added, each extended to the accumulator
  assign cross_re_twice = first_q - third_q;
  assign cross_im_twice = second_q - third_q;
  assign term_yy = second_q;
  assign term_p1 = third_q;
  assign term_nl = first_q;
  assign term_ee = third_q;
  assign term_cross_re = cross_re_twice >>> 1;
  assign term_cross_im = cross_im_twice >>> 1;

  // The accumulators are clocked only in their sample cycle or on a clear.
  // A clear comes only while the fit is idle or in cycle 0 of a pass, long
  // before the pass's first term.

  // accumulate S_yy, S_nl and S_ee, and count the samples
  always_ff @(posedge clk_first or negedge rst_n) begin
    if (!rst_n) begin
      first_acc <= '0;
      samples <= '0;
    end else begin
      first_acc[0] <= clear ? '0 : first_acc[0] + term_yy;
      first_acc[1] <= clear ? '0 : first_acc[1] + term_nl;
      first_acc[2] <= clear ? '0 : first_acc[2] + term_ee;
      samples <= clear ? '0 : samples + 1'b1;
    end
  end

  // accumulate S_p1 and the cross terms one cycle later
  always_ff @(posedge clk_second or negedge rst_n) begin
    if (!rst_n) begin
      second_acc <= '0;
    end else begin
      second_acc[0] <= clear ? '0 : second_acc[0] + term_p1;
      second_acc[1] <= clear ? '0 : second_acc[1] + term_cross_re;
      second_acc[2] <= clear ? '0 : second_acc[2] + term_cross_im;
    end
  end

  // publish at the pass end
  always_ff @(posedge clk_publish or negedge rst_n) begin
    if (!rst_n) begin
      power_result <= '0;
      power_samples <= '0;
    end else begin
      power_result <= {second_acc[2], second_acc[1], first_acc[2], first_acc[1], second_acc[0], first_acc[0]};
      power_samples <= samples;
    end
  end

  // each sample holds the squarers for two cycles
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) term_valid |-> !valid_a);

  // a clear never meets a sample
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) clear |-> !(valid_a || valid_b));

endmodule
