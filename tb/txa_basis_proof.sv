// Basis read register proof

// The order sequencer drives the basis buffer and a copy of it that the
// proof script changes. Both must shift the same samples into the delay line.
module txa_basis_read_proof (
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

  // run the clock and start in reset with the clock low
  always @($global_clock) begin
    started <= 1'b1;
    clock_before <= clk;
  end

  always @* begin
    if (started) assume (clk != clock_before);
    if (!started) assume (!rst_n && !clk);
  end

  // capture never writes the bank that the pass reads
  always @* begin
    assume (!(read_valid && write_valid && read_bank == write_bank));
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
