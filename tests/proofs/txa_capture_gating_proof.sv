// Capture gating proof

`define SAME(signal) (u_gated.signal == u_free.signal)

// Capture with its counters behind their clock gate against a copy whose
// count gate the proof script holds open, with any streams, configuration
// and pass starts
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
  logic                  ref_tready_free;
  logic                  rx_tready_free;
  logic                  pair_valid_free;
  logic                  pair_bank_free;
  logic [ADDR_W-1:0]     pair_addr_free;
  logic [2*SAMPLE_W-1:0] pair_x_free;
  logic [2*SAMPLE_W-1:0] pair_y_free;
  logic [4*SHIFT_W-1:0]  block_shift_free;
  logic                  start_request_free;
  logic                  start_bank_free;
  logic [4*SHIFT_W-1:0]  start_shift_free;
  logic [31:0]           drop_count_free;
  logic [31:0]           discard_ref_free;
  logic [31:0]           discard_rx_free;
  logic                  ev_drop_free;
  logic                  ev_realign_free;
  logic                  st_aligned_free;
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

  txa_capture u_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready_free),
    .rx_tdata      (rx_tdata),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready_free),
    .cfg_enable    (cfg_enable),
    .cfg_shift     (cfg_shift),
    .pair_valid    (pair_valid_free),
    .pair_bank     (pair_bank_free),
    .pair_addr     (pair_addr_free),
    .pair_x        (pair_x_free),
    .pair_y        (pair_y_free),
    .block_shift   (block_shift_free),
    .bw_valid      (bw_valid),
    .bw_addr       (bw_addr),
    .fit_ready     (fit_ready),
    .start_request (start_request_free),
    .start_bank    (start_bank_free),
    .start_shift   (start_shift_free),
    .count_clear   (count_clear),
    .drop_count    (drop_count_free),
    .discard_ref   (discard_ref_free),
    .discard_rx    (discard_rx_free),
    .ev_drop       (ev_drop_free),
    .ev_realign    (ev_realign_free),
    .st_aligned    (st_aligned_free)
  );

  assign outputs_equal = (ref_tready == ref_tready_free) && (rx_tready == rx_tready_free)
                      && (pair_valid == pair_valid_free) && (pair_bank == pair_bank_free)
                      && (pair_addr == pair_addr_free) && (pair_x == pair_x_free)
                      && (pair_y == pair_y_free) && (block_shift == block_shift_free)
                      && (start_request == start_request_free) && (start_bank == start_bank_free)
                      && (start_shift == start_shift_free) && (drop_count == drop_count_free)
                      && (discard_ref == discard_ref_free) && (discard_rx == discard_rx_free)
                      && (ev_drop == ev_drop_free) && (ev_realign == ev_realign_free)
                      && (st_aligned == st_aligned_free);

  // every register of capture equal
  assign capture_agrees = `SAME(aligned) && `SAME(ref_armed) && `SAME(rx_armed) && `SAME(balance)
                       && `SAME(started) && `SAME(fill_bank) && `SAME(fill_addr) && `SAME(held)
                       && `SAME(stalled) && `SAME(flushed);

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
