// Stream capture

module txa_capture
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // reference stream
  input  logic [2*SAMPLE_W-1:0] ref_tdata,
  input  logic                  ref_tlast,
  input  logic                  ref_tvalid,
  output logic                  ref_tready,

  // received stream
  input  logic [2*SAMPLE_W-1:0] rx_tdata,
  input  logic                  rx_tlast,
  input  logic                  rx_tvalid,
  output logic                  rx_tready,

  // configuration, SHIFT in its register layout
  input  logic                  cfg_enable,
  input  logic [15:0]           cfg_shift,

  // pairs to the basis generator and the received buffer
  output logic                  pair_valid,
  output logic                  pair_bank,
  output logic [ADDR_W-1:0]     pair_addr,
  output logic [2*SAMPLE_W-1:0] pair_x,
  output logic [2*SAMPLE_W-1:0] pair_y,
  output logic [4*SHIFT_W-1:0]  block_shift,

  // basis writes as they leave the generator
  input  logic                  bw_valid,
  input  logic [ADDR_W-1:0]     bw_addr,

  // pass start
  input  logic                  fit_ready,
  output logic                  start_request,
  output logic                  start_bank,
  output logic [4*SHIFT_W-1:0]  start_shift,

  // counters, events and status
  input  logic                  count_clear,
  output logic [31:0]           drop_count,
  output logic [31:0]           discard_ref,
  output logic [31:0]           discard_rx,
  output logic                  ev_drop,
  output logic                  ev_realign,
  output logic                  st_aligned
);

  localparam int BALANCE_W = 8;
  localparam logic signed [BALANCE_W-1:0] BALANCE_MAX = {1'b0, {(BALANCE_W - 1){1'b1}}};
  localparam logic signed [BALANCE_W-1:0] BALANCE_LIMIT = BALANCE_W'(ALIGN_LIMIT);

  logic                  ref_head_valid;
  logic [2*SAMPLE_W-1:0] ref_head_data;
  logic                  ref_head_last;
  logic                  ref_pop;
  logic                  rx_head_valid;
  logic [2*SAMPLE_W-1:0] rx_head_data;
  logic                  rx_head_last;
  logic                  rx_pop;

  logic                     aligned;
  logic                     ref_armed;
  logic                     rx_armed;
  logic signed [BALANCE_W-1:0] balance;
  logic signed [BALANCE_W-1:0] balance_next;
  logic                     started;
  logic                     pair_take;
  logic                     mismatch;
  logic                     ref_discard;
  logic                     rx_discard;
  logic                     ref_overtaken;
  logic                     rx_overtaken;
  logic                     ref_arming;
  logic                     rx_arming;
  logic                     ref_armed_next;
  logic                     rx_armed_next;
  logic                     resume;

  logic                  fill_bank;
  logic [ADDR_W-1:0]     fill_addr;
  logic                  held;
  logic                  stalled;
  logic                  flushed;
  logic                  drop;
  logic                  abandon;
  logic                  block_end;
  logic                  bank_free;
  logic                  last_written;
  logic [ADDR_W:0]       abandoned;
  logic [ADDR_W:0]       ref_discarded;
  logic [ADDR_W:0]       rx_discarded;
  logic                  count_change;
  logic                  count_clk;

  // add to a counter that saturates, after an optional clear
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic clear,
                                           input logic [ADDR_W:0] increment);
    logic [32:0] sum;
    sum = {1'b0, clear ? 32'd0 : count} + 33'(increment);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // skid buffers
  txa_skid_buffer u_ref_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tdata      (ref_tdata),
    .tlast      (ref_tlast),
    .tvalid     (ref_tvalid),
    .tready     (ref_tready),
    .head_valid (ref_head_valid),
    .head_data  (ref_head_data),
    .head_last  (ref_head_last),
    .pop        (ref_pop)
  );

  txa_skid_buffer u_rx_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tdata      (rx_tdata),
    .tlast      (rx_tlast),
    .tvalid     (rx_tvalid),
    .tready     (rx_tready),
    .head_valid (rx_head_valid),
    .head_data  (rx_head_data),
    .head_last  (rx_head_last),
    .pop        (rx_pop)
  );

  // pairing, and discards while realigning
  assign pair_take = aligned & ref_head_valid & rx_head_valid;
  assign mismatch = pair_take & (ref_head_last != rx_head_last);
  assign ref_discard = ~aligned & ~ref_armed & ref_head_valid;
  assign rx_discard = ~aligned & ~rx_armed & rx_head_valid;
  assign ref_pop = pair_take | ref_discard;
  assign rx_pop = pair_take | rx_discard;

  // Count reference discards minus received discards while realigning.
  // Beats and not cycles are counted, because at the full input rate an
  // armed stream's wait holds its source back.
  always_comb begin
    balance_next = balance;
    if (ref_discard && !rx_discard && balance != BALANCE_MAX) begin
      balance_next = balance + 1'b1;
    end else if (rx_discard && !ref_discard && balance != -BALANCE_MAX) begin
      balance_next = balance - 1'b1;
    end
  end

  // A stream that the other has passed by more than ALIGN_LIMIT beats can't
  // be at the frame end where the other stopped, so it neither arms nor
  // stays armed. Pairing resumes once both streams are armed.
  assign ref_overtaken = balance_next < -BALANCE_LIMIT;
  assign rx_overtaken = balance_next > BALANCE_LIMIT;
  assign ref_arming = ref_discard & ref_head_last & ~ref_overtaken;
  assign rx_arming = rx_discard & rx_head_last & ~rx_overtaken;
  assign ref_armed_next = (ref_armed & ~ref_overtaken) | ref_arming;
  assign rx_armed_next = (rx_armed & ~rx_overtaken) | rx_arming;
  assign resume = ~aligned & ref_armed_next & rx_armed_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      ref_armed <= 1'b0;
      rx_armed <= 1'b0;
      balance <= '0;
    end else if (mismatch) begin
      aligned <= 1'b0;
      ref_armed <= ref_head_last;
      rx_armed <= rx_head_last;
      balance <= '0;
    end else if (resume) begin
      aligned <= 1'b1;
      ref_armed <= 1'b0;
      rx_armed <= 1'b0;
      balance <= balance_next;
    end else if (!aligned) begin
      ref_armed <= ref_armed_next;
      rx_armed <= rx_armed_next;
      balance <= balance_next;
    end
  end

  assign st_aligned = aligned;

  // Realignment also begins when the core leaves reset. The flag marks the
  // first cycle after reset, since no register of the kit can reset to one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      ev_realign <= 1'b0;
    end else begin
      started <= 1'b1;
      ev_realign <= mismatch | ~started;
    end
  end

  // what becomes of a taken pair
  assign drop = pair_take & cfg_enable & stalled;
  assign abandon = mismatch & cfg_enable & ~stalled;
  assign pair_valid = pair_take & ~mismatch & cfg_enable & ~stalled;
  assign pair_bank = fill_bank;
  assign pair_addr = fill_addr;
  assign pair_x = ref_head_data;
  assign pair_y = rx_head_data;

  // block and buffer control
  assign block_end = pair_valid & (fill_addr == ADDR_W'(BLOCK_LEN - 1));
  assign bank_free = fit_ready & ~held;
  assign last_written = bw_valid & (bw_addr == ADDR_W'(BLOCK_LEN - 1));

  // Start a pass only once the generator has written the block's last
  // sample, so that no basis write reaches a buffer that a pass reads.
  assign start_request = fit_ready & flushed & (held | stalled);
  assign start_bank = fill_bank ^ held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_addr <= '0;
      held <= 1'b0;
      stalled <= 1'b0;
      flushed <= 1'b0;
      block_shift <= '0;
      start_shift <= '0;
    end else begin
      // start a pass on the full buffer, swapping if capture waited
      if (start_request) begin
        held <= 1'b0;
        flushed <= 1'b0;
        if (stalled) begin
          stalled <= 1'b0;
          fill_bank <= ~fill_bank;
        end
      end else if (last_written) begin
        flushed <= 1'b1;
      end

      // swap at once if the other buffer is free, else wait
      if (block_end) begin
        start_shift <= block_shift;
        if (bank_free) begin
          held <= 1'b1;
          fill_bank <= ~fill_bank;
        end else begin
          stalled <= 1'b1;
        end
      end

      // next address, restarting on a mismatch or while disabled
      if (!cfg_enable || abandon) begin
        fill_addr <= '0;
      end else if (pair_valid) begin
        fill_addr <= fill_addr + 1'b1;
      end

      // sample the shifts at the start of each block
      if (pair_valid && fill_addr == '0) begin
        block_shift <= {cfg_shift[14:12], cfg_shift[10:8], cfg_shift[6:4], cfg_shift[2:0]};
      end
    end
  end

  // count discards, a beat at a time while realigning and all pairs of an
  // abandoned block at once
  assign abandoned = {1'b0, fill_addr} + 1'b1;
  assign ref_discarded = abandon ? abandoned : (ADDR_W + 1)'(ref_discard);
  assign rx_discarded = abandon ? abandoned : (ADDR_W + 1)'(rx_discard);

  // The counters change only on a clear, a drop or a discard, so their
  // clock stops in every other cycle.
  assign count_change = count_clear | drop | abandon | ref_discard | rx_discard;

  txa_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_change),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      discard_ref <= '0;
      discard_rx <= '0;
    end else begin
      drop_count <= count_up(drop_count, count_clear, (ADDR_W + 1)'(drop));
      discard_ref <= count_up(discard_ref, count_clear, ref_discarded);
      discard_rx <= count_up(discard_rx, count_clear, rx_discarded);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop <= 1'b0;
    end else begin
      ev_drop <= drop;
    end
  end

  // at most one full buffer waits for the fit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(held && stalled));

  // an abandoned block never meets a discarded beat
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(abandon && (ref_discard || rx_discard)));

endmodule
