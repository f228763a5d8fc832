// Stream skid buffer

module txa_skid_buffer
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // stream port
  input  logic [2*SAMPLE_W-1:0] tdata,
  input  logic                  tlast,
  input  logic                  tvalid,
  output logic                  tready,

  // oldest beat
  output logic                  head_valid,
  output logic [2*SAMPLE_W-1:0] head_data,
  output logic                  head_last,
  input  logic                  pop
);

  localparam int PTR_W = $clog2(SKID_DEPTH);
  localparam int COUNT_W = $clog2(SKID_DEPTH + 2);

  logic                                in_valid;
  logic [2*SAMPLE_W-1:0]               in_data;
  logic                                in_last;
  logic [SKID_DEPTH-1:0][2*SAMPLE_W:0] entry;
  logic [PTR_W-1:0]                    write_ptr;
  logic [PTR_W-1:0]                    read_ptr;
  logic [COUNT_W-1:0]                  count;
  logic [COUNT_W-1:0]                  count_next;
  logic                                buffered;
  logic                                accept;
  logic                                bypass;
  logic                                push;
  logic                                in_valid_next;
  logic                                entry_clk;

  // advance a pointer around the buffer
  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(SKID_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // The boundary register holds a beat until the buffer has room, and an
  // empty buffer hands it straight to pairing. A leading stream can then
  // hold SKID_DEPTH + 1 beats, and the other stream's beat pairs one cycle
  // sooner.
  assign accept = tvalid & tready;
  assign buffered = (count != '0);
  assign bypass = pop & ~buffered;
  assign push = in_valid & ~bypass & ((count != COUNT_W'(SKID_DEPTH)) | pop);
  assign in_valid_next = accept | (in_valid & ~bypass & ~push);

  // boundary register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_last <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      if (accept) begin
        in_data <= tdata;
        in_last <= tlast;
      end
    end
  end

  // Buffer entries. Aligned streams bypass the buffer, so its entries are
  // clocked only in the cycles that push a beat.
  txa_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry[write_ptr] <= {in_last, in_data};
    end
  end

  // pointers and fill level
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop & buffered);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop && buffered) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= count_next;
    end
  end

  // Offer a beat only if the boundary register will be free to take it,
  // whatever pairing does meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= ((COUNT_W + 1)'(count_next) + (COUNT_W + 1)'(in_valid_next)) <= (COUNT_W + 1)'(SKID_DEPTH);
    end
  end

  // oldest beat
  assign head_valid = buffered | in_valid;
  assign head_data = buffered ? entry[read_ptr][2*SAMPLE_W-1:0] : in_data;
  assign head_last = buffered ? entry[read_ptr][2*SAMPLE_W] : in_last;

  // never pop an empty buffer, nor take a beat with nowhere to go
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> !(in_valid && !bypass && !push));

endmodule
