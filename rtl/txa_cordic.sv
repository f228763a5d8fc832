// Vectoring CORDIC

module txa_cordic
  import berm_txa_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        flush,

  // vector in
  input  logic        in_valid,
  input  logic [31:0] in_x,
  input  logic [31:0] in_z,

  // magnitude and angle out
  output logic        out_valid,
  output logic [31:0] out_magnitude,
  output logic [31:0] out_phase,
  output logic        busy
);

  localparam int WIDTH = 34;
  localparam int STAGES = CORDIC_STAGES / 2;

  // round(atan(2^-i) / pi * 2^31)
  localparam logic [31:0] ATAN [CORDIC_STAGES] = '{
    32'd536870912,
    32'd316933406,
    32'd167458907,
    32'd85004756,
    32'd42667331,
    32'd21354465,
    32'd10679838,
    32'd5340245,
    32'd2670163,
    32'd1335087,
    32'd667544,
    32'd333772,
    32'd166886,
    32'd83443,
    32'd41722,
    32'd20861
  };

  logic signed [32:0]      in_x_wide;
  logic signed [32:0]      in_z_wide;
  logic                    start_valid;
  logic        [31:0]      start_x;
  logic signed [32:0]      start_z;
  logic                    start_negated;

  logic [STAGES-1:0]             stage_second;
  logic [STAGES-1:0]             stage_done;
  logic [STAGES-1:0][WIDTH-1:0]  stage_x;
  logic [STAGES-1:0][WIDTH-1:0]  stage_z;
  logic [STAGES-1:0][31:0]       stage_w;

  assign in_x_wide = 33'($signed(in_x));
  assign in_z_wide = 33'($signed(in_z));

  // fold into the right half-plane, where w starts at pi
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_x <= '0;
      start_z <= '0;
      start_negated <= 1'b0;
    end else begin
      start_valid <= in_valid & ~flush;
      start_negated <= in_x_wide < 0;
      if (in_x_wide < 0) begin
        start_x <= 32'(-in_x_wide);
        start_z <= -in_z_wide;
      end else begin
        start_x <= 32'(in_x_wide);
        start_z <= in_z_wide;
      end
    end
  end

  // Each stage runs iteration 2j from the stage before it, then iteration
  // 2j+1 on its own result in the next cycle, so it takes a vector every
  // second cycle.
  for (genvar j = 0; j < STAGES; j++) begin : g_stage
    logic                    accept;
    logic                    second;
    logic signed [WIDTH-1:0] src_x;
    logic signed [WIDTH-1:0] src_z;
    logic        [31:0]      src_w;
    logic signed [WIDTH-1:0] shifted_x;
    logic signed [WIDTH-1:0] shifted_z;
    logic        [31:0]      angle;
    logic                    rotate_down;

    // Pick the iteration: the stage's own result, or the vector from the
    // stage before it. The previous stage's registers are read directly,
    // with no alias wire, so that they keep one name through synthesis.
    assign second = stage_second[j];
    if (j == 0) begin : g_first
      assign accept = start_valid & ~flush;
      assign src_x = second ? stage_x[j] : WIDTH'({2'b00, start_x});
      assign src_z = second ? stage_z[j] : WIDTH'(start_z);
      assign src_w = second ? stage_w[j] : {start_negated, 31'd0};
    end else begin : g_next
      assign accept = stage_done[j-1] & ~flush;
      assign src_x = second ? stage_x[j] : stage_x[j-1];
      assign src_z = second ? stage_z[j] : stage_z[j-1];
      assign src_w = second ? stage_w[j] : stage_w[j-1];
    end
    assign shifted_x = second ? (src_x >>> (2 * j + 1)) : (src_x >>> (2 * j));
    assign shifted_z = second ? (src_z >>> (2 * j + 1)) : (src_z >>> (2 * j));
    assign angle = second ? ATAN[2 * j + 1] : ATAN[2 * j];
    assign rotate_down = ~src_z[WIDTH-1];

    // vectors at most every second cycle
    if (j == 0) begin : g_first_check
      assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(second && start_valid));
    end else begin : g_next_check
      assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(second && stage_done[j-1]));
    end

    // one micro-rotation
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_second[j] <= 1'b0;
        stage_done[j] <= 1'b0;
        stage_x[j] <= '0;
        stage_z[j] <= '0;
        stage_w[j] <= '0;
      end else begin
        stage_second[j] <= accept;
        stage_done[j] <= second & ~flush;
        if (rotate_down) begin
          stage_x[j] <= src_x + shifted_z;
          stage_z[j] <= src_z - shifted_x;
          stage_w[j] <= src_w + angle;
        end else begin
          stage_x[j] <= src_x - shifted_z;
          stage_z[j] <= src_z + shifted_x;
          stage_w[j] <= src_w - angle;
        end
      end
    end
  end

  // any vector in flight
  assign busy = start_valid | (|stage_second) | (|stage_done);

  // result of the last stage
  assign out_valid = stage_done[STAGES-1];
  assign out_magnitude = stage_x[STAGES-1][32:1];
  assign out_phase = stage_w[STAGES-1];

endmodule
