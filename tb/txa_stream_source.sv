// AXI4-Stream source and monitor

`timescale 1ns/1ps

module txa_stream_source
  import txa_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_cycle,
  output logic [31:0] tdata,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  // queued beats
  int queue_index[$];
  logic [31:0] queue_data[$];
  bit queue_last[$];
  longint queue_not_before[$];

  // accepted beats
  int taken_index[$];
  longint taken_cycle[$];
  bit taken_last[$];
  int taken = 0;

  // tready history
  longint ready_low_cycles = 0;
  longint last_ready_high = -1;
  int reset_errors = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit reset_seen = 1'b0;

  bit go = 1'b0;
  longint unsigned junk_state = 64'h0123_4567_89AB_CDEF;
  string name = "stream";

  initial begin
    tdata = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  function automatic void push(input int index, input logic [31:0] data, input bit last,
                               input longint not_before);
    queue_index.push_back(index);
    queue_data.push_back(data);
    queue_last.push_back(last);
    queue_not_before.push_back(not_before);
  endfunction

  function automatic int pending();
    return queue_index.size();
  endfunction

  function automatic void flush();
    if (tvalid) begin
      while (queue_index.size() > 1) begin
        void'(queue_index.pop_back());
        void'(queue_data.pop_back());
        void'(queue_last.pop_back());
        void'(queue_not_before.pop_back());
      end
    end else begin
      queue_index.delete();
      queue_data.delete();
      queue_last.delete();
      queue_not_before.delete();
    end
  endfunction

  // Index presented now, or -1
  function automatic int head_index();
    if (!tvalid) return -1;
    return queue_index[0];
  endfunction

  // Drive the head beat; tready after this edge decides the next handshake
  always @(posedge clk) begin
    #(DRIVE_POINT);
    if (go) begin
      taken_index.push_back(queue_index[0]);
      taken_cycle.push_back(core_cycle);
      taken_last.push_back(queue_last[0]);
      taken++;
      void'(queue_index.pop_front());
      void'(queue_data.pop_front());
      void'(queue_last.pop_front());
      void'(queue_not_before.pop_front());
    end
    if (queue_index.size() > 0 && (tvalid && !go || queue_not_before[0] <= core_cycle)) begin
      tvalid = 1'b1;
      tdata = queue_data[0];
      tlast = queue_last[0];
    end else begin
      tvalid = 1'b0;
      junk_state = junk_state * 64'd6364136223846793005 + 64'd1;
      tdata = junk_state[63:32];
      tlast = junk_state[31];
    end
    go = tvalid && (tready === 1'b1);
  end

  // Check tready against the core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      reset_seen = 1'b1;
    end else begin
      if (high_edges < 1000) high_edges = high_edges + 1;
    end
    #(MONITOR_POINT);
    if (reset_seen && low_edges >= 2 && high_edges <= 2 && tready !== 1'b0) begin
      reset_errors++;
      $display("FAIL %s_tready: high at core cycle %0d, %0d edges into core reset, %0d after it",
               name, core_cycle, low_edges, high_edges);
    end
    if (reset_seen && low_edges >= 2 && high_edges == 3) begin
      if (tready !== 1'b1) begin
        reset_errors++;
        $display("FAIL %s_tready: still low at the third edge after core reset, core cycle %0d",
                 name, core_cycle);
      end
      low_edges = 0;
    end
    if (tready === 1'b1) last_ready_high = core_cycle;
    else if (reset_seen && low_edges == 0 && high_edges > 3) ready_low_cycles++;
  end

endmodule
