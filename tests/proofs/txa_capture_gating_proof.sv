// Capture gating proof

`define SAME(signal) (u_gated.signal == u_release.signal)

// Capture with its counters and skid buffer entries behind clock gates
// against release 1.2, with any streams, configuration and pass starts
module txa_capture_gating_proof
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2*SAMPLE_W-1:0] ref_tdata,
  input  logic                  ref_tlast,
  input  logic                  ref_tvalid,
  input  logic [2*SAMPLE_W-1:0] rx_tdata,
  input  logic                  rx_tlast,
  input  logic                  rx_tvalid,
  input  logic                  cfg_enable,
  input  logic [15:0]           cfg_shift,
  input  logic                  bw_valid,
  input  logic [ADDR_W-1:0]     bw_addr,
  input  logic                  fit_ready,
  input  logic                  count_clear
);

  logic                  ref_tready;
  logic                  rx_tready;
  logic                  pair_valid;
  logic                  pair_bank;
  logic [ADDR_W-1:0]     pair_addr;
  logic [2*SAMPLE_W-1:0] pair_x;
  logic [2*SAMPLE_W-1:0] pair_y;
  logic [4*SHIFT_W-1:0]  block_shift;
  logic                  start_request;
  logic                  start_bank;
  logic [4*SHIFT_W-1:0]  start_shift;
  logic [31:0]           drop_count;
  logic [31:0]           discard_ref;
  logic [31:0]           discard_rx;
  logic                  ev_drop;
  logic                  ev_realign;
  logic                  st_aligned;
  logic                  ref_tready_1_2;
  logic                  rx_tready_1_2;
  logic                  pair_valid_1_2;
  logic                  pair_bank_1_2;
  logic [ADDR_W-1:0]     pair_addr_1_2;
  logic [2*SAMPLE_W-1:0] pair_x_1_2;
  logic [2*SAMPLE_W-1:0] pair_y_1_2;
  logic [4*SHIFT_W-1:0]  block_shift_1_2;
  logic                  start_request_1_2;
  logic                  start_bank_1_2;
  logic [4*SHIFT_W-1:0]  start_shift_1_2;
  logic [31:0]           drop_count_1_2;
  logic [31:0]           discard_ref_1_2;
  logic [31:0]           discard_rx_1_2;
  logic                  ev_drop_1_2;
  logic                  ev_realign_1_2;
  logic                  st_aligned_1_2;
  logic                  outputs_equal;
  logic                  capture_agrees;
  logic                  buffers_agree;
  logic                  invariant;

  txa_capture u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready),
    .rx_tdata      (rx_tdata),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .cfg_enable    (cfg_enable),
    .cfg_shift     (cfg_shift),
    .pair_valid    (pair_valid),
    .pair_bank     (pair_bank),
    .pair_addr     (pair_addr),
    .pair_x        (pair_x),
    .pair_y        (pair_y),
    .block_shift   (block_shift),
    .bw_valid      (bw_valid),
    .bw_addr       (bw_addr),
    .fit_ready     (fit_ready),
    .start_request (start_request),
    .start_bank    (start_bank),
    .start_shift   (start_shift),
    .count_clear   (count_clear),
    .drop_count    (drop_count),
    .discard_ref   (discard_ref),
    .discard_rx    (discard_rx),
    .ev_drop       (ev_drop),
    .ev_realign    (ev_realign),
    .st_aligned    (st_aligned)
  );

  txa_capture_1_2 u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready_1_2),
    .rx_tdata      (rx_tdata),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready_1_2),
    .cfg_enable    (cfg_enable),
    .cfg_shift     (cfg_shift),
    .pair_valid    (pair_valid_1_2),
    .pair_bank     (pair_bank_1_2),
    .pair_addr     (pair_addr_1_2),
    .pair_x        (pair_x_1_2),
    .pair_y        (pair_y_1_2),
    .block_shift   (block_shift_1_2),
    .bw_valid      (bw_valid),
    .bw_addr       (bw_addr),
    .fit_ready     (fit_ready),
    .start_request (start_request_1_2),
    .start_bank    (start_bank_1_2),
    .start_shift   (start_shift_1_2),
    .count_clear   (count_clear),
    .drop_count    (drop_count_1_2),
    .discard_ref   (discard_ref_1_2),
    .discard_rx    (discard_rx_1_2),
    .ev_drop       (ev_drop_1_2),
    .ev_realign    (ev_realign_1_2),
    .st_aligned    (st_aligned_1_2)
  );

  assign outputs_equal = (ref_tready == ref_tready_1_2) && (rx_tready == rx_tready_1_2)
                      && (pair_valid == pair_valid_1_2) && (pair_bank == pair_bank_1_2)
                      && (pair_addr == pair_addr_1_2) && (pair_x == pair_x_1_2)
                      && (pair_y == pair_y_1_2) && (block_shift == block_shift_1_2)
                      && (start_request == start_request_1_2) && (start_bank == start_bank_1_2)
                      && (start_shift == start_shift_1_2) && (drop_count == drop_count_1_2)
                      && (discard_ref == discard_ref_1_2) && (discard_rx == discard_rx_1_2)
                      && (ev_drop == ev_drop_1_2) && (ev_realign == ev_realign_1_2)
                      && (st_aligned == st_aligned_1_2);

  // every register of capture equal
  assign capture_agrees = `SAME(aligned) && `SAME(ref_armed) && `SAME(rx_armed) && `SAME(window)
                       && `SAME(extended) && `SAME(started) && `SAME(fill_bank)
                       && `SAME(fill_addr) && `SAME(held) && `SAME(stalled) && `SAME(flushed);

  // every register of both skid buffers equal, and the pointers and fill
  // levels in range
  assign buffers_agree = `SAME(u_ref_skid.entry) && `SAME(u_ref_skid.in_valid)
                      && `SAME(u_ref_skid.in_data) && `SAME(u_ref_skid.in_last)
                      && `SAME(u_ref_skid.write_ptr) && `SAME(u_ref_skid.read_ptr)
                      && `SAME(u_ref_skid.count)
                      && `SAME(u_rx_skid.entry) && `SAME(u_rx_skid.in_valid)
                      && `SAME(u_rx_skid.in_data) && `SAME(u_rx_skid.in_last)
                      && `SAME(u_rx_skid.write_ptr) && `SAME(u_rx_skid.read_ptr)
                      && `SAME(u_rx_skid.count)
                      && (u_gated.u_ref_skid.write_ptr < SKID_DEPTH)
                      && (u_gated.u_ref_skid.read_ptr < SKID_DEPTH)
                      && (u_gated.u_ref_skid.count <= SKID_DEPTH)
                      && (u_gated.u_rx_skid.write_ptr < SKID_DEPTH)
                      && (u_gated.u_rx_skid.read_ptr < SKID_DEPTH)
                      && (u_gated.u_rx_skid.count <= SKID_DEPTH);

  assign invariant = capture_agrees && buffers_agree;

`ifdef WITHOUT_ABANDON_TERM
  // the count gate's enable without abandon, for the bad design
  logic enable_without_abandon;

  assign enable_without_abandon = u_gated.count_clear | u_gated.drop | u_gated.ref_discard
                                | u_gated.rx_discard;
`endif

  txa_gating_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .inputs_agree  (1'b1),
    .outputs_equal (outputs_equal),
    .invariant     (invariant)
  );

endmodule
