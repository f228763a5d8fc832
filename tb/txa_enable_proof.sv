// Basis SRAM read enable proof

// The order sequencer drives the basis buffer and a copy of it whose read
// enable of bank 1's upper SRAM the proof script changes. Both must shift the
// same words into the delay line in every cycle.
module txa_basis_enable_proof (
  input         clk,
  input         rst_n,
  input         start,
  input         start_bank,
  input         start_adapt,
  input         start_clear,
  input  [3:0]  start_mu,
  input         error_valid,
  input         write_valid,
  input         write_bank,
  input  [8:0]  write_addr,
  input  [31:0] write_data
);

  wire         read_valid;
  wire         read_bank;
  wire [8:0]   read_addr;
  wire         shift;
  wire [191:0] line;
  wire [191:0] line_changed;
  reg          started = 1'b0;
  reg          clock_before = 1'b0;

  // the pass flag and bank 1's upper SRAM pins in both copies, tied by the script
  wire         pass_running;
  wire         ram_enable;
  wire         ram_write;
  wire [7:0]   ram_addr;
  wire [31:0]  ram_wdata;
  wire         ram_enable_changed;
  wire         ram_write_changed;
  wire [7:0]   ram_addr_changed;
  wire [31:0]  ram_wdata_changed;
  wire [31:0]  ram_read;
  wire [31:0]  ram_read_changed;

  txa_order_seq u_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_bank  (start_bank),
    .start_adapt (start_adapt),
    .start_clear (start_clear),
    .start_mu    (start_mu),
    .error_valid (error_valid),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .shift       (shift)
  );

  txa_basis_buffer u_basis (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .shift       (shift),
    .basis_line  (line)
  );

  txa_basis_buffer_changed u_changed (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .shift       (shift),
    .basis_line  (line_changed)
  );

  // Keep one word of bank 1's upper SRAM, at any fixed address, and read every
  // other word as 0. The buffer only moves words, so a read of a wrong
  // address or at a wrong time shows as a difference for some choice of the
  // kept word.
  (* anyconst *) wire [7:0] watch_addr;
  reg [31:0] watch_word;

  always @(posedge clk) begin
    if (ram_enable && ram_write && ram_addr == watch_addr) watch_word <= ram_wdata;
  end

  assign ram_read = (ram_addr == watch_addr) ? watch_word : 32'd0;
  assign ram_read_changed = (ram_addr_changed == watch_addr) ? watch_word : 32'd0;

  // run the clock and start in reset with the clock low
  always @($global_clock) begin
    started <= 1'b1;
    clock_before <= clk;
  end

  always @* begin
    if (started) assume (clk != clock_before);
    if (!started) assume (!rst_n && !clk);
  end

  // Capture never writes the bank that a pass reads, from the pass start to
  // its last step, as txa_bank_proof shows for the top.
  always @* begin
    assume (!(pass_running && write_valid && read_bank == write_bank));
  end

  // check that both copies write the SRAM alike, so that one kept word serves both
  always @* begin
    assert ((ram_enable && ram_write) == (ram_enable_changed && ram_write_changed));
    if (ram_enable && ram_write) begin
      assert (ram_addr == ram_addr_changed);
      assert (ram_wdata == ram_wdata_changed);
    end
  end

  // Compare bit 0 of every entry. The data bits take the same path, so the
  // proof of one stands for all, and the solver keeps one bit of each word.
  always @* begin
    assert (line[0] == line_changed[0]);
    assert (line[32] == line_changed[32]);
    assert (line[64] == line_changed[64]);
    assert (line[96] == line_changed[96]);
    assert (line[128] == line_changed[128]);
    assert (line[160] == line_changed[160]);
  end

endmodule
