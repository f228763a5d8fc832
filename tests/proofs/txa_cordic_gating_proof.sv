// CORDIC gating proof

`define SAME(signal) (u_gated.signal == u_release.signal)

// The CORDIC on a gated clock against release 1.2 on the free clock. The
// gate's enable holds in_valid, flush and busy, as the evaluator's does,
// and any other term (enable_other). The inputs of the two copies may
// differ except while in_valid is high, as in the evaluator.
module txa_cordic_gating_proof
  import berm_txa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [31:0] in_x,
  input  logic [31:0] in_z,
  input  logic [31:0] in_x_1_2,
  input  logic [31:0] in_z_1_2,
  input  logic        enable_other
);

  localparam int STAGES = CORDIC_STAGES / 2;

  logic        gate_enable;
  logic        gated_clk;
  logic        busy;
  logic        out_valid;
  logic [31:0] out_magnitude;
  logic [31:0] out_phase;
  logic        out_valid_1_2;
  logic [31:0] out_magnitude_1_2;
  logic [31:0] out_phase_1_2;
  logic        inputs_agree;
  logic        outputs_equal;
  logic        invariant;

`ifdef WITHOUT_BUSY_TERM
  assign gate_enable = in_valid | flush | enable_other;
`else
  assign gate_enable = in_valid | flush | busy | enable_other;
`endif

  txa_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  txa_cordic u_gated (
    .core_clk      (gated_clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_valid      (in_valid),
    .in_x          (in_x),
    .in_z          (in_z),
    .out_valid     (out_valid),
    .out_magnitude (out_magnitude),
    .out_phase     (out_phase),
    .busy          (busy)
  );

  txa_cordic_1_2 u_release (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_valid      (in_valid),
    .in_x          (in_x_1_2),
    .in_z          (in_z_1_2),
    .out_valid     (out_valid_1_2),
    .out_magnitude (out_magnitude_1_2),
    .out_phase     (out_phase_1_2)
  );

  // take a vector only when both copies are given the same one
  assign inputs_agree = !in_valid || ((in_x == in_x_1_2) && (in_z == in_z_1_2));

  assign outputs_equal = (out_valid == out_valid_1_2)
                      && (!out_valid || ((out_magnitude == out_magnitude_1_2)
                                         && (out_phase == out_phase_1_2)));

  // valid bits equal, and a stage's vector while it holds one
  always_comb begin
    invariant = `SAME(start_valid) && `SAME(stage_second) && `SAME(stage_done)
             && (!u_gated.start_valid
                 || (`SAME(start_x) && `SAME(start_z) && `SAME(start_negated)));
    for (int j = 0; j < STAGES; j++) begin
      if (u_gated.stage_second[j] || u_gated.stage_done[j]) begin
        invariant &= `SAME(stage_x[j]) && `SAME(stage_z[j]) && `SAME(stage_w[j]);
      end
    end
  end

  txa_gating_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .inputs_agree  (inputs_agree),
    .outputs_equal (outputs_equal),
    .invariant     (invariant)
  );

endmodule
