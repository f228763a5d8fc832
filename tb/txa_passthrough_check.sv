// Front-end pass-through driver and checker

`timescale 1ns/1ps

module txa_passthrough_check
  import txa_tb_pkg::*;
(
  input  logic         fe_clk,
  input  logic         fe_rst_n,
  output logic [127:0] fe_in_data,
  output logic         fe_in_valid,
  input  logic         fe_clk_out,
  input  logic [127:0] fe_out_data,
  input  logic         fe_out_valid
);

  longint unsigned state = 64'h243F_6A88_85A3_08D3;
  longint edges = 0;
  longint out_edges = 0;
  longint checked = 0;
  int errors = 0;
  int valid_percent = 70;

  // expected stages and reset synchronizer
  logic [127:0] stage_data[2];
  logic stage_valid[2];
  logic sync_first = 1'b1;
  logic sync_second = 1'b1;
  logic sync_previous;
  bit reset_acted = 1'b0;

  initial begin
    fe_in_data = '0;
    fe_in_valid = 1'b0;
    stage_data[0] = '0;
    stage_data[1] = '0;
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
  end

  function automatic logic [63:0] random_word();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic void set_seed(input longint unsigned seed);
    state = seed ^ 64'h243F_6A88_85A3_08D3;
    if (state == 0) state = 1;
  endfunction

  always @(posedge fe_clk_out) out_edges = out_edges + 1;

  always @(posedge fe_clk) begin
    edges = edges + 1;

    // advance the expected stages with the inputs before this edge
    sync_previous = sync_second;
    sync_second = sync_first;
    sync_first = fe_rst_n;
    if (!sync_second) reset_acted = 1'b1;
    if (!sync_second || !sync_previous) begin
      stage_data[1] = '0;
      stage_valid[1] = 1'b0;
      stage_data[0] = '0;
      stage_valid[0] = 1'b0;
    end else begin
      stage_data[1] = stage_data[0];
      stage_valid[1] = stage_valid[0];
      stage_data[0] = fe_in_data;
      stage_valid[0] = fe_in_valid;
    end

    // compare the outputs
    #(MONITOR_POINT);
    if (reset_acted) begin
      checked = checked + 1;
      if (fe_out_valid !== stage_valid[1] || fe_out_data !== stage_data[1]) begin
        errors++;
        if (errors <= 5)
          $display("FAIL passthrough: fe edge %0d: out valid %b data %h, expected valid %b data %h",
                   edges, fe_out_valid, fe_out_data, stage_valid[1], stage_data[1]);
      end
    end

    // drive the next inputs
    #(DRIVE_POINT - MONITOR_POINT);
    fe_in_data = {random_word(), random_word()};
    fe_in_valid = (random_word() % 100) < valid_percent;
  end

endmodule
