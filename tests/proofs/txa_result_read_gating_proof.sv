// Result read-out gating proof

`define SAME(signal) (u_gated.signal == u_release.signal)

// The result read-out with its registers behind a clock gate against
// release 1.2, with any request and any counter and power sum
module txa_result_read_gating_proof
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  br_req,
  input  logic                  br_write,
  input  logic [AXI_ADDR_W-1:2] br_addr,
  input  logic [31:0]           pass_count,
  input  logic [31:0]           drop_count,
  input  logic [31:0]           discard_ref,
  input  logic [31:0]           discard_rx,
  input  logic [31:0]           fit_cycles,
  input  logic [31:0]           power_samples,
  input  logic [5:0][ACC_W-1:0] power_result
);

  logic [31:0] result_data;
  logic [31:0] result_data_1_2;
  logic        outputs_equal;
  logic        invariant;

  txa_result_read u_gated (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .pass_count    (pass_count),
    .drop_count    (drop_count),
    .discard_ref   (discard_ref),
    .discard_rx    (discard_rx),
    .fit_cycles    (fit_cycles),
    .power_samples (power_samples),
    .power_result  (power_result),
    .result_data   (result_data)
  );

  txa_result_read_1_2 u_release (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .pass_count    (pass_count),
    .drop_count    (drop_count),
    .discard_ref   (discard_ref),
    .discard_rx    (discard_rx),
    .fit_cycles    (fit_cycles),
    .power_samples (power_samples),
    .power_result  (power_result),
    .result_data   (result_data_1_2)
  );

  assign outputs_equal = result_data == result_data_1_2;

  // every register equal, the latched high half among them
  assign invariant = `SAME(req_sampled) && `SAME(req_seen) && `SAME(power_high);

  txa_gating_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .inputs_agree  (1'b1),
    .outputs_equal (outputs_equal),
    .invariant     (invariant)
  );

endmodule
