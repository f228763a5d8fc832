// Order sequencer

module txa_order_seq
  import berm_txa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // pass start and its settings, from the input registers
  input  logic              start,
  input  logic              start_bank,
  input  logic              start_adapt,
  input  logic              start_clear,
  input  logic [MU_W-1:0]   start_mu,
  input  logic              error_valid,

  // basis reads
  output logic              read_valid,
  output logic              read_bank,
  output logic [ADDR_W-1:0] read_addr,
  output logic              shift,

  // tap schedule
  output logic              predict,
  output logic              update,
  output logic              product_load,
  output logic              sum_load,
  output logic              coef_write,
  output logic              coef_clear,
  output logic [MU_W-1:0]   mu
);

  localparam int FIRST_PREDICTED = TAPS - 1;
  localparam int LAST_STEP = BLOCK_LEN + 2;

  logic                     running;
  logic                     filling;
  logic                     step;
  logic [ADDR_W:0]          index;
  logic                     fill_done;
  logic                     last_step;
  logic                     predicted;
  logic                     access;
  logic [1:0]               predict_delay;
  logic                     adapt;
  logic                     predict_stage2;
  logic                     update_stage2;

  // step through the block, TAPS samples one a cycle and then one every two cycles
  // Three steps past the block read nothing. They keep the delay line
  // moving, so that the last updates find phi(n-m) at entry m+3.
  assign fill_done = step & (index == FIRST_PREDICTED[ADDR_W:0]);
  assign last_step = step & (index == LAST_STEP[ADDR_W:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      filling <= 1'b0;
      step <= 1'b0;
      index <= '0;
    end else if (start) begin
      running <= 1'b1;
      filling <= 1'b1;
      step <= 1'b1;
      index <= '0;
    end else if (running) begin
      if (step) begin
        index <= index + 1'b1;
      end
      if (fill_done) begin
        filling <= 1'b0;
      end
      if (last_step) begin
        running <= 1'b0;
        step <= 1'b0;
      end else if (filling && !fill_done) begin
        step <= 1'b1;
      end else begin
        step <= ~step;
      end
    end
  end

  assign read_valid = step & ~index[ADDR_W];
  assign read_addr = index[ADDR_W-1:0];

  // latch the settings of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      adapt <= 1'b0;
      mu <= '0;
    end else if (start) begin
      read_bank <= start_bank;
      adapt <= start_adapt;
      mu <= start_mu;
    end
  end

  assign coef_clear = start & start_clear;

  // predict three cycles after the read step, update when the error arrives
  assign predicted = step & ~index[ADDR_W] & (index >= FIRST_PREDICTED[ADDR_W:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      shift <= 1'b0;
      predict_delay <= '0;
      predict <= 1'b0;
      update <= 1'b0;
      predict_stage2 <= 1'b0;
      update_stage2 <= 1'b0;
      sum_load <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      access <= step;
      shift <= access;
      predict_delay <= {predict_delay[0], predicted};
      predict <= predict_delay[1];
      update <= error_valid & adapt;
      predict_stage2 <= predict;
      update_stage2 <= update;
      sum_load <= predict_stage2;
      coef_write <= update_stage2;
    end
  end

  assign product_load = predict_stage2 | update_stage2;

  // check that a pass starts only when the last one is over
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> !running);

  // check that e(n) arrives six cycles after its prediction, so that U = P + 7
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) error_valid == $past(predict, 6));

  // check that prediction and update alternate
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(predict && update));

endmodule
