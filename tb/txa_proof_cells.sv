// Kit cell stand-ins for the proofs

// SRAM stand-in. A read returns any word, which the proof script drives onto
// read_value, and the output then holds until the next read, as in the kit's
// model. A write leaves the output, because the wrapper reads only when it
// does not write.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] read_value;
  reg  [31:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN && !A_WEN && A_REN) dout <= read_value;
  end

  assign A_DOUT = dout;

endmodule

// Clock gate cell stand-in: the enable is latched while the clock is low
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
