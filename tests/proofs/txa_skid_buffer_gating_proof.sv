// Skid buffer gating proof

`define SAME(signal) (u_gated.signal == u_release.signal)

// The skid buffer with its entries behind a clock gate against release 1.2,
// with any stream and any pop
module txa_skid_buffer_gating_proof
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2*SAMPLE_W-1:0] tdata,
  input  logic                  tlast,
  input  logic                  tvalid,
  input  logic                  pop
);

  logic                  tready;
  logic                  head_valid;
  logic [2*SAMPLE_W-1:0] head_data;
  logic                  head_last;
  logic                  tready_1_2;
  logic                  head_valid_1_2;
  logic [2*SAMPLE_W-1:0] head_data_1_2;
  logic                  head_last_1_2;
  logic                  outputs_equal;
  logic                  invariant;

  txa_skid_buffer u_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .tdata      (tdata),
    .tlast      (tlast),
    .tvalid     (tvalid),
    .tready     (tready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .pop        (pop)
  );

  txa_skid_buffer_1_2 u_release (
    .clk        (clk),
    .rst_n      (rst_n),
    .tdata      (tdata),
    .tlast      (tlast),
    .tvalid     (tvalid),
    .tready     (tready_1_2),
    .head_valid (head_valid_1_2),
    .head_data  (head_data_1_2),
    .head_last  (head_last_1_2),
    .pop        (pop)
  );

  assign outputs_equal = (tready == tready_1_2) && (head_valid == head_valid_1_2)
                      && (head_data == head_data_1_2) && (head_last == head_last_1_2);

  // every register equal, the gated entries among them, and the pointers
  // and the fill level in range
  assign invariant = `SAME(entry) && `SAME(in_valid) && `SAME(in_data) && `SAME(in_last)
                  && `SAME(write_ptr) && `SAME(read_ptr) && `SAME(count)
                  && (u_gated.write_ptr < SKID_DEPTH) && (u_gated.read_ptr < SKID_DEPTH)
                  && (u_gated.count <= SKID_DEPTH);

  txa_gating_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .inputs_agree  (1'b1),
    .outputs_equal (outputs_equal),
    .invariant     (invariant)
  );

endmodule
