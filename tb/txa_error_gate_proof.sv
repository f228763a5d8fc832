// Error operand gate proofs

// The top's error broadcast register is never high in two cycles in a row,
// with any input to the fit sequencer, the received buffer and the error path
module txa_error_spacing_proof (
  input         clk,
  input         rst_n,
  input         cfg_hold,
  input         cfg_adapt,
  input  [15:0] cfg_mu,
  input         cmd_clear_coef,
  input         cmd_clear_power,
  input         cmd_clear_count,
  input         start_request,
  input         start_bank,
  input  [11:0] start_shift,
  input         eval_done,
  input         write_valid,
  input         write_bank,
  input  [8:0]  write_addr,
  input  [31:0] write_data,
  input  [3:0]  pp_valid,
  input  [19:0] pp_re,
  input  [19:0] pp_im
);

  wire        seq_bank;
  wire        read_valid;
  wire [8:0]  read_addr;
  wire        read_data_valid;
  wire [31:0] read_data;
  wire        y_valid;
  wire [15:0] y_re;
  wire [15:0] y_im;
  wire        err_valid;
  reg         err_valid_before;
  reg         started = 1'b0;

  txa_fit_seq u_fit_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_hold        (cfg_hold),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cmd_clear_coef  (cmd_clear_coef),
    .cmd_clear_power (cmd_clear_power),
    .cmd_clear_count (cmd_clear_count),
    .start_request   (start_request),
    .start_bank      (start_bank),
    .start_shift     (start_shift),
    .seq_bank        (seq_bank),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .y_valid         (y_valid),
    .y_re            (y_re),
    .y_im            (y_im),
    .eval_done       (eval_done)
  );

  txa_rx_buffer u_rx_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_bank   (seq_bank),
    .read_addr   (read_addr),
    .data_valid  (read_data_valid),
    .data        (read_data)
  );

  txa_error_path u_error_path (
    .core_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .pp_valid1 (pp_valid[0]),
    .pp_re1    (pp_re),
    .pp_im1    (pp_im),
    .pp_valid3 (pp_valid[1]),
    .pp_re3    (pp_re),
    .pp_im3    (pp_im),
    .pp_valid5 (pp_valid[2]),
    .pp_re5    (pp_re),
    .pp_im5    (pp_im),
    .pp_valid7 (pp_valid[3]),
    .pp_re7    (pp_re),
    .pp_im7    (pp_im),
    .y_valid   (y_valid),
    .y_re      (y_re),
    .y_im      (y_im),
    .err_valid (err_valid)
  );

  always @(posedge clk) begin
    started <= 1'b1;
    err_valid_before <= err_valid;
  end

  // start from reset
  always @* begin
    if (!started) assume (!rst_n);
  end

  // check that an error stays two cycles at least in the partition's input register
  always @* begin
    if (started) assert (!(err_valid && err_valid_before));
  end

endmodule

// With that input, the error operand that tap 1 of the partition multiplies
// in an update equals that of a copy whose error gate the proof script
// clocks on the inverted clock. Both clock edges are modelled.
module txa_error_gate_proof (
  input         clk,
  input         core_rst_n,
  input         seq_start,
  input         seq_bank,
  input         seq_snap,
  input  [3:0]  cfg_mu,
  input         cfg_adapt,
  input         cfg_clear,
  input         bw_valid,
  input         bw_bank,
  input  [8:0]  bw_addr,
  input  [31:0] bw_data,
  input  [3:0]  co_addr,
  input         error_next,
  input  [15:0] error_next_re,
  input  [15:0] error_next_im
);

  reg        err_valid;
  reg [15:0] err_re;
  reg [15:0] err_im;
  reg        started = 1'b0;
  reg        clock_before = 1'b0;
  reg        reset_seen = 1'b0;

  // tap 1's schedule and error operand in both copies, tied by the script
  wire        update;
  wire [15:0] operand_re;
  wire [15:0] operand_im;
  wire [15:0] operand_re_changed;
  wire [15:0] operand_im_changed;

  // the top's error broadcast register
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      err_valid <= 1'b0;
      err_re <= 16'd0;
      err_im <= 16'd0;
    end else begin
      err_valid <= error_next;
      err_re <= error_next_re;
      err_im <= error_next_im;
    end
  end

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
    .co_addr    (co_addr),
    .cfg_mu     (cfg_mu),
    .cfg_adapt  (cfg_adapt),
    .cfg_clear  (cfg_clear)
  );

  txa_order_changed u_changed (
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
    .co_addr    (co_addr),
    .cfg_mu     (cfg_mu),
    .cfg_adapt  (cfg_adapt),
    .cfg_clear  (cfg_clear)
  );

  // run the clock and start with the clock low
  always @($global_clock) begin
    started <= 1'b1;
    clock_before <= clk;
  end

  always @* begin
    if (started) assume (clk != clock_before);
    if (!started) assume (!clk);
  end

  // Hold the reset over the first rising edge. The partition retimes it in a
  // register without reset, so both copies are reset only after that edge.
  always @(posedge clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  always @* begin
    if (!reset_seen) assume (!core_rst_n);
  end

  // take the input that the top gives
`ifndef FREE_ERROR
  always @* begin
    assume (!(error_next && err_valid));
  end
`endif

  // check the operand at every rising edge of an update
  always @(posedge clk) begin
    if (reset_seen && update) begin
      assert (operand_re == operand_re_changed);
      assert (operand_im == operand_im_changed);
    end
  end

endmodule
