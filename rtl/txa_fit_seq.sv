// Fit sequencer

module txa_fit_seq
  import berm_txa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // configuration, MU in its register layout
  input  logic                         cfg_hold,
  input  logic                         cfg_adapt,
  input  logic [15:0]                  cfg_mu,

  // commands, one cycle each
  input  logic                         cmd_clear_coef,
  input  logic                         cmd_clear_power,
  input  logic                         cmd_clear_count,

  // pass start from capture
  output logic                         fit_ready,
  input  logic                         start_request,
  input  logic                         start_bank,
  input  logic [4*SHIFT_W-1:0]         start_shift,

  // pass control to the partitions
  output logic                         seq_start,
  output logic                         seq_bank,
  output logic                         seq_snap,
  output logic [15:0]                  seq_mu,
  output logic                         seq_adapt,
  output logic                         seq_clear,

  // received sample reads
  output logic                         read_valid,
  output logic [ADDR_W-1:0]            read_addr,
  input  logic                         read_data_valid,
  input  logic [2*SAMPLE_W-1:0]        read_data,

  // received sample at the error path
  output logic                         y_valid,
  output logic [SAMPLE_W-1:0]          y_re,
  output logic [SAMPLE_W-1:0]          y_im,

  // power sums
  output logic                         power_clear,
  output logic                         power_publish,

  // model evaluator
  output logic                         eval_start,
  output logic [15:0]                  eval_shift,
  input  logic                         eval_done,

  // counters, events and status
  output logic                         count_clear,
  output logic [31:0]                  pass_count,
  output logic [31:0]                  fit_cycles,
  output logic                         ev_pass,
  output logic                         ev_held,
  output logic                         st_busy,
  output logic                         st_held
);

  // Cycle numbers of the pass, counted from the cycle in which seq_start is
  // high. The first predicted sample is TAPS-1, predicted in cycle
  // P(n) = 2n - TAPS + 6. Its received sample is read so that it stands
  // in y_re/y_im in cycle P(n) + 4.
  localparam int LAST_WRITE = 1037 - TAPS;
  localparam int FIRST_READ = TAPS + 4;
  localparam int LAST_READ = 1028 - TAPS;
  localparam int SNAP_TO_EVAL = 6;
  localparam int CYCLE_W = 11;

  logic [CYCLE_W-1:0]        cycle;
  logic                      busy;
  logic                      last_write;
  logic                      pass_end;
  logic                      publish;
  logic                      read_next;
  logic [4*SHIFT_W-1:0]      pass_shift;
  logic [4*SHIFT_W-1:0]      published_shift;
  logic                      clear_coef_pending;
  logic                      clear_power_pending;
  logic                      clear_count_pending;
  logic                      hold_armed;
  logic                      held;
  logic [SNAP_TO_EVAL-2:0]   snap_delay;

  // Count the pass, and stay busy through the snapshot pulse, so that the
  // next pass starts two cycles after it at the earliest and its clear
  // never reaches the snapshot.
  assign fit_ready = ~busy;
  assign last_write = busy & (cycle == CYCLE_W'(LAST_WRITE));
  assign pass_end = busy & (cycle == CYCLE_W'(LAST_WRITE + 1));
  assign publish = last_write & ~held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (start_request) begin
      busy <= 1'b1;
      cycle <= '0;
    end else if (busy) begin
      if (pass_end) begin
        busy <= 1'b0;
      end
      cycle <= cycle + 1'b1;
    end
  end

  assign st_busy = busy;

  // sample the settings of the pass with its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      seq_bank <= 1'b0;
      seq_mu <= '0;
      seq_adapt <= 1'b0;
      seq_clear <= 1'b0;
      pass_shift <= '0;
    end else begin
      seq_start <= start_request;
      if (start_request) begin
        seq_bank <= start_bank;
        seq_mu <= cfg_mu;
        seq_adapt <= cfg_adapt;
        seq_clear <= clear_coef_pending | cmd_clear_coef;
        pass_shift <= start_shift;
      end
    end
  end

  // Hold CLEAR_COEF for the next pass start. Hold CLEAR_POWER and
  // CLEAR_COUNT while a pass runs, and apply them as soon as the fit is idle,
  // which is cycle 0 of the next pass at the latest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_coef_pending <= 1'b0;
      clear_power_pending <= 1'b0;
      clear_count_pending <= 1'b0;
      power_clear <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      clear_coef_pending <= ~start_request & (clear_coef_pending | cmd_clear_coef);
      clear_power_pending <= busy & (clear_power_pending | cmd_clear_power);
      clear_count_pending <= busy & (clear_count_pending | cmd_clear_count);
      power_clear <= ~busy & (clear_power_pending | cmd_clear_power);
      count_clear <= ~busy & (clear_count_pending | cmd_clear_count);
    end
  end

  // received sample reads, one every two cycles
  assign read_next = busy
                   & (cycle >= CYCLE_W'(FIRST_READ))
                   & (cycle <= CYCLE_W'(LAST_READ))
                   & (cycle[0] == FIRST_READ[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
    end else begin
      read_valid <= read_next;
      if (start_request) begin
        read_addr <= ADDR_W'(TAPS - 1);
      end else if (read_valid) begin
        read_addr <= read_addr + 1'b1;
      end
    end
  end

  // received sample register at the error path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_re <= '0;
      y_im <= '0;
    end else begin
      y_valid <= read_data_valid;
      if (read_data_valid) begin
        y_re <= read_data[2*SAMPLE_W-1:SAMPLE_W];
        y_im <= read_data[SAMPLE_W-1:0];
      end
    end
  end

  // pass end: snapshot, power results, counters and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_snap <= 1'b0;
      ev_pass <= 1'b0;
      pass_count <= '0;
      fit_cycles <= '0;
      published_shift <= '0;
    end else begin
      seq_snap <= publish;
      ev_pass <= last_write;
      if (count_clear) begin
        pass_count <= '0;
      end else if (last_write) begin
        pass_count <= pass_count + 1'b1;
      end
      if (publish) begin
        fit_cycles <= 32'(cycle) + 1'b1;
        published_shift <= pass_shift;
      end
    end
  end

  // the power results publish with the snapshot
  assign power_publish = seq_snap;

  // Start the evaluator once the partitions have copied their snapshots and
  // their coefficient sums have settled at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_delay <= '0;
      eval_start <= 1'b0;
    end else begin
      snap_delay <= {snap_delay[SNAP_TO_EVAL-3:0], seq_snap};
      eval_start <= snap_delay[SNAP_TO_EVAL-2];
    end
  end

  for (genvar order = 0; order < 4; order++) begin : g_shift
    assign eval_shift[4*order +: 4] = {1'b0, published_shift[SHIFT_W*order +: SHIFT_W]};
  end

  // Freeze after the set that the first pass end under HOLD publishes,
  // once its curves are written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_armed <= 1'b0;
      held <= 1'b0;
      ev_held <= 1'b0;
    end else begin
      ev_held <= hold_armed & eval_done & cfg_hold;
      if (!cfg_hold) begin
        hold_armed <= 1'b0;
        held <= 1'b0;
      end else if (publish) begin
        hold_armed <= 1'b1;
      end else if (hold_armed && eval_done) begin
        hold_armed <= 1'b0;
        held <= 1'b1;
      end
    end
  end

  assign st_held = held;

  // a pass starts only when the fit is idle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start_request |-> !busy);

endmodule
