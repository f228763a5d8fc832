// Basis bank ownership proofs

// Capture, the basis generator and the fit sequencer drive one partition.
// While the fit sequencer is busy, no basis write for the bank of its pass
// reaches the partition's input register, and a pass starts only when the
// fit is ready. With BANK_RULE defined, that rule and the window of
// txa_bank_window_proof are taken as given, and the partition's order
// sequencer never sees a write to the bank that it reads.
module txa_bank_top_proof (
  input         clk,
  input         core_rst_n,
  input  [31:0] ref_tdata,
  input         ref_tlast,
  input         ref_tvalid,
  input  [31:0] rx_tdata,
  input         rx_tlast,
  input         rx_tvalid,
  input         cfg_enable,
  input  [15:0] cfg_shift,
  input         cfg_hold,
  input         cfg_adapt,
  input  [15:0] cfg_mu,
  input         cmd_clear_coef,
  input         cmd_clear_power,
  input         cmd_clear_count,
  input         read_data_valid,
  input         eval_done,
  input         err_valid,
  input  [15:0] err_re,
  input  [15:0] err_im
);

  wire          pair_valid;
  wire          pair_bank;
  wire [8:0]    pair_addr;
  wire [31:0]   pair_x;
  wire [11:0]   block_shift;
  wire          bw_valid;
  wire          bw_bank;
  wire [8:0]    bw_addr;
  wire [127:0]  bw_data;
  wire          fit_ready;
  wire          start_request;
  wire          start_bank;
  wire [11:0]   start_shift;
  wire          count_clear;
  wire          seq_start;
  wire          seq_bank;
  wire          seq_snap;
  wire [15:0]   seq_mu;
  wire          seq_adapt;
  wire          seq_clear;
  wire          busy;
  reg           busy_before = 1'b0;
  reg           bank_before = 1'b0;
  reg           started = 1'b0;
  reg           clock_before = 1'b0;
  reg           reset_seen = 1'b0;

  // the partition's write register and pass state, tied by the script
  wire          write_valid;
  wire          write_bank;
  wire          pass_running;
  wire          read_bank;

  // capture's buffer state and the generator's stages, tied by the script
  wire          fill_bank;
  wire [8:0]    fill_addr;
  wire          held;
  wire          stalled;
  wire          flushed;
  wire [5:1]    stage_valid;
  wire          stage_bank_1;
  wire          stage_bank_2;
  wire          stage_bank_3;
  wire          stage_bank_4;
  wire          stage_bank_5;
  wire [8:0]    stage_addr_1;
  wire [8:0]    stage_addr_2;
  wire [8:0]    stage_addr_3;
  wire [8:0]    stage_addr_4;
  wire [8:0]    stage_addr_5;
  reg           bw_valid_before = 1'b0;
  reg           bw_bank_before = 1'b0;

  txa_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tvalid    (ref_tvalid),
    .rx_tdata      (rx_tdata),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .cfg_enable    (cfg_enable),
    .cfg_shift     (cfg_shift),
    .pair_valid    (pair_valid),
    .pair_bank     (pair_bank),
    .pair_addr     (pair_addr),
    .pair_x        (pair_x),
    .block_shift   (block_shift),
    .bw_valid      (bw_valid),
    .bw_addr       (bw_addr),
    .fit_ready     (fit_ready),
    .start_request (start_request),
    .start_bank    (start_bank),
    .start_shift   (start_shift),
    .count_clear   (count_clear)
  );

  txa_basis_gen u_basis_gen (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .in_valid    (pair_valid),
    .in_bank     (pair_bank),
    .in_addr     (pair_addr),
    .in_x        (pair_x),
    .block_shift (block_shift),
    .bw_valid    (bw_valid),
    .bw_bank     (bw_bank),
    .bw_addr     (bw_addr),
    .bw_data     (bw_data)
  );

  txa_fit_seq u_fit_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_hold        (cfg_hold),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cmd_clear_coef  (cmd_clear_coef),
    .cmd_clear_power (cmd_clear_power),
    .cmd_clear_count (cmd_clear_count),
    .fit_ready       (fit_ready),
    .start_request   (start_request),
    .start_bank      (start_bank),
    .start_shift     (start_shift),
    .seq_start       (seq_start),
    .seq_bank        (seq_bank),
    .seq_snap        (seq_snap),
    .seq_mu          (seq_mu),
    .seq_adapt       (seq_adapt),
    .seq_clear       (seq_clear),
    .read_data_valid (read_data_valid),
    .read_data       (32'd0),
    .eval_done       (eval_done),
    .count_clear     (count_clear),
    .st_busy         (busy)
  );

  txa_order u_order (
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .bw_valid   (bw_valid),
    .bw_bank    (bw_bank),
    .bw_addr    (bw_addr),
    .bw_data    (bw_data[31:0]),
    .seq_start  (seq_start),
    .seq_bank   (seq_bank),
    .seq_snap   (seq_snap),
    .err_valid  (err_valid),
    .err_re     (err_re),
    .err_im     (err_im),
    .co_addr    (4'd0),
    .cfg_mu     (seq_mu[3:0]),
    .cfg_adapt  (seq_adapt),
    .cfg_clear  (seq_clear)
  );

  // keep the fit sequencer's state and the generator's output of the last cycle
  always @(posedge clk) begin
    busy_before <= busy;
    bank_before <= seq_bank;
    bw_valid_before <= bw_valid;
    bw_bank_before <= bw_bank;
  end

  // run the clock and start with the clock low
  always @($global_clock) begin
    started <= 1'b1;
    clock_before <= clk;
  end

  always @* begin
    if (started) assume (clk != clock_before);
    if (!started) assume (!clk);
  end

  // Hold the reset over the first rising edge, which the partition needs
  // to reset its own registers.
  always @(posedge clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  always @* begin
    if (!reset_seen) assume (!core_rst_n);
  end

`ifdef BANK_RULE
  // take the two rules as given and check the partition
  always @* begin
    if (reset_seen) begin
      assume (!(busy_before && write_valid && write_bank == bank_before));
      assume (!pass_running || (busy_before && read_bank == bank_before));
      assert (!(pass_running && write_valid && write_bank == read_bank));
    end
  end
`else
  // check that a pass starts only when the fit is ready, and that capture
  // keeps off the bank of a running pass
  always @* begin
    if (reset_seen) begin
      assert (!start_request || fit_ready);
      assert (!(busy_before && write_valid && write_bank == bank_before));
    end
  end

  // Index the writes in flight, stages 1 to 5 and the generator's output
  // as 6. A stale write is one for the bank that capture has left, and the
  // last write of a block has address 511.
  wire [6:1] entry_valid;
  wire [6:1] entry_bank;
  wire [6:1] entry_last;
  wire [6:1] entry_stale;
  wire [6:1] stale_last_behind;

  assign entry_valid = {bw_valid, stage_valid};
  assign entry_bank = {bw_bank, stage_bank_5, stage_bank_4, stage_bank_3, stage_bank_2, stage_bank_1};
  assign entry_last = entry_valid & {bw_addr == 9'd511, stage_addr_5 == 9'd511, stage_addr_4 == 9'd511,
                                     stage_addr_3 == 9'd511, stage_addr_2 == 9'd511, stage_addr_1 == 9'd511};
  assign entry_stale = entry_valid & (entry_bank ^ {6{fill_bank}});

  genvar position;
  for (position = 1; position <= 6; position = position + 1) begin : g_behind
    assign stale_last_behind[position] = |(entry_stale[position:1] & entry_last[position:1]);
  end

  // Helper invariants that make the rules inductive. The last write of the
  // block that capture has left is the newest stale one and moves one stage
  // a cycle, while capture takes at most one pair a cycle.
  integer first;
  integer second;

  always @* begin
    if (reset_seen && core_rst_n) begin
      assert (!(held && stalled));
      assert (!held || !busy);
      assert (!busy || fill_bank != seq_bank);
      assert (!busy || !(|(entry_valid & (entry_bank ^ {6{~seq_bank}}))));
      assert (!(|entry_stale) || held);
      assert (!flushed || !(|entry_last));
      assert (held || stalled || (!flushed && !(|entry_last)));
      assert (!held || flushed || (|(entry_stale & entry_last)));
      assert (!held || !(|(entry_last & ~entry_stale)));
      assert (!held || !(|(entry_stale & ~stale_last_behind)));
      assert (!held || !flushed || fill_addr <= 9'd7);
      assert (!stalled || flushed || (|entry_last));
      assert (!stalled || !flushed || !(|entry_valid));
      for (first = 1; first <= 6; first = first + 1) begin
        if (held && entry_last[first]) assert (fill_addr <= first);
        for (second = first + 1; second <= 6; second = second + 1) begin
          if (stalled && entry_last[second]) assert (!entry_valid[first]);
          if (entry_last[second]) assert (!entry_last[first]);
        end
      end
    end
    if (reset_seen && write_valid) begin
      assert (bw_valid_before && write_bank == bw_bank_before);
    end
  end
`endif

endmodule

// The order sequencer of a partition runs only while the fit sequencer was
// busy in the cycle before, on the same bank, with any start that comes
// when the fit is ready
module txa_bank_window_proof (
  input        clk,
  input        core_rst_n,
  input        cfg_hold,
  input        cfg_adapt,
  input [15:0] cfg_mu,
  input        cmd_clear_coef,
  input        cmd_clear_power,
  input        cmd_clear_count,
  input        start_request,
  input        start_bank,
  input [11:0] start_shift,
  input        read_data_valid,
  input        eval_done,
  input        bw_valid,
  input        bw_bank,
  input [8:0]  bw_addr,
  input [31:0] bw_data,
  input        err_valid,
  input [15:0] err_re,
  input [15:0] err_im
);

  wire        fit_ready;
  wire        seq_start;
  wire        seq_bank;
  wire        seq_snap;
  wire [15:0] seq_mu;
  wire        seq_adapt;
  wire        seq_clear;
  wire        busy;
  reg         busy_before = 1'b0;
  reg         bank_before = 1'b0;
  reg  [10:0] cycle_before = 11'd0;
  reg         reset_seen = 1'b0;

  // the fit sequencer's count and the partition's pass state, tied by the script
  wire [10:0] cycle;
  wire        pass_running;
  wire        read_bank;
  wire        partition_rst_n;
  wire        start_q;
  wire        bank_q;
  wire        filling;
  wire        step;
  wire [9:0]  index;

  txa_fit_seq u_fit_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_hold        (cfg_hold),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cmd_clear_coef  (cmd_clear_coef),
    .cmd_clear_power (cmd_clear_power),
    .cmd_clear_count (cmd_clear_count),
    .fit_ready       (fit_ready),
    .start_request   (start_request),
    .start_bank      (start_bank),
    .start_shift     (start_shift),
    .seq_start       (seq_start),
    .seq_bank        (seq_bank),
    .seq_snap        (seq_snap),
    .seq_mu          (seq_mu),
    .seq_adapt       (seq_adapt),
    .seq_clear       (seq_clear),
    .read_data_valid (read_data_valid),
    .read_data       (32'd0),
    .eval_done       (eval_done),
    .st_busy         (busy)
  );

  txa_order u_order (
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .bw_valid   (bw_valid),
    .bw_bank    (bw_bank),
    .bw_addr    (bw_addr),
    .bw_data    (bw_data),
    .seq_start  (seq_start),
    .seq_bank   (seq_bank),
    .seq_snap   (seq_snap),
    .err_valid  (err_valid),
    .err_re     (err_re),
    .err_im     (err_im),
    .co_addr    (4'd0),
    .cfg_mu     (seq_mu[3:0]),
    .cfg_adapt  (seq_adapt),
    .cfg_clear  (seq_clear)
  );

  always @(posedge clk) begin
    busy_before <= busy;
    bank_before <= seq_bank;
    cycle_before <= cycle;
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  // start in reset, and start a pass only when the fit is ready
  always @* begin
    if (!reset_seen) assume (!core_rst_n);
    assume (!start_request || fit_ready);
  end

  // The last read step of a pass comes in cycle 1028 of the fit sequencer's
  // count, and its pass ends after cycle 1035. The shorter window must fail.
`ifdef SHORT_WINDOW
  localparam [10:0] LAST_RUNNING = 11'd1026;
`else
  localparam [10:0] LAST_RUNNING = 11'd1027;
`endif

  // Helper invariants that make the window inductive. The pass starts in
  // the partition two cycles after seq_start, reads TAPS samples one a
  // cycle, and then steps every two cycles.
  always @* begin
    if (reset_seen && core_rst_n && partition_rst_n) begin
      if (seq_start) assert (busy && cycle == 11'd0);
      if (start_q) assert (busy && cycle == 11'd1 && bank_q == seq_bank);
      if (filling) assert (pass_running && step && index <= 10'd2 && cycle == {1'b0, index} + 11'd2);
      if (pass_running && !filling) assert (index >= 10'd3 && index <= 10'd514 && cycle == {index, 1'b0} - {10'd0, !step});
      if (step) assert (pass_running);
      if (pass_running) assert (busy && read_bank == seq_bank);
      if (busy) assert (cycle <= 11'd1035);
      if (busy && cycle != 11'd0) assert (busy_before && cycle_before == cycle - 11'd1 && bank_before == seq_bank);
    end
  end

  always @* begin
    if (reset_seen && pass_running) begin
      assert (busy_before);
      assert (read_bank == bank_before);
      assert (cycle_before <= LAST_RUNNING);
    end
  end

endmodule
