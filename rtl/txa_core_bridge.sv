// Core side of the register bridge

module txa_core_bridge
  import berm_txa_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // requests from the register file
  input  logic                       br_req,
  input  logic                       br_write,
  input  logic [AXI_ADDR_W-1:2]      br_addr,
  input  logic [2:0]                 br_wdata,
  output logic                       br_done,
  output logic [31:0]                br_rdata,
  output logic                       br_busy,

  // events, stretched for the register file
  input  logic                       ev_pass,
  input  logic                       ev_held,
  input  logic                       ev_drop,
  input  logic                       ev_realign,
  output logic [3:0]                 ev_stretch,

  // commands
  output logic                       cmd_clear_coef,
  output logic                       cmd_clear_power,
  output logic                       cmd_clear_count,

  // counter or power-result word from the S band
  input  logic [31:0]                result_data,

  // snapshot readout
  output logic [3:0][TAP_IDX_W:0]    co_addr,
  input  logic [3:0][31:0]           co_data,

  // curve RAM read port
  output logic                       curve_rd_req,
  output logic [5:0]                 curve_rd_addr,
  input  logic                       curve_rd_valid,
  input  logic [63:0]                curve_rd_data
);

  localparam logic [AXI_ADDR_W-1:0] REG_CMD = 12'h00C;

  logic [AXI_ADDR_W-1:0] byte_addr;
  logic [1:0]            order_index;
  logic                  is_cmd;
  logic                  is_coef;
  logic                  is_curve;
  logic                  is_curve_mag;
  logic                  is_curve_phase;
  logic                  deferred;

  logic                  req_sampled;
  logic                  req_seen;
  logic                  start;
  logic                  start_read;

  logic [8:2]            read_addr;
  logic                  direct_ready;
  logic                  phase_ready;
  logic                  snapshot_wait;
  logic                  snapshot_ready;
  logic [31:0]           curve_phase;
  logic                  data_load;
  logic                  data_clk;
  logic                  done_event;
  logic                  done_event_q;
  logic [3:0]            events;
  logic [3:0]            events_q;

  // decode the request address
  assign byte_addr = {br_addr, 2'b00};
  assign order_index = byte_addr[7:6];
  assign is_cmd = byte_addr == REG_CMD;
  assign is_coef = byte_addr[11:8] == 4'h1;
  assign is_curve = byte_addr[11:9] == 3'b010;
  assign is_curve_mag = is_curve & ~byte_addr[2];
  assign is_curve_phase = is_curve & byte_addr[2];
  assign deferred = is_coef | is_curve_mag;

  // The request is a level held for one AXI cycle, so two core cycles.
  // Its rising edge starts one access.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_sampled <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_sampled <= br_req;
      req_seen <= req_sampled;
    end
  end

  assign start = req_sampled & ~req_seen;
  assign start_read = start & ~br_write;

  // command pulses
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_clear_coef <= 1'b0;
      cmd_clear_power <= 1'b0;
      cmd_clear_count <= 1'b0;
    end else begin
      cmd_clear_coef <= start & br_write & is_cmd & br_wdata[0];
      cmd_clear_power <= start & br_write & is_cmd & br_wdata[1];
      cmd_clear_count <= start & br_write & is_cmd & br_wdata[2];
    end
  end

  // The address follows br_addr, which the register file holds for the
  // whole access, so co_addr is at the partitions in the start cycle and
  // co_data comes two cycles later. Counters and power results are selected
  // and registered in the S band in the start cycle, and taken here one
  // cycle later, so that only the selected word crosses between the bands.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      direct_ready <= 1'b0;
      phase_ready <= 1'b0;
      snapshot_wait <= 1'b0;
      snapshot_ready <= 1'b0;
      curve_rd_req <= 1'b0;
    end else begin
      read_addr <= br_addr[8:2];
      direct_ready <= start_read & ~deferred;
      phase_ready <= start_read & is_curve_phase;
      snapshot_wait <= start_read & is_coef;
      snapshot_ready <= snapshot_wait;
      curve_rd_req <= start_read & is_curve_mag;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_co_addr
    assign co_addr[q] = read_addr[TAP_IDX_W+2:2];
  end

  assign curve_rd_addr = read_addr[8:3];

  // read data and the latched phase half
  assign data_load = phase_ready | direct_ready | snapshot_ready | curve_rd_valid;

  txa_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      br_rdata <= '0;
      curve_phase <= '0;
    end else begin
      if (phase_ready) begin
        br_rdata <= curve_phase;
      end else if (direct_ready) begin
        br_rdata <= result_data;
      end else if (snapshot_ready) begin
        br_rdata <= co_data[order_index];
      end else if (curve_rd_valid) begin
        br_rdata <= curve_rd_data[31:0];
      end
      if (curve_rd_valid) begin
        curve_phase <= curve_rd_data[63:32];
      end
    end
  end

  // Stretch done and the events to two core cycles, so that the AXI side
  // sees each at exactly one of its edges.
  assign done_event = (start & br_write) | direct_ready | snapshot_ready | curve_rd_valid;
  assign events = {ev_realign, ev_drop, ev_held, ev_pass};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event_q <= 1'b0;
      br_done <= 1'b0;
      events_q <= '0;
      ev_stretch <= '0;
    end else begin
      done_event_q <= done_event;
      br_done <= done_event | done_event_q;
      events_q <= events;
      ev_stretch <= events | events_q;
    end
  end

  // An access that an AXI reset abandoned still runs to its end here. Busy
  // holds off the next request until then, so that its done is not taken
  // for the new one.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      br_busy <= 1'b0;
    end else begin
      br_busy <= (br_busy | start) & ~done_event_q;
    end
  end

endmodule
