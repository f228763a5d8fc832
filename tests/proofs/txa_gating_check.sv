// Clock, reset and checks of the gating proofs

// Each solver step is half a clock cycle. The clock starts low and toggles
// in every step, and the reset is held over the first rising edge, after
// which both copies must agree in every step. inputs_agree restricts the
// inputs in every step.
module txa_gating_check (
  input clk,
  input rst_n,
  input inputs_agree,
  input outputs_equal,
  input invariant
);

  reg started = 1'b0;
  reg clock_before = 1'b0;
  reg reset_seen = 1'b0;

  // run the clock from low
  always @($global_clock) begin
    started <= 1'b1;
    clock_before <= clk;
  end

  always @* begin
    if (started) assume (clk != clock_before);
    if (!started) assume (!clk);
  end

  // reset both copies first
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @* begin
    if (!reset_seen) assume (!rst_n);
  end

  // restrict the inputs
  always @* begin
    assume (inputs_agree);
  end

  // Compare the copies. A bad design is judged at the outputs alone, since
  // the invariant only helps the induction.
  always @* begin
    if (reset_seen) begin
      assert (outputs_equal);
`ifndef OUTPUTS_ONLY
      assert (invariant);
`endif
    end
  end

endmodule
