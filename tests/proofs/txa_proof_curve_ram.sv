// Curve SRAM stand-in

// A read returns the word that the proof script drives onto read_value, and
// the output then holds until the next read, as in the kit's model.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] read_value;
  reg  [63:0] dout = 64'd0;

  always @(posedge A_CLK) begin
    if (A_MEN && !A_WEN && A_REN) dout <= read_value;
  end

  assign A_DOUT = dout;

endmodule
