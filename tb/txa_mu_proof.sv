// Step exponent proofs

// The fit sequencer changes seq_mu only in a cycle in which seq_start is high
module txa_fit_seq_mu_proof (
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
  input         read_data_valid,
  input  [31:0] read_data,
  input         eval_done
);

  wire        seq_start;
  wire [15:0] seq_mu;
  reg  [15:0] mu_before;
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
    .seq_start       (seq_start),
    .seq_mu          (seq_mu),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .eval_done       (eval_done)
  );

  always @(posedge clk) begin
    started <= 1'b1;
    mu_before <= seq_mu;
  end

  // start from reset
  always @* begin
    if (!started) assume (!rst_n);
  end

  // check the reset value and that seq_mu moves only with seq_start
  always @* begin
    if (!rst_n) assert (seq_mu == 16'h0);
    if (started && rst_n && seq_mu != mu_before) assert (seq_start);
  end

endmodule

// With that input, the order sequencer's pass-start latch of mu equals a
// register that loads start_mu in every cycle
module txa_order_seq_mu_proof (
  input       clk,
  input       rst_n,
  input       start,
  input       start_bank,
  input       start_adapt,
  input       start_clear,
  input [3:0] start_mu,
  input       error_valid
);

  wire [3:0] mu;
  reg  [3:0] mu_every_cycle;
  reg  [3:0] mu_before;
  reg        started = 1'b0;

  txa_order_seq u_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_bank  (start_bank),
    .start_adapt (start_adapt),
    .start_clear (start_clear),
    .start_mu    (start_mu),
    .error_valid (error_valid),
    .mu          (mu)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_every_cycle <= 4'h0;
    end else begin
      mu_every_cycle <= start_mu;
    end
  end

  always @(posedge clk) begin
    started <= 1'b1;
    mu_before <= start_mu;
  end

  // Start from reset. The input register holds 0 in reset and otherwise
  // changes only together with start, as the fit sequencer drives it.
  always @* begin
    if (!started) assume (!rst_n);
    if (!rst_n) assume (start_mu == 4'h0);
`ifndef FREE_MU
    if (started && rst_n && start_mu != mu_before) assume (start);
`endif
  end

  always @* begin
    assert (mu == mu_every_cycle);
  end

endmodule
