// Reset synchronizer

module txa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Synchronize assertion as well as release, so that every reset event of
  // the domain happens at its clock edge and crossing paths stay timed.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
