// Counter and power-result read-out

module txa_result_read
  import berm_txa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // requests from the register file
  input  logic                   br_req,
  input  logic                   br_write,
  input  logic [AXI_ADDR_W-1:2]  br_addr,

  // counters and power results
  input  logic [31:0]            pass_count,
  input  logic [31:0]            drop_count,
  input  logic [31:0]            discard_ref,
  input  logic [31:0]            discard_rx,
  input  logic [31:0]            fit_cycles,
  input  logic [31:0]            power_samples,
  input  logic [5:0][ACC_W-1:0]  power_result,

  // selected word for the core bridge
  output logic [31:0]            result_data
);

  localparam logic [AXI_ADDR_W-1:0] REG_PASS_COUNT = 12'h030;
  localparam logic [AXI_ADDR_W-1:0] REG_DROP_COUNT = 12'h034;
  localparam logic [AXI_ADDR_W-1:0] REG_DISCARD_REF = 12'h038;
  localparam logic [AXI_ADDR_W-1:0] REG_DISCARD_RX = 12'h03C;
  localparam logic [AXI_ADDR_W-1:0] REG_FIT_CYCLES = 12'h040;
  localparam logic [AXI_ADDR_W-1:0] REG_POWER_SAMPLES = 12'h044;
  localparam int POWER_SUMS = 6;

  logic [AXI_ADDR_W-1:0] byte_addr;
  logic [3:0]            power_index;
  logic                  is_power;
  logic                  is_power_low;
  logic                  req_sampled;
  logic                  req_seen;
  logic                  start_read;
  logic [ACC_W-1:0]      power_word;
  logic [31:0]           power_high;
  logic [31:0]           selected;
  logic                  result_clk;

  // decode the request address
  assign byte_addr = {br_addr, 2'b00};
  assign power_index = byte_addr[6:3];
  assign is_power = (byte_addr[11:7] == 5'b00001) & (power_index < 4'(POWER_SUMS));
  assign is_power_low = is_power & ~byte_addr[2];

  // Detect the request's first core cycle here as the core bridge does, so
  // that only the request and its address cross from the register file.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_sampled <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_sampled <= br_req;
      req_seen <= req_sampled;
    end
  end

  assign start_read = req_sampled & ~req_seen & ~br_write;

  // select a power sum
  always_comb begin
    power_word = '0;
    for (int s = 0; s < POWER_SUMS; s++) begin
      if (power_index == 4'(s)) begin
        power_word = power_result[s];
      end
    end
  end

  // select a counter or a half of a power sum
  always_comb begin
    selected = '0;
    case (byte_addr)
      REG_PASS_COUNT: selected = pass_count;
      REG_DROP_COUNT: selected = drop_count;
      REG_DISCARD_REF: selected = discard_ref;
      REG_DISCARD_RX: selected = discard_rx;
      REG_FIT_CYCLES: selected = fit_cycles;
      REG_POWER_SAMPLES: selected = power_samples;
      default: selected = '0;
    endcase
    if (is_power_low) begin
      selected = power_word[31:0];
    end
    if (is_power & byte_addr[2]) begin
      selected = power_high;
    end
  end

  // Register the word and, on a low half, latch the high half of the same
  // sum, so that the two halves always belong together.
  txa_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (start_read),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
      power_high <= '0;
    end else begin
      result_data <= selected;
      if (is_power_low) begin
        power_high <= power_word[ACC_W-1:32];
      end
    end
  end

endmodule
