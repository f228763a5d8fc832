// Core bridge gating proof

`define SAME(signal) (u_gated.signal == u_release.signal)

// The core side of the register bridge with its read data behind a clock
// gate against release 1.2, with any request, event and read data
module txa_core_bridge_gating_proof
  import berm_txa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    br_req,
  input  logic                    br_write,
  input  logic [AXI_ADDR_W-1:2]   br_addr,
  input  logic [2:0]              br_wdata,
  input  logic                    ev_pass,
  input  logic                    ev_held,
  input  logic                    ev_drop,
  input  logic                    ev_realign,
  input  logic [31:0]             result_data,
  input  logic [3:0][31:0]        co_data,
  input  logic                    curve_rd_valid,
  input  logic [63:0]             curve_rd_data
);

  logic                    br_done;
  logic [31:0]             br_rdata;
  logic                    br_busy;
  logic [3:0]              ev_stretch;
  logic                    cmd_clear_coef;
  logic                    cmd_clear_power;
  logic                    cmd_clear_count;
  logic [3:0][TAP_IDX_W:0] co_addr;
  logic                    curve_rd_req;
  logic [5:0]              curve_rd_addr;
  logic                    br_done_1_2;
  logic [31:0]             br_rdata_1_2;
  logic                    br_busy_1_2;
  logic [3:0]              ev_stretch_1_2;
  logic                    cmd_clear_coef_1_2;
  logic                    cmd_clear_power_1_2;
  logic                    cmd_clear_count_1_2;
  logic [3:0][TAP_IDX_W:0] co_addr_1_2;
  logic                    curve_rd_req_1_2;
  logic [5:0]              curve_rd_addr_1_2;
  logic                    outputs_equal;
  logic                    invariant;

  txa_core_bridge u_gated (
    .core_clk        (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .br_req          (br_req),
    .br_write        (br_write),
    .br_addr         (br_addr),
    .br_wdata        (br_wdata),
    .br_done         (br_done),
    .br_rdata        (br_rdata),
    .br_busy         (br_busy),
    .ev_pass         (ev_pass),
    .ev_held         (ev_held),
    .ev_drop         (ev_drop),
    .ev_realign      (ev_realign),
    .ev_stretch      (ev_stretch),
    .cmd_clear_coef  (cmd_clear_coef),
    .cmd_clear_power (cmd_clear_power),
    .cmd_clear_count (cmd_clear_count),
    .result_data     (result_data),
    .co_addr         (co_addr),
    .co_data         (co_data),
    .curve_rd_req    (curve_rd_req),
    .curve_rd_addr   (curve_rd_addr),
    .curve_rd_valid  (curve_rd_valid),
    .curve_rd_data   (curve_rd_data)
  );

  txa_core_bridge_1_2 u_release (
    .core_clk        (clk),
    .rst_n           (rst_n),
    .br_req          (br_req),
    .br_write        (br_write),
    .br_addr         (br_addr),
    .br_wdata        (br_wdata),
    .br_done         (br_done_1_2),
    .br_rdata        (br_rdata_1_2),
    .br_busy         (br_busy_1_2),
    .ev_pass         (ev_pass),
    .ev_held         (ev_held),
    .ev_drop         (ev_drop),
    .ev_realign      (ev_realign),
    .ev_stretch      (ev_stretch_1_2),
    .cmd_clear_coef  (cmd_clear_coef_1_2),
    .cmd_clear_power (cmd_clear_power_1_2),
    .cmd_clear_count (cmd_clear_count_1_2),
    .result_data     (result_data),
    .co_addr         (co_addr_1_2),
    .co_data         (co_data),
    .curve_rd_req    (curve_rd_req_1_2),
    .curve_rd_addr   (curve_rd_addr_1_2),
    .curve_rd_valid  (curve_rd_valid),
    .curve_rd_data   (curve_rd_data)
  );

  assign outputs_equal = (br_done == br_done_1_2) && (br_rdata == br_rdata_1_2)
                      && (br_busy == br_busy_1_2) && (ev_stretch == ev_stretch_1_2)
                      && (cmd_clear_coef == cmd_clear_coef_1_2)
                      && (cmd_clear_power == cmd_clear_power_1_2)
                      && (cmd_clear_count == cmd_clear_count_1_2)
                      && (co_addr == co_addr_1_2) && (curve_rd_req == curve_rd_req_1_2)
                      && (curve_rd_addr == curve_rd_addr_1_2);

  // every register equal, the latched phase half among them
  assign invariant = `SAME(req_sampled) && `SAME(req_seen) && `SAME(read_addr)
                  && `SAME(direct_ready) && `SAME(phase_ready) && `SAME(snapshot_wait)
                  && `SAME(snapshot_ready) && `SAME(curve_phase) && `SAME(done_event_q)
                  && `SAME(events_q);

`ifdef WITHOUT_CURVE_TERM
  // the data gate's enable without curve_rd_valid, for the bad design
  logic enable_without_curve;

  assign enable_without_curve = u_gated.phase_ready | u_gated.direct_ready | u_gated.snapshot_ready;
`endif

  txa_gating_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .inputs_agree  (1'b1),
    .outputs_equal (outputs_equal),
    .invariant     (invariant)
  );

endmodule
