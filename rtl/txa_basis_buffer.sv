// Basis buffers and tap delay line

module txa_basis_buffer
  import berm_txa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // capture side
  input  logic                               write_valid,
  input  logic                               write_bank,
  input  logic [ADDR_W-1:0]                  write_addr,
  input  logic [2*SAMPLE_W-1:0]              write_data,

  // fit side
  input  logic                               read_valid,
  input  logic                               read_bank,
  input  logic [ADDR_W-1:0]                  read_addr,
  input  logic                               shift,
  output logic [TAPS+2:0][2*SAMPLE_W-1:0]    basis_line
);

  localparam int RAMS = 4;

  logic [1:0]                        bank_write;
  logic [1:0][RAM_ADDR_W-1:0]        bank_addr;
  logic [RAMS-1:0]                   write_hit;
  logic [RAMS-1:0]                   read_hit;
  logic [RAMS-1:0]                   read_taken;
  logic [RAMS-1:0]                   read_clk;
  logic [RAMS-1:0][2*SAMPLE_W-1:0]   ram_data;
  logic [RAMS-1:0][2*SAMPLE_W-1:0]   read_q;
  logic [1:0]                        select_access;
  logic [1:0]                        select_head;
  logic                              line_clk;

  // split each bank into a macro for the lower and one for the upper half
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_valid & (write_bank == bank[0]);
    assign bank_addr[bank] = bank_write[bank] ? write_addr[RAM_ADDR_W-1:0] : read_addr[RAM_ADDR_W-1:0];

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int INDEX = 2 * bank + half;

      assign write_hit[INDEX] = bank_write[bank] & (write_addr[ADDR_W-1] == half[0]);
      assign read_hit[INDEX] = read_valid & (read_bank == bank[0]) & (read_addr[ADDR_W-1] == half[0]);

      txa_sram_256x32 u_ram (
        .clk    (clk),
        .enable (write_hit[INDEX] | read_hit[INDEX]),
        .write  (write_hit[INDEX]),
        .addr   (bank_addr[bank]),
        .wdata  (write_data),
        .rdata  (ram_data[INDEX])
      );

      // capture the read data at the macro pins
      txa_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_taken[INDEX]),
        .test_enable (scan_en),
        .gated_clk   (read_clk[INDEX])
      );

      logic [2*SAMPLE_W-1:0] read_hold;

      always_ff @(posedge read_clk[INDEX] or negedge rst_n) begin
        if (!rst_n) begin
          read_hold <= '0;
        end else begin
          read_hold <= ram_data[INDEX];
        end
      end

      assign read_q[INDEX] = read_hold;
    end
  end

  // track which macro each read came from
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= '0;
      select_access <= '0;
      select_head <= '0;
    end else begin
      read_taken <= read_hit;
      select_access <= {read_bank, read_addr[ADDR_W-1]};
      select_head <= select_access;
    end
  end

  // shift phi(n) into the head of the tap delay line
  txa_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_line <= '0;
    end else begin
      basis_line <= {basis_line[TAPS+1:0], read_q[select_head]};
    end
  end

  // check that capture never writes the bank that the pass reads
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_valid && write_valid && (read_bank == write_bank)));

endmodule
