// Front-end pass-through

module txa_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         clk_out,
  output logic [127:0] out_data,
  output logic         out_valid
);

  logic [127:0] stage_data;
  logic         stage_valid;

  // two register stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= '0;
      stage_valid <= 1'b0;
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_data <= in_data;
      stage_valid <= in_valid;
      out_data <= stage_data;
      out_valid <= stage_valid;
    end
  end

  // forward the clock with the bus
  txa_clock_forward u_clock_forward (
    .clk_in  (clk),
    .clk_out (clk_out)
  );

endmodule
