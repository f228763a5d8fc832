// Skid buffer pointer proof

// The skid buffer from reset, with any stream, any pop and any scan_en. The
// read of entry[read_ptr] stays inside the array if both pointers stay below
// SKID_DEPTH, and the fill level is held to SKID_DEPTH as well.
module txa_skid_buffer_pointer_proof (
  input                                        clk,
  input                                        rst_n,
  input                                        scan_en,
  input  [2*berm_txa_pkg::SAMPLE_W-1:0]        tdata,
  input                                        tlast,
  input                                        tvalid,
  input                                        pop
);

  localparam int DEPTH = berm_txa_pkg::SKID_DEPTH;
  localparam int DATA_W = 2 * berm_txa_pkg::SAMPLE_W;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 2);

  wire                           tready;
  wire                           head_valid;
  wire [DATA_W-1:0]              head_data;
  wire                           head_last;
  reg                            started = 1'b0;
  reg                            clock_before = 1'b0;
  reg                            reset_seen = 1'b0;

  // The script ties these to the buffer's registers. Its connect stops on a
  // width that differs, so the bound below is the size of the array that the
  // buffer reads.
  wire [DEPTH-1:0][DATA_W:0]     entry;
  wire [PTR_W-1:0]               write_ptr;
  wire [PTR_W-1:0]               read_ptr;
  wire [COUNT_W-1:0]             count;

  txa_skid_buffer u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tdata      (tdata),
    .tlast      (tlast),
    .tvalid     (tvalid),
    .tready     (tready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .pop        (pop)
  );

  // run the clock from low, one edge a step
  always @($global_clock) begin
    started <= 1'b1;
    clock_before <= clk;
  end

  always @* begin
    if (started) assume (clk != clock_before);
    if (!started) assume (!clk);
  end

  // hold the reset over the first rising edge, then leave it free
  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @* begin
    if (!reset_seen) assume (!rst_n);
  end

  // check the pointers and the fill level in every step
  always @* begin
    assert (write_ptr < DEPTH);
    assert (read_ptr < DEPTH);
    assert (count <= DEPTH);
  end

endmodule
