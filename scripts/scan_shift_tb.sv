// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_config::*;

  localparam int STEPS = MAX_LENGTH + TAIL;
  localparam time HALF_PERIOD = 20ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] seen [STEPS];
  int                failed_chains = 0;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // pseudo-random bit of one chain's pattern
  function automatic logic pattern(int chain, int step);
    logic [31:0] value;
    value = 32'(step) * 32'h9e3779b1 + 32'(chain) * 32'h85ebca6b + 32'h6a09e667;
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  // Return the length that explains what a chain gave out, or 0. A length
  // must fit every step from its arrival on, over at least half the tail.
  function automatic int fitting_length(int chain);
    for (int length = 1; length <= STEPS - TAIL / 2; length++) begin
      bit fits = 1'b1;
      for (int step = length - 1; step < STEPS && fits; step++) begin
        if ($isunknown(seen[step][chain]) || seen[step][chain] !== pattern(chain, step - length + 1)) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return length;
      end
    end
    return 0;
  endfunction

  // judge one chain against its length from the scan report
  task automatic judge(int chain);
    int length = LENGTH[chain];
    int early = 0;
    int unknown = 0;
    int wrong = 0;
    for (int step = 0; step < STEPS; step++) begin
      if (step < length - 1) begin
        if (!$isunknown(seen[step][chain])) begin
          early++;
        end
      end else if ($isunknown(seen[step][chain])) begin
        unknown++;
      end else if (seen[step][chain] !== pattern(chain, step - length + 1)) begin
        wrong++;
      end
    end
    if (early == 0 && unknown == 0 && wrong == 0) begin
      $display("chain %0d: length %0d, PASS", chain, length);
    end else begin
      int fit = fitting_length(chain);
      failed_chains++;
      $display("chain %0d: length %0d, FAIL: %0d steps known before arrival, %0d unknown and %0d wrong after it; %s",
               chain, length, early, unknown, wrong,
               fit > 0 ? $sformatf("the output fits a length of %0d", fit) : "no length fits the output");
    end
  endtask

  // shift every chain at once in shift mode
  initial begin
    $display("scan shift: %0d chains, %0d steps", CHAINS, STEPS);
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, step);
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      seen[step] = scan_out;
      if ((step + 1) % 100 == 0) begin
        $display("scan shift: step %0d of %0d", step + 1, STEPS);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
