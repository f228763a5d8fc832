// Model evaluator

module txa_evaluator
  import berm_txa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // start and coefficient sums
  input  logic                   eval_start,
  input  logic [15:0]            eval_shift,
  input  logic [3:0][CSUM_W-1:0] co_sum_re,
  input  logic [3:0][CSUM_W-1:0] co_sum_im,
  output logic                   eval_done,

  // curve RAM read port
  input  logic                   curve_rd_req,
  input  logic [5:0]             curve_rd_addr,
  output logic                   curve_rd_valid,
  output logic [63:0]            curve_rd_data
);

  localparam int POINT_W = 7;
  localparam int SQUARE_W = 13;
  localparam int POWER_W = 16;
  localparam int PROD3_W = CSUM_W + SQUARE_W;
  localparam int PROD_W = CSUM_W + POWER_W;

  // A term is c_k times at most 2^7, so H stays within [-2^36, 2^36) and
  // H * n within [-2^42, 2^42). These widths hold the 40-bit sum of the
  // specification without loss.
  localparam int TERM1_W = CSUM_W + 7;
  localparam int TERM3_W = CSUM_W + 7;
  localparam int TERM5_W = CSUM_W + 7;
  localparam int TERM7_W = CSUM_W + 7;
  localparam int SUM_W = TERM7_W + 2;
  localparam int SCALED_W = SUM_W + POINT_W - 1;
  localparam int FLOOR_W = SCALED_W - 6;

  // gated clock of the point pipeline
  logic               point_enable;
  logic               point_clk;
  logic               cordic_busy;

  // shifts of the published pass
  logic [SHIFT_W-1:0] shift1;
  logic [SHIFT_W-1:0] shift3;
  logic [SHIFT_W-1:0] shift5;
  logic [SHIFT_W-1:0] shift7;

  // point sequence
  logic               running;
  logic [POINT_W-1:0] point;
  logic               imag_slot;

  logic                      stage1_valid;
  logic                      stage1_imag;
  logic [POINT_W-1:0]        stage1_point;
  logic [SQUARE_W-1:0]       stage1_square;

  logic                      stage2_valid;
  logic                      stage2_imag;
  logic [POINT_W-1:0]        stage2_point;
  logic [SQUARE_W-1:0]       stage2_square;
  logic [POWER_W-1:0]        stage2_a4;
  logic [2*SQUARE_W-1:0]     square_product;

  logic                      stage3_valid;
  logic                      stage3_imag;
  logic [POINT_W-1:0]        stage3_point;
  logic [SQUARE_W-1:0]       stage3_square;
  logic [POWER_W-1:0]        stage3_a4;
  logic [POWER_W-1:0]        stage3_a6;
  logic signed [CSUM_W-1:0]  stage3_coef3;
  logic signed [CSUM_W-1:0]  stage3_coef5;
  logic signed [CSUM_W-1:0]  stage3_coef7;
  logic [POWER_W+SQUARE_W-1:0] a4_product;

  logic                      stage4_valid;
  logic                      stage4_imag;
  logic [POINT_W-1:0]        stage4_point;
  logic signed [PROD3_W-1:0] stage4_product3;
  logic signed [PROD_W-1:0]  stage4_product5;
  logic signed [PROD_W-1:0]  stage4_product7;

  logic                      stage5_valid;
  logic                      stage5_imag;
  logic [POINT_W-1:0]        stage5_point;
  logic signed [TERM1_W-1:0] stage5_term1;
  logic signed [TERM3_W-1:0] stage5_term3;
  logic signed [TERM5_W-1:0] stage5_term5;
  logic signed [TERM7_W-1:0] stage5_term7;
  logic signed [CSUM_W-1:0]  coef1;

  logic                      stage6_valid;
  logic                      stage6_imag;
  logic [POINT_W-1:0]        stage6_point;
  logic signed [SUM_W-1:0]   stage6_sum;

  logic                      stage7_valid;
  logic                      stage7_imag;
  logic signed [SCALED_W-1:0] scaled;
  logic signed [FLOOR_W-1:0] stage7_floor;
  logic [31:0]               y_saturated;

  logic                      y_valid;
  logic [31:0]               y_re;
  logic [31:0]               y_im;

  // curve RAM
  logic        point_valid;
  logic [31:0] point_magnitude;
  logic [31:0] point_phase;
  logic [5:0]  write_addr;
  logic        cleared;
  logic [5:0]  clear_addr;
  logic        ram_write;
  logic [5:0]  ram_addr;
  logic        read_wanted;
  logic        read_now;
  logic        read_waiting;
  logic        read_issued;
  logic [63:0] ram_rdata;

  // Stop the point pipeline and the CORDIC between passes. The enable holds
  // while any point is in flight, so every register that it stops would load
  // its own value or a value that no valid bit carries.
  assign point_enable = eval_start | running | stage1_valid | stage2_valid | stage3_valid | stage4_valid
                      | stage5_valid | stage6_valid | stage7_valid | y_valid | cordic_busy;

  txa_clock_gate u_point_gate (
    .clk         (core_clk),
    .enable      (point_enable),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  // latch the shifts
  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift1 <= '0;
      shift3 <= '0;
      shift5 <= '0;
      shift7 <= '0;
    end else if (eval_start) begin
      shift1 <= eval_shift[2:0];
      shift3 <= eval_shift[6:4];
      shift5 <= eval_shift[10:8];
      shift7 <= eval_shift[14:12];
    end
  end

  // Issue point n = i + 1 in two slots, the real part first. A new start
  // restarts the sequence and drops the points in flight.
  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      point <= '0;
      imag_slot <= 1'b0;
    end else if (eval_start) begin
      running <= 1'b1;
      point <= POINT_W'(1);
      imag_slot <= 1'b0;
    end else if (running) begin
      imag_slot <= ~imag_slot;
      if (imag_slot) begin
        point <= point + POINT_W'(1);
        running <= point != POINT_W'(CURVE_POINTS);
      end
    end
  end

  // square of n, so a2 = 8 n^2
  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_imag <= 1'b0;
      stage1_point <= '0;
      stage1_square <= '0;
    end else begin
      stage1_valid <= running & ~eval_start;
      stage1_imag <= imag_slot;
      stage1_point <= point;
      stage1_square <= SQUARE_W'(point) * SQUARE_W'(point);
    end
  end

  // a4 = (a2 * a2) >> 15 = n^4 >> 9
  assign square_product = stage1_square * stage1_square;

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_imag <= 1'b0;
      stage2_point <= '0;
      stage2_square <= '0;
      stage2_a4 <= '0;
    end else begin
      stage2_valid <= stage1_valid & ~eval_start;
      stage2_imag <= stage1_imag;
      stage2_point <= stage1_point;
      stage2_square <= stage1_square;
      stage2_a4 <= square_product[POWER_W+8:9];
    end
  end

  // a6 = (a4 * a2) >> 15 = (a4 * n^2) >> 12, and the sums of this slot
  assign a4_product = stage2_a4 * stage2_square;

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_imag <= 1'b0;
      stage3_point <= '0;
      stage3_square <= '0;
      stage3_a4 <= '0;
      stage3_a6 <= '0;
      stage3_coef3 <= '0;
      stage3_coef5 <= '0;
      stage3_coef7 <= '0;
    end else begin
      stage3_valid <= stage2_valid & ~eval_start;
      stage3_imag <= stage2_imag;
      stage3_point <= stage2_point;
      stage3_square <= stage2_square;
      stage3_a4 <= stage2_a4;
      stage3_a6 <= a4_product[POWER_W+11:12];
      stage3_coef3 <= stage2_imag ? co_sum_im[1] : co_sum_re[1];
      stage3_coef5 <= stage2_imag ? co_sum_im[2] : co_sum_re[2];
      stage3_coef7 <= stage2_imag ? co_sum_im[3] : co_sum_re[3];
    end
  end

  // Multiply the unshifted sums. (c << t) * a >> 15 equals c * a >> (15 - t)
  // exactly, and the product stays 43 bits wide.
  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_imag <= 1'b0;
      stage4_point <= '0;
      stage4_product3 <= '0;
      stage4_product5 <= '0;
      stage4_product7 <= '0;
    end else begin
      stage4_valid <= stage3_valid & ~eval_start;
      stage4_imag <= stage3_imag;
      stage4_point <= stage3_point;
      stage4_product3 <= stage3_coef3 * $signed({1'b0, stage3_square});
      stage4_product5 <= stage3_coef5 * $signed({1'b0, stage3_a4});
      stage4_product7 <= stage3_coef7 * $signed({1'b0, stage3_a6});
    end
  end

  // terms of H with the basis shift undone
  assign coef1 = stage4_imag ? co_sum_im[0] : co_sum_re[0];

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_imag <= 1'b0;
      stage5_point <= '0;
      stage5_term1 <= '0;
      stage5_term3 <= '0;
      stage5_term5 <= '0;
      stage5_term7 <= '0;
    end else begin
      stage5_valid <= stage4_valid & ~eval_start;
      stage5_imag <= stage4_imag;
      stage5_point <= stage4_point;
      stage5_term1 <= TERM1_W'(coef1) <<< shift1;
      stage5_term3 <= TERM3_W'(stage4_product3 >>> (4'd12 - 4'(shift3)));
      stage5_term5 <= TERM5_W'(stage4_product5 >>> (4'd15 - 4'(shift5)));
      stage5_term7 <= TERM7_W'(stage4_product7 >>> (4'd15 - 4'(shift7)));
    end
  end

  // H
  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_imag <= 1'b0;
      stage6_point <= '0;
      stage6_sum <= '0;
    end else begin
      stage6_valid <= stage5_valid & ~eval_start;
      stage6_imag <= stage5_imag;
      stage6_point <= stage5_point;
      stage6_sum <= SUM_W'(stage5_term1) + SUM_W'(stage5_term3) + SUM_W'(stage5_term5) + SUM_W'(stage5_term7);
    end
  end

  // H * a >> 15 = H * n >> 6
  assign scaled = stage6_sum * $signed({1'b0, stage6_point});

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_imag <= 1'b0;
      stage7_floor <= '0;
    end else begin
      stage7_valid <= stage6_valid & ~eval_start;
      stage7_imag <= stage6_imag;
      stage7_floor <= FLOOR_W'(scaled >>> 6);
    end
  end

  // saturate Y to 32 bits and pair the parts
  always_comb begin
    if (stage7_floor > $signed(FLOOR_W'(32'h7FFF_FFFF))) begin
      y_saturated = 32'h7FFF_FFFF;
    end else if (stage7_floor < -$signed(FLOOR_W'(33'h0_8000_0000))) begin
      y_saturated = 32'h8000_0000;
    end else begin
      y_saturated = stage7_floor[31:0];
    end
  end

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_re <= '0;
      y_im <= '0;
    end else begin
      y_valid <= stage7_valid & stage7_imag & ~eval_start;
      if (stage7_imag) begin
        y_im <= y_saturated;
      end else begin
        y_re <= y_saturated;
      end
    end
  end

  // magnitude and phase
  txa_cordic u_cordic (
    .core_clk      (point_clk),
    .rst_n         (rst_n),
    .flush         (eval_start),
    .in_valid      (y_valid),
    .in_x          (y_re),
    .in_z          (y_im),
    .out_valid     (point_valid),
    .out_magnitude (point_magnitude),
    .out_phase     (point_phase),
    .busy          (cordic_busy)
  );

  // count the points written
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      eval_done <= 1'b0;
    end else begin
      eval_done <= point_valid & (write_addr == 6'(CURVE_POINTS - 1)) & ~eval_start;
      if (eval_start) begin
        write_addr <= '0;
      end else if (point_valid) begin
        write_addr <= write_addr + 6'd1;
      end
    end
  end

  // Zero the curves after a core reset, so that they read 0 until the
  // first evaluation. A pass takes far longer than the 64 cycles.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
      clear_addr <= '0;
    end else if (!cleared) begin
      cleared <= clear_addr == 6'(CURVE_POINTS - 1);
      clear_addr <= clear_addr + 6'd1;
    end
  end

  // A write takes the RAM first. Points come at most every second cycle, so
  // a read that meets one goes in the next cycle. Reads wait for the clear.
  assign ram_write = point_valid | ~cleared;
  assign ram_addr = cleared ? write_addr : clear_addr;
  assign read_wanted = curve_rd_req | read_waiting;
  assign read_now = read_wanted & ~ram_write;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_issued <= 1'b0;
      curve_rd_valid <= 1'b0;
    end else begin
      read_waiting <= read_wanted & ram_write;
      read_issued <= read_now;
      curve_rd_valid <= read_issued;
    end
  end

  txa_sram_64x64 u_curve_ram (
    .clk    (core_clk),
    .enable (ram_write | read_now),
    .write  (ram_write),
    .addr   (ram_write ? ram_addr : curve_rd_addr),
    .wdata  (cleared ? {point_phase, point_magnitude} : 64'd0),
    .rdata  (ram_rdata)
  );

  // The read register loads in every cycle, with nothing between it and the
  // macro, because the read access leaves no time for a load enable.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      curve_rd_data <= '0;
    end else begin
      curve_rd_data <= ram_rdata;
    end
  end

  // points never in two cycles in a row, nor during the clear
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) point_valid |=> !point_valid);
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) point_valid |-> cleared);

endmodule
