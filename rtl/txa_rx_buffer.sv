// Received sample buffers

module txa_rx_buffer
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // writes from capture, registered here
  input  logic                  write_valid,
  input  logic                  write_bank,
  input  logic [ADDR_W-1:0]     write_addr,
  input  logic [2*SAMPLE_W-1:0] write_data,

  // reads from the fit sequencer's address register
  input  logic                  read_valid,
  input  logic                  read_bank,
  input  logic [ADDR_W-1:0]     read_addr,

  // read data, two cycles after the address
  output logic                  data_valid,
  output logic [2*SAMPLE_W-1:0] data
);

  localparam int RAMS = 4;

  logic                              write_valid_q;
  logic                              write_bank_q;
  logic [ADDR_W-1:0]                 write_addr_q;
  logic [2*SAMPLE_W-1:0]             write_data_q;
  logic                              write_clk;
  logic [RAMS-1:0]                   write_hit;
  logic [RAMS-1:0]                   read_hit;
  logic [RAMS-1:0][2*SAMPLE_W-1:0]   ram_data;
  logic [RAMS-1:0][2*SAMPLE_W-1:0]   read_q;
  logic [1:0]                        access_valid;
  logic [1:0][1:0]                   access_select;

  // write register, clocked only when capture writes
  txa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_bank_q <= write_bank;
      write_addr_q <= write_addr;
      write_data_q <= write_data;
    end
  end

  // two banks of two macros, lower and upper half of the block
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int INDEX = 2 * bank + half;

      assign write_hit[INDEX] = write_valid_q & (write_bank_q == bank[0]) & (write_addr_q[ADDR_W-1] == half[0]);
      assign read_hit[INDEX] = read_valid & (read_bank == bank[0]) & (read_addr[ADDR_W-1] == half[0]);

      txa_sram_256x32 u_ram (
        .clk    (clk),
        .enable (write_hit[INDEX] | read_hit[INDEX]),
        .write  (write_hit[INDEX]),
        .addr   (write_hit[INDEX] ? write_addr_q[RAM_ADDR_W-1:0] : read_addr[RAM_ADDR_W-1:0]),
        .wdata  (write_data_q),
        .rdata  (ram_data[INDEX])
      );

      // Take the macro's output into a register at its pins on every
      // cycle, with no logic in front, because its access uses most of
      // the period.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_q[INDEX] <= '0;
        end else begin
          read_q[INDEX] <= ram_data[INDEX];
        end
      end
    end
  end

  // follow each read to its register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= '0;
      access_select <= '0;
    end else begin
      access_valid <= {access_valid[0], read_valid};
      access_select <= {access_select[0], {read_bank, read_addr[ADDR_W-1]}};
    end
  end

  assign data_valid = access_valid[1];
  assign data = read_q[access_select[1]];

  // a bank is never written while a pass reads it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_valid_q && read_valid && write_bank_q == read_bank));

endmodule
