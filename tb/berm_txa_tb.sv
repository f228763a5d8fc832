// Berm-TXA top-level testbench

`timescale 1ns/1ps

module berm_txa_tb;
  import berm_txa_pkg::*;
  import txa_model_pkg::*;
  import txa_tb_pkg::*;

  // run settings
  string test_name = "";
  int seed = 1;
  real core_period = 6.4;
  real fe_period = 8.0;
  real fe_phase = 0.0;
  longint watchdog_cycles = 120000;

  // clocks, resets and cycle counts
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  longint core_cycle = 0;
  longint core_reset_fell = 0;
  longint core_reset_rose = 0;
  longint axi_reset_fell = 0;
  longint axi_reset_rose = 0;

  // control bus
  logic [AXI_ADDR_W-1:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [AXI_ADDR_W-1:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;

  // streams
  logic [31:0] s_ref_tdata;
  logic s_ref_tlast;
  logic s_ref_tvalid;
  logic s_ref_tready;
  logic [31:0] s_rx_tdata;
  logic s_rx_tlast;
  logic s_rx_tvalid;
  logic s_rx_tready;

  // pass-through and test
  logic [127:0] fe_in_data;
  logic fe_in_valid;
  logic fe_clk_out;
  logic [127:0] fe_out_data;
  logic fe_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  berm_txa dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tlast    (s_ref_tlast),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tready   (s_ref_tready),
    .s_rx_tdata     (s_rx_tdata),
    .s_rx_tlast     (s_rx_tlast),
    .s_rx_tvalid    (s_rx_tvalid),
    .s_rx_tready    (s_rx_tready),
    .fe_clk         (fe_clk),
    .fe_rst_n       (fe_rst_n),
    .fe_in_data     (fe_in_data),
    .fe_in_valid    (fe_in_valid),
    .fe_clk_out     (fe_clk_out),
    .fe_out_data    (fe_out_data),
    .fe_out_valid   (fe_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  txa_axil_master axil (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .core_cycle (core_cycle),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  txa_stream_source ref_source (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .core_cycle (core_cycle),
    .tdata      (s_ref_tdata),
    .tlast      (s_ref_tlast),
    .tvalid     (s_ref_tvalid),
    .tready     (s_ref_tready)
  );

  txa_stream_source rx_source (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .core_cycle (core_cycle),
    .tdata      (s_rx_tdata),
    .tlast      (s_rx_tlast),
    .tvalid     (s_rx_tvalid),
    .tready     (s_rx_tready)
  );

  txa_passthrough_check passthrough (
    .fe_clk       (fe_clk),
    .fe_rst_n     (fe_rst_n),
    .fe_in_data   (fe_in_data),
    .fe_in_valid  (fe_in_valid),
    .fe_clk_out   (fe_clk_out),
    .fe_out_data  (fe_out_data),
    .fe_out_valid (fe_out_valid)
  );

  // Generate core_clk and axi_clk in one process, so that their common rising edges fall in
  // one time step and no flop of either domain sees the other's update of that edge.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    fe_phase = 0.37 + real'((seed * 2731) % 7000) / 1000.0;
    #(fe_phase);
    forever begin
      fe_clk = 1'b1;
      #(fe_period / 2.0);
      fe_clk = 1'b0;
      #(fe_period / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Checks and the verdict
  // ------------------------------------------------------------------

  int checks = 0;
  int failures = 0;
  int access_errors = 0;
  bit finished = 1'b0;

  function automatic void check(input bit condition, input string name, input string detail);
    checks++;
    if (condition) begin
      $display("CHECK %s ok%s", name, detail.len() > 0 ? {": ", detail} : "");
    end else begin
      failures++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  function automatic void step(input string text);
    $display("STEP %s (core cycle %0d)", text, core_cycle);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    check(axil.protocol_errors == 0, "axi_protocol",
          $sformatf("%0d protocol errors", axil.protocol_errors));
    check(ref_source.reset_errors == 0 && rx_source.reset_errors == 0, "tready_in_core_reset",
          $sformatf("ref %0d, rx %0d cycles with tready high inside a core reset",
                    ref_source.reset_errors, rx_source.reset_errors));
    check(passthrough.errors == 0 && passthrough.checked > 20, "passthrough",
          $sformatf("%0d fe_clk edges compared, %0d mismatches", passthrough.checked,
                    passthrough.errors));
    check(passthrough.out_edges >= passthrough.edges - 2 && passthrough.out_edges <= passthrough.edges + 2,
          "fe_clk_out", $sformatf("%0d fe_clk_out edges against %0d fe_clk edges",
                                  passthrough.out_edges, passthrough.edges));
    check(access_errors == 0, "register_access",
          $sformatf("%0d register accesses failed", access_errors));
    $display("SUMMARY test=%s seed=%0d checks=%0d failed=%0d core_cycles=%0d", test_name, seed,
             checks, failures, core_cycle);
    if (failures == 0 && checks > 5) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // End a hung run
  initial begin
    #1;
    wait (core_cycle >= watchdog_cycles);
    #1;
    failures++;
    $display("FAIL watchdog: test %s still running at core cycle %0d", test_name, core_cycle);
    finish_bench();
  end

  // ------------------------------------------------------------------
  // Timing helpers
  // ------------------------------------------------------------------

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(CONTROL_POINT);
  endtask

  task automatic axi_wait(input int cycles);
    repeat (cycles) @(posedge axi_clk);
    #(CONTROL_POINT);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle) core_wait(1);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Keep the design's assertions off until the power-up reset has acted. A
  // two-state simulator starts the reset synchronizers at random values, so
  // the state means nothing before the reset has passed through them.
  initial $assertoff;

  // Run the clocks with the resets released before asserting them, so that
  // every synchronizer output is high first and the reset then falls on an
  // edge. An asynchronous clear acts only on that edge in simulation, and a
  // two-state start may leave a synchronizer output low from time zero.
  task automatic power_up();
    repeat (4) @(posedge axi_clk);
    #(CONTROL_POINT);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    core_reset_fell = core_cycle;
    axi_reset_fell = core_cycle;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CONTROL_POINT);
        core_rst_n = 1'b1;
        core_reset_rose = core_cycle;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #(CONTROL_POINT);
        axi_rst_n = 1'b1;
        axi_reset_rose = core_cycle;
      end
      begin
        repeat (FE_RESET_CYCLES) @(posedge fe_clk);
        #(CONTROL_POINT);
        fe_rst_n = 1'b1;
      end
    join
    $asserton;
  endtask

  // Assert core_rst_n now, for cycles core edges
  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    core_reset_fell = core_cycle;
    repeat (cycles) @(posedge core_clk);
    #(CONTROL_POINT);
    core_rst_n = 1'b1;
    core_reset_rose = core_cycle;
  endtask

  // Assert axi_rst_n now, for cycles axi edges
  task automatic pulse_axi_reset(input int cycles);
    axi_rst_n = 1'b0;
    axi_reset_fell = core_cycle;
    repeat (cycles) @(posedge axi_clk);
    #(CONTROL_POINT);
    axi_rst_n = 1'b1;
    axi_reset_rose = core_cycle;
  endtask

  task automatic pulse_fe_reset(input int cycles);
    @(posedge fe_clk);
    #(CONTROL_POINT);
    fe_rst_n = 1'b0;
    repeat (cycles) @(posedge fe_clk);
    #(CONTROL_POINT);
    fe_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    axil_result_t result;
    axil.write(address, data, strobe, result);
    if (!result.done || result.resp !== RESP_OKAY) begin
      access_errors++;
      if (access_errors <= 10)
        $display("FAIL register_write: 0x%03h <= 0x%08h: done %0b resp %b timeout %0b aborted %0b",
                 address, data, result.done, result.resp, result.timeout, result.aborted);
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    axil_result_t result;
    axil.read(address, result);
    data = result.data;
    if (!result.done || result.resp !== RESP_OKAY || ^result.data === 1'bx) begin
      access_errors++;
      if (access_errors <= 10)
        $display("FAIL register_read: 0x%03h: done %0b resp %b data %h timeout %0b aborted %0b",
                 address, result.done, result.resp, result.data, result.timeout, result.aborted);
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (expected & mask), name,
          $sformatf("0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                    expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Configuration shadow
  // ------------------------------------------------------------------

  int config_mu[4] = '{8, 8, 8, 8};
  int config_shift[4] = '{0, 0, 0, 0};
  bit config_enable = 1'b0;
  bit config_hold = 1'b0;
  bit config_adapt = 1'b0;
  logic [31:0] config_irq_enable = '0;

  function automatic logic [31:0] ctrl_word();
    return {29'h0, config_adapt, config_hold, config_enable};
  endfunction

  task automatic write_ctrl();
    reg_write(REG_CTRL, ctrl_word());
  endtask

  task automatic configure(input int mu[4], input int shift[4], input bit adapt,
                           input bit enable);
    config_mu = mu;
    config_shift = shift;
    config_adapt = adapt;
    config_enable = enable;
    reg_write(REG_MU, pack_mu(mu));
    reg_write(REG_SHIFT, pack_shift(shift));
    write_ctrl();
  endtask

  task automatic set_irq_enable(input logic [31:0] mask);
    config_irq_enable = mask;
    reg_write(REG_IRQ_ENABLE, mask);
  endtask

  task automatic command(input int bit_index);
    reg_write(REG_CMD, 32'h1 << bit_index);
  endtask

  // ------------------------------------------------------------------
  // Streams
  // ------------------------------------------------------------------

  txa_signal signal;
  int next_index = 0;
  int wait_start = 0;
  int pump_mode = 0;
  int burst_period = 1200;
  int rx_offset = 0;
  longint next_burst = 0;

  // Top up at the full rate when either queue runs low, so that a stream
  // that capture holds back never starves the other
  bit pump_each_stream = 1'b0;

  // no beat from this index on is queued at the full rate
  int pump_until = 32'h7FFF_FFFF;

  bit skip_ref[int];
  bit skip_rx[int];

  // beats sent with tlast cleared
  bit unmarked_ref[int];
  bit unmarked_rx[int];

  // beats that wait in their source until the bench lets them go
  bit held_ref[int];
  bit held_rx[int];
  localparam longint HELD_BACK = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam int PUMP_OFF = 0;
  localparam int PUMP_PACED = 1;
  localparam int PUMP_FULL = 2;

  string stream_name[2] = '{"ref", "rx"};

  // Queue count beats of both streams from next_index. A negative rx_delay
  // holds the reference stream back instead.
  task automatic queue_beats(input int count, input int rx_delay);
    longint start;
    start = core_cycle + 1;
    for (int i = next_index; i < next_index + count; i++) begin
      if (!skip_ref.exists(i))
        ref_source.push(i, signal.ref_word(i), signal.frame_end(i) != 0 && !unmarked_ref.exists(i),
                        held_ref.exists(i) ? HELD_BACK : start + (rx_delay < 0 ? -rx_delay : 0));
      if (!skip_rx.exists(i))
        rx_source.push(i, signal.rx_word(i), signal.frame_end(i) != 0 && !unmarked_rx.exists(i),
                       held_rx.exists(i) ? HELD_BACK : start + (rx_delay > 0 ? rx_delay : 0));
    end
    next_index += count;
  endtask

  // Queue a short frame of filler beats that realignment discards
  task automatic queue_filler(input int ref_length, input int rx_length);
    longint start;
    start = core_cycle + 1;
    for (int i = 0; i < ref_length; i++)
      ref_source.push(-1, 32'h0100_0100 * (i + 1), i == ref_length - 1, start);
    for (int i = 0; i < rx_length; i++)
      rx_source.push(-1, 32'h0200_0200 * (i + 1), i == rx_length - 1, start);
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      #(CONTROL_POINT);
      if (pump_mode == PUMP_PACED && core_cycle >= next_burst) begin
        queue_beats(BLOCK, rx_offset);
        next_burst = core_cycle + burst_period;
      end else if (pump_mode == PUMP_FULL && next_index < pump_until &&
                   (ref_source.pending() < 48 || pump_each_stream && rx_source.pending() < 48)) begin
        queue_beats(64, rx_offset);
      end
    end
  end

  task automatic start_pump(input int mode);
    pump_mode = mode;
    next_burst = core_cycle;
  endtask

  task automatic stop_pump_and_drain(input int timeout);
    pump_mode = PUMP_OFF;
    for (int i = 0; i < timeout; i++) begin
      if (ref_source.pending() == 0 && rx_source.pending() == 0) return;
      core_wait(1);
    end
    check(1'b0, "stream_drain", $sformatf("%0d ref and %0d rx beats still queued after %0d cycles",
                                          ref_source.pending(), rx_source.pending(), timeout));
  endtask

  // First beat index taken on a stream after a core cycle, or -1
  function automatic int first_taken_after(input bit rx, input longint cycle);
    if (!rx) begin
      foreach (ref_source.taken_cycle[i])
        if (ref_source.taken_cycle[i] > cycle && ref_source.taken_index[i] >= 0)
          return ref_source.taken_index[i];
    end else begin
      foreach (rx_source.taken_cycle[i])
        if (rx_source.taken_cycle[i] > cycle && rx_source.taken_index[i] >= 0)
          return rx_source.taken_index[i];
    end
    return -1;
  endfunction

  // Last frame end at or after index on a stream, skipping the beats it leaves out
  function automatic int frame_end_from(input bit rx, input int index);
    for (int i = index; i < index + 4096; i++) begin
      if (signal.frame_end(i) != 0 && !(rx ? skip_rx.exists(i) : skip_ref.exists(i))) return i;
    end
    return -1;
  endfunction

  // Beats of one stream in [first, last], skipped beats left out
  function automatic int beats_between(input bit rx, input int first, input int last);
    int count;
    count = 0;
    for (int i = first; i <= last; i++)
      if (!(rx ? skip_rx.exists(i) : skip_ref.exists(i))) count++;
    return count;
  endfunction

  // Skew cases. The interface promises that within a skew of 4 beats neither
  // stream is ever throttled.
  localparam int PROMISED_SKEW = 4;
  bit skew_armed = 1'b0;
  bit skew_rx_leads = 1'b0;
  longint skew_start = 0;
  int skew_ref_base = 0;
  int skew_rx_base = 0;
  int skew_refused[2] = '{0, 0};

  // report a stream that offers a beat while its tready is low
  function automatic void skew_refuse(input bit rx);
    skew_refused[rx]++;
    if (skew_refused[0] + skew_refused[1] <= 20)
      $display("FAIL skew_tready: %s tvalid high and tready low in core cycle %0d (cycle %0d of the case), %s leading by %0d beats, %0d ref and %0d rx beats taken",
               stream_name[rx], core_cycle, core_cycle - skew_start, stream_name[skew_rx_leads],
               PROMISED_SKEW, ref_source.taken - skew_ref_base, rx_source.taken - skew_rx_base);
  endfunction

  always @(posedge core_clk) begin
    #(CONTROL_POINT);
    if (skew_armed) begin
      if (s_ref_tvalid === 1'b1 && s_ref_tready !== 1'b1) skew_refuse(1'b0);
      if (s_rx_tvalid === 1'b1 && s_rx_tready !== 1'b1) skew_refuse(1'b1);
    end
  end

  // ------------------------------------------------------------------
  // Passes and results
  // ------------------------------------------------------------------

  txa_model model;
  int block_start = 0;
  bit pending_clear_coef = 1'b0;
  bit pending_clear_power = 1'b0;
  longint curve_ready_cycle = 0;
  localparam int EXPECTED_FIT_CYCLES = 1038 - TAPS;

  // Wait for irq, up to timeout core cycles
  task automatic wait_irq(input int timeout, input string name, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < timeout; i++) begin
      if (irq === 1'b1) begin
        seen = 1'b1;
        return;
      end
      core_wait(1);
    end
    check(1'b0, name, $sformatf("no interrupt within %0d core cycles", timeout));
  endtask

  // Wait for a PASS interrupt and clear it
  task automatic wait_pass(input string name, input int timeout = 4000);
    bit seen;
    wait_irq(timeout, name, seen);
    curve_ready_cycle = core_cycle + 200;
    if (seen) reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PASS);
  endtask

  task automatic read_set(output txa_result_set set, input bit with_curve);
    logic [31:0] word;
    set = new;
    for (int q = 0; q < 4; q++) begin
      for (int m = 0; m < 8; m++) begin
        set.c_re[q][m] = 0;
        set.c_im[q][m] = 0;
        if (m < TAPS || m == 7) begin
          reg_read(coef_addr(q, m, 1'b0), word);
          set.c_re[q][m] = int'(word);
          reg_read(coef_addr(q, m, 1'b1), word);
          set.c_im[q][m] = int'(word);
        end
      end
    end
    for (int s = 0; s < SUMS; s++) begin
      reg_read(power_lo_addr(s), set.power_lo[s]);
      reg_read(power_hi_addr(s), set.power_hi[s]);
    end
    reg_read(REG_POWER_SAMPLES, set.samples);
    reg_read(REG_FIT_CYCLES, set.fit_cycles);
    set.has_curve = with_curve;
    if (with_curve) begin
      wait_until_cycle(curve_ready_cycle);
      for (int i = 0; i < POINTS; i++) begin
        reg_read(curve_mag_addr(i), set.magnitude[i]);
        reg_read(curve_phase_addr(i), set.phase[i]);
      end
    end
  endtask

  // Count differences between a read set and a pass record
  function automatic int compare_set(input txa_result_set set, input txa_pass_record record,
                                     input string name, input bit report);
    int bad;
    bad = 0;
    for (int q = 0; q < 4; q++) begin
      for (int m = 0; m < TAPS; m++) begin
        if (set.c_re[q][m] != record.c_re[q][m] || set.c_im[q][m] != record.c_im[q][m]) begin
          bad++;
          if (report && bad <= 6)
            $display("  %s: C(order %0d, tap %0d) reads (%0d, %0d), model (%0d, %0d)", name, 2 * q + 1,
                     m, set.c_re[q][m], set.c_im[q][m], record.c_re[q][m], record.c_im[q][m]);
        end
      end
      if (longint'(set.c_re[q][7]) != record.s_re[q] || longint'(set.c_im[q][7]) != record.s_im[q]) begin
        bad++;
        if (report && bad <= 6)
          $display("  %s: c_%0d reads (%0d, %0d), model (%0d, %0d)", name, 2 * q + 1, set.c_re[q][7],
                   set.c_im[q][7], record.s_re[q], record.s_im[q]);
      end
    end
    for (int s = 0; s < SUMS; s++) begin
      if ({set.power_hi[s], set.power_lo[s]} !== record.acc[s]) begin
        bad++;
        if (report && bad <= 6)
          $display("  %s: power sum %0d reads 0x%08h_%08h, model 0x%016h", name, s, set.power_hi[s],
                   set.power_lo[s], record.acc[s]);
      end
    end
    if (set.samples !== record.samples) begin
      bad++;
      if (report && bad <= 6)
        $display("  %s: POWER_SAMPLES reads %0d, model %0d", name, set.samples, record.samples);
    end
    if (set.fit_cycles !== EXPECTED_FIT_CYCLES) begin
      bad++;
      if (report && bad <= 6)
        $display("  %s: FIT_CYCLES reads %0d, expected %0d", name, set.fit_cycles,
                 EXPECTED_FIT_CYCLES);
    end
    if (set.has_curve) begin
      for (int i = 0; i < POINTS; i++) begin
        if ({set.phase[i], set.magnitude[i]} !== record.curve[i]) begin
          bad++;
          if (report && bad <= 6)
            $display("  %s: curve point %0d reads phase 0x%08h magnitude 0x%08h, model 0x%016h",
                     name, i, set.phase[i], set.magnitude[i], record.curve[i]);
        end
      end
    end
    return bad;
  endfunction

  // Queue one block at full rate with its expected pass
  task automatic begin_block(output txa_pass_record expected);
    if (next_index != block_start)
      check(1'b0, "bench_block_start", $sformatf("next index %0d, block start %0d", next_index,
                                                 block_start));
    if (pending_clear_coef) model.clear_coef();
    if (pending_clear_power) model.clear_power();
    pending_clear_coef = 1'b0;
    pending_clear_power = 1'b0;
    expected = model_pass(model, signal, block_start, config_shift, config_mu, config_adapt);
    queue_beats(BLOCK, rx_offset);
    block_start += BLOCK;
  endtask

  // Wait for the pass of a queued block and compare its results
  task automatic finish_block(input string name, input txa_pass_record expected,
                              input bit with_curve);
    txa_result_set set;
    int bad;
    wait_pass({name, "_pass_end"});
    read_set(set, with_curve);
    bad = compare_set(set, expected, name, 1'b1);
    check(bad == 0, name, bad == 0 ?
          $sformatf("coefficients, sums, power%s match the model", with_curve ? ", curves" : "") :
          $sformatf("%0d words differ from the model", bad));
  endtask

  // Set HOLD and wait for the frozen set
  task automatic hold_freeze(input string name, output longint hold_cycle, output bit frozen);
    bit seen;
    logic [31:0] status;
    config_hold = 1'b1;
    write_ctrl();
    hold_cycle = core_cycle;
    wait_irq(6000, {name, "_held_irq"}, seen);
    frozen = seen;
    curve_ready_cycle = core_cycle;
    if (seen) begin
      reg_read(REG_STATUS, status);
      check(status[STATUS_HELD] === 1'b1, {name, "_status_held"}, $sformatf("STATUS 0x%08h", status));
    end
  endtask

  task automatic hold_release();
    config_hold = 1'b0;
    write_ctrl();
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_HELD);
  endtask

  // Freeze a set, read it while the fit goes on, then release it
  task automatic hold_read(input string name, output txa_result_set set, input bit with_curve);
    longint hold_cycle;
    bit frozen;
    hold_freeze(name, hold_cycle, frozen);
    if (frozen) read_set(set, with_curve);
    else set = new;
    hold_release();
  endtask

  // Read frozen sets until one matches the first pass of the expected chain
  task automatic verify_chain(input string name, input txa_chain chains[$], input int expected,
                              output int found_chain, output int found_pass);
    txa_result_set set;
    int bad;
    found_chain = -1;
    found_pass = -1;
    for (int attempt = 0; attempt < 4 && found_chain != expected; attempt++) begin
      hold_read(name, set, 1'b0);
      found_chain = -1;
      for (int c = 0; c < chains.size() && found_chain < 0; c++) begin
        found_pass = match_chain(set, chains[c], 6);
        if (found_pass >= 0) found_chain = c;
      end
      if (found_chain >= 0)
        $display("  %s: frozen set is pass %0d of %s (block at sample %0d)", name, found_pass,
                 chains[found_chain].name, chains[found_chain].get(found_pass).start);
      else
        break;
    end
    if (found_chain < 0) begin
      bad = compare_set(set, chains[expected].get(0), name, 1'b1);
      check(1'b0, name, "the frozen set matches no expected pass");
    end else if (found_chain != expected) begin
      check(1'b0, name, $sformatf("the frozen sets stay on %s", chains[found_chain].name));
    end else begin
      check(1'b1, name, $sformatf("pass %0d of %s matches the model", found_pass,
                                  chains[expected].name));
    end
  endtask

  // Index of the first record in chain that a set matches, or -1
  function automatic int match_chain(input txa_result_set set, input txa_chain chain,
                                     input int count);
    for (int k = 0; k < count; k++)
      if (compare_set(set, chain.get(k), "", 1'b0) == 0) return k;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Start-up common to every run
  // ------------------------------------------------------------------

  task automatic start_up(input int preamble);
    axil_result_t result;
    logic [31:0] word;

    step("power-up reset, all three resets together at their minimum lengths");
    power_up();

    // first access after the resets
    axil.read(REG_ID, result);
    check(result.done && result.resp === RESP_OKAY && result.data === ID_VALUE, "id_after_reset",
          $sformatf("resp %b data 0x%08h", result.resp, result.data));
    reg_read(REG_PASS_COUNT, word);
    check(word === 32'h0, "pass_count_after_reset", $sformatf("reads %0d", word));

    model = new(TAPS);
    signal.preamble = preamble;
    next_index = 0;
    block_start = preamble;
  endtask

  // Queue the preamble frame and wait until capture has realigned on it
  task automatic align_on_preamble(input string name);
    logic [31:0] status;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    queue_beats(signal.preamble, rx_offset);
    core_wait(signal.preamble + 24);
    reg_read(REG_STATUS, status);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(status[STATUS_ALIGNED] === 1'b1 && discard_ref == signal.preamble &&
          discard_rx == signal.preamble, name,
          $sformatf("STATUS 0x%08h, DISCARD_REF %0d, DISCARD_RX %0d, preamble %0d", status,
                    discard_ref, discard_rx, signal.preamble));
  endtask

  // ------------------------------------------------------------------
  // workload: sustained input at the full rate
  // ------------------------------------------------------------------

  task automatic test_workload();
    int mu[4] = '{4, 5, 6, 7};
    int shift[4] = '{0, 1, 3, 5};
    longint pass_seen[$];
    logic [31:0] fit_cycles;
    logic [31:0] pass_count;
    logic [31:0] drop_count;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    logic [31:0] irq_status;
    logic [31:0] status;
    longint low_before;
    int pairs;
    int partial;
    int longest;
    real average;
    bit seen;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.002;
    signal.b_re[0][0] = 0.93;
    signal.b_im[0][0] = 0.05;
    signal.b_re[0][1] = 0.06;
    signal.b_im[0][1] = -0.03;
    signal.b_re[1][0] = -0.11;
    signal.b_im[1][0] = 0.03;
    signal.b_re[2][0] = 0.03;
    start_up(64);
    watchdog_cycles = 40000;

    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);

    step("sustained input, one pair every core cycle");
    start_pump(PUMP_FULL);
    for (int pass = 0; pass < 8; pass++) begin
      wait_irq(3000, $sformatf("workload_pass_%0d", pass), seen);
      if (!seen) break;
      pass_seen.push_back(core_cycle);
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PASS);
      if (pass == 0) begin
        reg_read(REG_FIT_CYCLES, fit_cycles);
        $display("FIGURE fit_cycles %0d", fit_cycles);
        check(fit_cycles == EXPECTED_FIT_CYCLES && fit_cycles == model_fit_cycles(TAPS),
              "fit_cycles", $sformatf("FIT_CYCLES %0d, specification %0d, model %0d", fit_cycles,
                                      EXPECTED_FIT_CYCLES, model_fit_cycles(TAPS)));
        low_before = ref_source.ready_low_cycles + rx_source.ready_low_cycles;
      end
    end

    // pass period
    if (pass_seen.size() >= 3) begin
      longest = 0;
      for (int i = 1; i < pass_seen.size(); i++)
        if (pass_seen[i] - pass_seen[i-1] > longest) longest = int'(pass_seen[i] - pass_seen[i-1]);
      average = real'(pass_seen[pass_seen.size()-1] - pass_seen[0]) / real'(pass_seen.size() - 1);
      $display("RESULT pass_period average %.1f longest %0d core cycles over %0d passes", average,
               longest, pass_seen.size() - 1);
      check(longest <= EXPECTED_FIT_CYCLES + 3 && average >= real'(EXPECTED_FIT_CYCLES) - 0.5,
            "throughput", $sformatf("passes every %.1f cycles (longest %0d), fit_cycles %0d",
                                    average, longest, EXPECTED_FIT_CYCLES));
    end else begin
      check(1'b0, "throughput", $sformatf("only %0d passes seen", pass_seen.size()));
    end
    check(ref_source.ready_low_cycles + rx_source.ready_low_cycles == low_before, "no_backpressure",
          $sformatf("tready low in %0d cycles during sustained input",
                    ref_source.ready_low_cycles + rx_source.ready_low_cycles - low_before));

    step("stop the input and account for every pair");
    stop_pump_and_drain(200);
    core_wait(2 * EXPECTED_FIT_CYCLES + 100);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PASS);
    reg_read(REG_STATUS, status);
    reg_read(REG_PASS_COUNT, pass_count);
    reg_read(REG_DROP_COUNT, drop_count);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    reg_read(REG_IRQ_STATUS, irq_status);
    pairs = ref_source.taken - signal.preamble;
    partial = pairs - BLOCK * int'(pass_count) - int'(drop_count);
    $display("RESULT pairs %0d passes %0d dropped %0d left in the capture buffer %0d", pairs,
             pass_count, drop_count, partial);
    check(status[STATUS_BUSY] === 1'b0, "workload_idle", $sformatf("STATUS 0x%08h", status));
    check(ref_source.taken == rx_source.taken, "workload_stream_counts",
          $sformatf("ref took %0d beats, rx %0d", ref_source.taken, rx_source.taken));
    check(int'(pass_count) >= pass_seen.size() && int'(pass_count) <= pass_seen.size() + 2,
          "workload_pass_count", $sformatf("PASS_COUNT %0d, %0d PASS interrupts", pass_count,
                                           pass_seen.size()));
    check(partial >= 0 && partial < BLOCK && drop_count > 0, "drop_accounting",
          $sformatf("%0d pairs = %0d x 512 + %0d dropped + %0d", pairs, pass_count, drop_count,
                    partial));
    check(discard_ref == signal.preamble && discard_rx == signal.preamble, "workload_discards",
          $sformatf("DISCARD_REF %0d, DISCARD_RX %0d", discard_ref, discard_rx));
    check(irq_status[IRQ_DROP] === 1'b1, "drop_event", $sformatf("IRQ_STATUS 0x%08h", irq_status));
  endtask

  // ------------------------------------------------------------------
  // paced: blocks without drops against the model, update delay, shifts
  // ------------------------------------------------------------------

  task automatic test_paced();
    txa_pass_record expected;
    txa_pass_record delay_four;
    txa_pass_record delay_six;
    txa_model origin;
    txa_model other;
    txa_result_set set;
    int mu[4];
    int shift[4];
    int new_mu[4];
    int new_shift[4];
    int bad;
    int bad_four;
    int bad_six;
    int apart_four;
    int apart_six;
    logic [31:0] status;

    for (int q = 0; q < 4; q++) mu[q] = signal.rng.range(2, 6);
    shift[0] = signal.rng.range(0, 1);
    shift[1] = signal.rng.range(1, 3);
    shift[2] = signal.rng.range(3, 5);
    shift[3] = signal.rng.range(5, 7);
    signal.levels = seed % 2 ? 2 : 4;
    signal.rms = 0.22 + 0.01 * real'(seed % 5);
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.9;
    signal.b_im[0][0] = 0.08;
    signal.b_re[0][1] = 0.07;
    signal.b_im[0][1] = -0.04;
    signal.b_re[0][2] = -0.02;
    signal.b_re[1][0] = -0.14;
    signal.b_im[1][0] = 0.05;
    signal.b_re[1][1] = 0.02;
    signal.b_re[2][0] = 0.05;
    signal.b_im[2][0] = -0.02;
    signal.b_re[3][0] = -0.02;
    start_up(72);
    watchdog_cycles = 40000;
    $display("RESULT mu %0d %0d %0d %0d shift %0d %0d %0d %0d", mu[0], mu[1], mu[2], mu[3],
             shift[0], shift[1], shift[2], shift[3]);

    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    align_on_preamble("paced_alignment");

    step("pass 1: first fit, curves with nonzero shifts");
    begin_block(expected);
    finish_block("paced_pass_1", expected, 1'b1);

    step("pass 2: update delay");
    origin = copy_model(model);
    begin_block(expected);
    other = copy_model(origin);
    delay_four = model_pass(other, signal, expected.start, config_shift, config_mu, config_adapt, 4);
    other = copy_model(origin);
    delay_six = model_pass(other, signal, expected.start, config_shift, config_mu, config_adapt, 6);
    wait_pass("paced_pass_2_pass_end");
    read_set(set, 1'b0);
    bad = compare_set(set, expected, "paced_pass_2", 1'b1);
    bad_four = compare_set(set, delay_four, "", 1'b0);
    bad_six = compare_set(set, delay_six, "", 1'b0);
    apart_four = 0;
    apart_six = 0;
    for (int q = 0; q < 4; q++) begin
      for (int m = 0; m < TAPS; m++) begin
        apart_four += (delay_four.c_re[q][m] != expected.c_re[q][m]) + (delay_four.c_im[q][m] != expected.c_im[q][m]);
        apart_six += (delay_six.c_re[q][m] != expected.c_re[q][m]) + (delay_six.c_im[q][m] != expected.c_im[q][m]);
      end
    end
    check(apart_four > 0 && apart_six > 0, "update_delay_stimulus",
          $sformatf("delays 4 and 6 change %0d and %0d coefficient words of %0d", apart_four,
                    apart_six, 8 * TAPS));
    assert (bad == 0 && bad_four > 0 && bad_six > 0) begin
      check(1'b1, "update_delay", $sformatf(
            "snapshot matches an update of e(n) first seen by the prediction of n+5; %0d and %0d words differ from delays 4 and 6",
            bad_four, bad_six));
    end else begin
      check(1'b0, "update_delay", $sformatf(
            "%0d words differ from delay 5, %0d from delay 4, %0d from delay 6", bad, bad_four,
            bad_six));
    end

    step("pass 3: MU written during a pass, SHIFT written during capture");
    for (int q = 0; q < 4; q++) new_mu[q] = (mu[q] + 1 + q) % 7 + 1;
    for (int q = 0; q < 4; q++) new_shift[q] = (shift[q] + 2) % 8;
    begin_block(expected);
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1) break;
    end
    check(status[STATUS_BUSY] === 1'b1, "status_busy", $sformatf("STATUS 0x%08h", status));
    config_mu = new_mu;
    reg_write(REG_MU, pack_mu(new_mu));
    finish_block("paced_pass_3", expected, 1'b0);

    // queue block 4, then write SHIFT while it is captured
    begin_block(expected);
    core_wait(100);
    config_shift = new_shift;
    reg_write(REG_SHIFT, pack_shift(new_shift));
    step("pass 4: new MU, old SHIFT, still capturing");
    finish_block("paced_pass_4", expected, 1'b1);

    step("pass 5: new SHIFT, CLEAR_COEF while idle");
    command(CMD_CLEAR_COEF);
    pending_clear_coef = 1'b1;
    begin_block(expected);
    finish_block("paced_pass_5", expected, 1'b1);

    step("pass 6: ADAPT clear, CLEAR_POWER while idle");
    command(CMD_CLEAR_POWER);
    model.clear_power();
    config_adapt = 1'b0;
    write_ctrl();
    begin_block(expected);
    finish_block("paced_pass_6", expected, 1'b0);

    step("pass 7: ADAPT set during capture, CLEAR_POWER during the pass");
    config_adapt = 1'b1;
    begin_block(expected);
    write_ctrl();
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1) break;
    end
    command(CMD_CLEAR_POWER);
    pending_clear_power = 1'b1;
    finish_block("paced_pass_7", expected, 1'b0);
    begin_block(expected);
    finish_block("paced_pass_8", expected, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // mer: memoryless third-order transmitter, power split against closed form
  // ------------------------------------------------------------------

  task automatic test_mer();
    int coarse_mu[4] = '{1, 1, 15, 15};
    int fine_mu[4] = '{4, 4, 15, 15};
    int shift[4] = '{0, 1, 0, 0};
    int measured[$];
    txa_pass_record expected;
    txa_result_set set;
    longint unsigned sums[6];
    real moment2;
    real moment4;
    real moment6;
    real power_y;
    real residual;
    real distortion;
    real mer_closed;
    real nl_closed;
    real mer_read;
    real nl_read;
    real mer_naive;
    real gaussian_mer;
    real tolerance;
    int bad;

    // Orders 5 and 7 get the slowest step, so that the fit only has the first and third
    // order to find and settles within the run.
    signal.gaussian = 1'b1;
    signal.rms = $sqrt(0.1);
    signal.peak_limit = 0.78;
    signal.noise_rms = 2.0e-4;
    signal.b_re[0][0] = 1.0;
    signal.b_re[1][0] = -0.1;
    start_up(64);
    watchdog_cycles = 40000;
    configure(coarse_mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    align_on_preamble("mer_alignment");

    step("fit y = x - 0.1 x|x|^2, four passes with step 2^-1, two with 2^-4");
    for (int pass = 0; pass < 6; pass++) begin
      if (pass == 4) begin
        config_mu = fine_mu;
        reg_write(REG_MU, pack_mu(fine_mu));
      end
      begin_block(expected);
      wait_pass($sformatf("mer_fit_%0d", pass));
    end

    step("measure two passes with the coefficients frozen");
    command(CMD_CLEAR_POWER);
    model.clear_power();
    config_adapt = 1'b0;
    write_ctrl();
    for (int pass = 0; pass < 2; pass++) begin
      measured.push_back(block_start);
      begin_block(expected);
      wait_pass($sformatf("mer_measure_%0d", pass));
    end
    read_set(set, 1'b1);
    bad = compare_set(set, expected, "mer_results", 1'b1);
    check(bad == 0, "mer_results", bad == 0 ? "sums and curves match the model" :
          $sformatf("%0d words differ from the model", bad));

    // closed form over the predicted samples of the measured blocks
    moment2 = 0.0;
    moment4 = 0.0;
    moment6 = 0.0;
    power_y = 0.0;
    residual = 0.0;
    foreach (measured[b]) begin
      for (int n = TAPS - 1; n < BLOCK; n++) begin
        real x_re;
        real x_im;
        real y_re;
        real y_im;
        real magnitude;
        int index;
        index = measured[b] + n;
        x_re = real'(signal.x_re[index]) / 32768.0;
        x_im = real'(signal.x_im[index]) / 32768.0;
        y_re = real'(signal.y_re[index]) / 32768.0;
        y_im = real'(signal.y_im[index]) / 32768.0;
        magnitude = x_re * x_re + x_im * x_im;
        moment2 += magnitude;
        moment4 += magnitude * magnitude;
        moment6 += magnitude * magnitude * magnitude;
        power_y += y_re * y_re + y_im * y_im;
        residual += (y_re - x_re * (1.0 - 0.1 * magnitude)) ** 2 +
                    (y_im - x_im * (1.0 - 0.1 * magnitude)) ** 2;
      end
    end
    distortion = 0.01 * (moment6 - moment4 * moment4 / moment2);
    mer_closed = 10.0 * $log10(power_y / (distortion + residual));
    nl_closed = 10.0 * $log10(power_y / distortion);
    gaussian_mer = 10.0 * $log10((0.1 - 0.004 + 0.01 * 0.006) / (2.0 * 0.01 * 0.001));

    // reported split from the register values
    for (int s = 0; s < SUMS; s++) sums[s] = {set.power_hi[s], set.power_lo[s]};
    mer_read = model_mer_db(sums);
    nl_read = model_nl_db(sums);
    mer_naive = 10.0 * $log10(real'(sums[SUM_YY]) / (real'(sums[SUM_NL]) + real'(sums[SUM_EE])));
    tolerance = 0.5;
    $display("RESULT linear MER %.2f dB, distortion %.2f dB from the registers", mer_read, nl_read);
    $display("RESULT closed form %.2f dB and %.2f dB, Gaussian limit %.2f dB, without projection %.2f dB",
             mer_closed, nl_closed, gaussian_mer, mer_naive);
    check(mer_read - mer_closed <= tolerance && mer_closed - mer_read <= tolerance &&
          nl_read - nl_closed <= tolerance && nl_closed - nl_read <= tolerance, "power_split",
          $sformatf("MER %.2f against %.2f dB, NL %.2f against %.2f dB, tolerance %.1f dB",
                    mer_read, mer_closed, nl_read, nl_closed, tolerance));
    check(mer_closed - mer_naive > 2.0 * tolerance, "power_split_stimulus",
          $sformatf("a split without the projection would report %.2f dB", mer_naive));
  endtask

  // ------------------------------------------------------------------
  // hold: a whole set read under HOLD while the fit runs
  // ------------------------------------------------------------------

  task automatic test_hold();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    txa_chain chain;
    txa_result_set set;
    txa_pass_record record;
    longint first_end;
    longint hold_cycle;
    longint pass_end;
    logic [31:0] word;
    logic [31:0] magnitude;
    logic [31:0] phase;
    logic [31:0] low;
    logic [31:0] high;
    int expected_pass;
    int found;
    int bad;
    int reads;
    int unmatched;
    int newer;
    bit frozen;
    bit seen;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.9;
    signal.b_im[0][0] = 0.1;
    signal.b_re[0][1] = 0.05;
    signal.b_re[1][0] = -0.12;
    signal.b_im[1][0] = 0.04;
    signal.b_re[2][0] = 0.03;
    start_up(80);
    watchdog_cycles = 30000;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    chain = new("the running fit", model, signal, block_start, shift, mu, 1'b1);

    step("paced blocks, one pass every burst period");
    start_pump(PUMP_PACED);
    wait_irq(4000, "hold_first_pass", seen);
    first_end = core_cycle;
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PASS);
    set_irq_enable(32'h1 << IRQ_HELD);

    step("set HOLD in the middle of pass 2 and read the whole set");
    wait_until_cycle(first_end + burst_period + burst_period / 2);
    hold_freeze("hold", hold_cycle, frozen);
    expected_pass = int'((hold_cycle - first_end + burst_period - 1) / burst_period);
    if (frozen) begin
      read_set(set, 1'b1);
      found = match_chain(set, chain, expected_pass + 4);
      if (found < 0) bad = compare_set(set, chain.get(expected_pass), "hold_set", 1'b1);
      check(found == expected_pass, "hold_set",
            found < 0 ? "the set read under HOLD matches no single pass" :
            $sformatf("set belongs to pass %0d, HOLD was set during pass %0d", found, expected_pass));

      // still frozen after more passes ended
      wait_until_cycle(first_end + (expected_pass + 2) * burst_period + 50);
      reg_read(REG_STATUS, word);
      reg_read(coef_addr(1, 0, 1'b0), low);
      reg_read(curve_mag_addr(10), magnitude);
      reg_read(curve_phase_addr(10), phase);
      check(word[STATUS_HELD] === 1'b1 && int'(low) == set.c_re[1][0] &&
            magnitude == set.magnitude[10] && phase == set.phase[10], "hold_stays_frozen",
            $sformatf("STATUS 0x%08h, COEF_RE(1,0) %0d, curve point 10 %h_%h after pass %0d ended",
                      word, low, phase, magnitude, expected_pass + 2));
    end
    hold_release();
    reg_read(REG_STATUS, word);
    check(word[STATUS_HELD] === 1'b0, "hold_release", $sformatf("STATUS 0x%08h", word));

    step("results follow the fit again after HOLD is cleared");
    found = int'((core_cycle - first_end) / burst_period) + 1;
    wait_until_cycle(first_end + found * burst_period + 30);
    read_set(set, 1'b0);
    bad = compare_set(set, chain.get(found), "hold_released_set", 1'b1);
    check(bad == 0, "hold_released_set", $sformatf("pass %0d: %0d words differ", found, bad));

    step("64-bit halves across a pass end");
    pass_end = first_end + (found + 1) * burst_period;
    wait_until_cycle(pass_end - 40);
    reg_read(power_lo_addr(SUM_YY), low);
    wait_until_cycle(pass_end + 40);
    reg_read(power_hi_addr(SUM_YY), high);
    record = chain.get(found);
    check({high, low} === record.acc[SUM_YY] &&
          chain.get(found + 1).acc[SUM_YY][63:32] != record.acc[SUM_YY][63:32], "power_halves",
          $sformatf("read 0x%08h_%08h, pass %0d published 0x%016h, pass %0d 0x%016h", high, low,
                    found, record.acc[SUM_YY], found + 1, chain.get(found + 1).acc[SUM_YY]));

    step("curve reads while the evaluator writes");
    found = found + 2;
    pass_end = first_end + found * burst_period;
    wait_until_cycle(pass_end - 100);
    reads = 0;
    unmatched = 0;
    newer = 0;
    for (int i = 0; core_cycle < pass_end + 400; i = (i + 5) % POINTS) begin
      reg_read(curve_mag_addr(i), magnitude);
      reg_read(curve_phase_addr(i), phase);
      reads++;
      if ({phase, magnitude} === chain.get(found).curve[i]) begin
        newer++;
      end else if ({phase, magnitude} !== chain.get(found - 1).curve[i]) begin
        unmatched++;
        if (unmatched <= 3)
          $display("  curve point %0d reads %h_%h, neither pass %0d nor %0d", i, phase, magnitude,
                   found - 1, found);
      end
    end
    check(unmatched == 0 && newer > 0 && newer < reads, "curve_read_during_write",
          $sformatf("%0d point reads, %0d from the new pass, %0d from neither", reads, newer,
                    unmatched));
    stop_pump_and_drain(1200);
    reg_read(REG_DROP_COUNT, word);
    check(word == 0, "hold_no_drops", $sformatf("DROP_COUNT %0d", word));
  endtask

  // ------------------------------------------------------------------
  // saturate: full-scale input with saturating basis, coefficients and errors
  // ------------------------------------------------------------------

  // Floor and ceiling of a quotient, for either sign
  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if (a % b != 0 && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint ceil_div(input longint a, input longint b);
    return -floor_div(-a, b);
  endfunction

  // Find reference samples x(n-m), m = 0 to TAPS-1, that give one component
  // of the order-1 partial prediction of n exactly the target value, with the
  // coefficients held. The older samples push the sum towards the target at a
  // falling level, and x(n) then lands it inside the target's floor window.
  function automatic bit steer_prediction(input int c_re[5], input int c_im[5], input int shift,
                                          input bit imag, input longint target,
                                          output int x_re[5], output int x_im[5]);
    longint weight_re[5];
    longint weight_im[5];
    longint target_low;
    longint target_high;
    longint rest;
    longint window_low;
    longint window_high;
    longint x_im_low;
    longint x_im_high;
    int limit;

    limit = 32767 >>> shift;
    for (int m = 0; m < 5; m++) begin
      x_re[m] = 0;
      x_im[m] = 0;
      weight_re[m] = 0;
      weight_im[m] = 0;
    end
    for (int m = 0; m < TAPS; m++) begin
      longint a_re;
      longint a_im;
      a_re = longint'(c_re[m]) >>> 8;
      a_im = longint'(c_im[m]) >>> 8;
      weight_re[m] = (imag ? a_im : a_re) <<< shift;
      weight_im[m] = (imag ? a_re : -a_im) <<< shift;
    end
    target_low = target * 4096;
    target_high = target_low + 4095;
    for (int level = 64; level >= 0; level--) begin
      rest = 0;
      for (int m = 1; m < TAPS; m++) begin
        x_re[m] = ((target < 0) == (weight_re[m] < 0) ? 1 : -1) * (limit * level / 64);
        x_im[m] = ((target < 0) == (weight_im[m] < 0) ? 1 : -1) * (limit * level / 64);
        rest += weight_re[m] * x_re[m] + weight_im[m] * x_im[m];
      end
      for (int u = -limit; u <= limit; u++) begin
        window_low = target_low - rest - weight_re[0] * u;
        window_high = target_high - rest - weight_re[0] * u;
        if (weight_im[0] == 0) begin
          x_im_low = window_low <= 0 && window_high >= 0 ? 0 : 1;
          x_im_high = 0;
        end else if (weight_im[0] > 0) begin
          x_im_low = ceil_div(window_low, weight_im[0]);
          x_im_high = floor_div(window_high, weight_im[0]);
        end else begin
          x_im_low = ceil_div(window_high, weight_im[0]);
          x_im_high = floor_div(window_low, weight_im[0]);
        end
        if (x_im_low < -limit) x_im_low = -limit;
        if (x_im_high > limit) x_im_high = limit;
        if (x_im_low <= x_im_high) begin
          x_re[0] = u;
          x_im[0] = int'(x_im_low);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic test_saturate();
    int mu[4] = '{0, 1, 2, 3};
    int shift[4] = '{1, 3, 5, 7};
    longint boundary[9] = '{-524288, -524287, -524286, -524285, -524284,
                            524287, 524286, 524285, 524284};
    txa_pass_record expected;
    int minimum_inputs;
    int basis_limits;
    int coefficient_limits;
    int prediction_limits;
    int error_limits;
    int boundary_hits;
    int basis_re[4];
    int basis_im[4];

    signal.levels = 4;
    signal.rms = 0.6;
    signal.allow_min = 1'b1;
    signal.spike_every = 37;
    signal.noise_rms = 0.01;
    signal.b_re[0][0] = 1.3;
    signal.b_im[0][0] = 0.2;
    signal.b_re[1][0] = -0.35;
    signal.b_im[1][0] = 0.1;
    signal.b_re[2][0] = 0.1;
    start_up(64);
    watchdog_cycles = 30000;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    align_on_preamble("saturate_alignment");

    minimum_inputs = 0;
    basis_limits = 0;
    coefficient_limits = 0;
    prediction_limits = 0;
    error_limits = 0;
    boundary_hits = 0;
    for (int pass = 1; pass <= 6; pass++) begin

      // Drive the order-1 coefficient past both rails first. The received
      // signal is 40 times a small reference, far beyond the Q4.20 range.
      if (pass <= 3) begin
        step(pass == 3 ? "partial predictions on the 20-bit limits and up to 4 LSBs inside them" :
             $sformatf("coefficient limit pass %0d", pass));
        signal.rms = 0.017;
        signal.y_gain = 40.0;
        signal.b_im[0][0] = -1.0;
        signal.spike_every = 0;
      end else begin
        step($sformatf("full-scale pass %0d", pass));
        signal.rms = 0.6;
        signal.y_gain = 1.0;
        signal.b_im[0][0] = 0.2;
        signal.spike_every = 37;
      end
      if (pass == 3 || pass == 4 || pass == 6) begin
        config_adapt = pass == 4;
        write_ctrl();
      end

      // With the coefficients held, steer the order-1 prediction of every
      // twelfth sample onto a value at or just inside a 20-bit limit.
      if (pass == 3) begin
        signal.extend(block_start + BLOCK - 1);
        for (int t = 0; t < 18; t++) begin
          int x_re[5];
          int x_im[5];
          int n;
          n = block_start + 40 + 12 * t;
          if (steer_prediction(model.c_re[0], model.c_im[0], shift[0], t >= 9, boundary[t % 9],
                               x_re, x_im)) begin
            for (int m = 0; m < TAPS; m++) begin
              signal.x_re[n - m] = x_re[m];
              signal.x_im[n - m] = x_im[m];
            end
          end
        end
      end
      begin_block(expected);
      if (pass == 3) begin
        for (int t = 0; t < 18; t++) begin
          int j;
          int value;
          j = 40 + 12 * t;
          value = t >= 9 ? model.pp_im[0][j] : model.pp_re[0][j];
          if (value == boundary[t % 9]) boundary_hits++;
          else $display("  sample %0d: order-1 %s prediction %0d, aimed at %0d", j,
                        t >= 9 ? "imaginary" : "real", value, boundary[t % 9]);
        end
      end
      for (int j = 0; j < BLOCK; j++) begin
        int index;
        index = expected.start + j;
        minimum_inputs += (signal.x_re[index] == -32768) + (signal.x_im[index] == -32768) +
                          (signal.y_re[index] == -32768) + (signal.y_im[index] == -32768);
        model_basis(signal.x_re[index], signal.x_im[index], shift, basis_re, basis_im);
        for (int q = 0; q < 4; q++)
          basis_limits += (basis_re[q] == 32767 || basis_re[q] == -32767) +
                          (basis_im[q] == 32767 || basis_im[q] == -32767);
        if (j >= TAPS - 1) begin
          error_limits += (model.err_re[j] == 32767 || model.err_re[j] == -32767) +
                          (model.err_im[j] == 32767 || model.err_im[j] == -32767);
          for (int q = 0; q < 4; q++)
            prediction_limits += (model.pp_re[q][j] == 524287 || model.pp_re[q][j] == -524288) +
                                 (model.pp_im[q][j] == 524287 || model.pp_im[q][j] == -524288);
        end
      end
      for (int q = 0; q < 4; q++)
        for (int m = 0; m < TAPS; m++)
          coefficient_limits += (expected.c_re[q][m] == 8388607 || expected.c_re[q][m] == -8388607) +
                                (expected.c_im[q][m] == 8388607 || expected.c_im[q][m] == -8388607);
      finish_block($sformatf("saturate_pass_%0d", pass), expected, pass != 6);
    end
    check(minimum_inputs > 0 && basis_limits > 0 && coefficient_limits > 0 &&
          prediction_limits > 0 && error_limits > 0, "saturate_stimulus",
          $sformatf("-32768 inputs %0d, basis %0d, coefficient %0d, prediction %0d, error %0d at their limits",
                    minimum_inputs, basis_limits, coefficient_limits, prediction_limits,
                    error_limits));
    check(boundary_hits == 18, "saturate_boundary_stimulus",
          $sformatf("%0d of 18 order-1 predictions on their aimed value at or inside a limit",
                    boundary_hits));
  endtask

  // ------------------------------------------------------------------
  // Resets during transfers between axi_clk and core_clk
  // ------------------------------------------------------------------

  // Outcomes of a core access that meets a core reset
  localparam int OUTCOME_ILLEGAL = 0;
  localparam int OUTCOME_BEFORE = 1;
  localparam int OUTCOME_SLVERR = 2;
  localparam int OUTCOME_WAITED = 3;

  int accepted_as_seen = 0;

  // axi_clk rises with the odd core edges, so edge 1, 3, 5 and so on.
  function automatic longint next_axi_edge(input longint cycle);
    return cycle % 2 == 1 ? cycle + 2 : cycle + 1;
  endfunction

  // Judge an access that a core reset may have caught. The reset acts at core
  // edge R, the second after core_rst_n fell, and the AXI side sees it at its
  // first edge S after R. A queued access waited behind another core access,
  // so the bench can't tell when it reached the core.
  function automatic int judge_caught(input string name, input axil_result_t result,
                                      input bit is_read, input logic [31:0] earlier,
                                      input logic [31:0] after, input bit queued);
    string outcome;
    longint acted;
    longint seen;
    bit finished_early;
    bit caught;
    bit waited;
    int verdict;

    acted = core_reset_fell + 2;
    seen = next_axi_edge(acted);
    finished_early = result.resp === RESP_OKAY && (!is_read || result.data === earlier) &&
             result.responded <= acted && result.accepted <= acted - 2;
    caught = result.resp === RESP_SLVERR && (!is_read || result.data === 32'h0) &&
             (queued || result.accepted <= seen) && result.responded == next_axi_edge(seen);
    waited = result.resp === RESP_OKAY && (!is_read || result.data === after) &&
             (queued || result.accepted > seen) && result.responded > core_reset_rose + 2;
    if (result.accepted == seen) accepted_as_seen++;
    verdict = OUTCOME_ILLEGAL;
    outcome = "no legal outcome";
    if (!result.done) begin
      outcome = result.timeout ? "no response" : "aborted";
    end else if (finished_early) begin
      verdict = OUTCOME_BEFORE;
      outcome = "finished before the reset acted";
    end else if (caught) begin
      verdict = OUTCOME_SLVERR;
      outcome = "caught, SLVERR";
    end else if (waited) begin
      verdict = OUTCOME_WAITED;
      outcome = "waited for the core";
    end
    check(verdict != OUTCOME_ILLEGAL, name,
          $sformatf("%s: resp %b data %0d, accepted %0d, response %0d, reset acts %0d, seen %0d, released %0d",
                    outcome, result.resp, result.data, result.accepted, result.responded, acted, seen,
                    core_reset_rose));
    return verdict;
  endfunction

  // Core reset offset core cycles after a core access is issued. A negative
  // offset issues the access (1 - offset) / 2 core cycles after the reset
  // begins, and an odd one moves the reset by one core cycle, so that both
  // phases of axi_clk meet it.
  task automatic core_reset_during_access(input string name, input int offset, input bit is_write,
                                          input int filler, output int verdict,
                                          output int margin);
    axil_result_t caught;
    axil_result_t after;
    logic [31:0] value;

    queue_filler(filler, filler);
    core_wait(filler + 40);
    reg_read(REG_DISCARD_REF, value);
    if (value != filler)
      check(1'b0, {name, "_setup"}, $sformatf("DISCARD_REF %0d after a filler of %0d", value, filler));
    core_wait(offset < 0 ? 1 - offset % 2 : 1);
    fork
      begin
        if (offset < 0) begin
          wait (core_rst_n === 1'b0);
          core_wait((1 - offset) / 2);
        end
        if (is_write) axil.write(REG_CMD, 32'h0, 4'hF, caught);
        else axil.read(REG_DISCARD_REF, caught);
      end
      begin
        if (offset >= 0) begin
          wait ((is_write ? s_axil_awvalid : s_axil_arvalid) === 1'b1);
          #(CONTROL_POINT - DRIVE_POINT);
          if (offset > 0) core_wait(offset);
        end
        pulse_core_reset(CORE_RESET_CYCLES);

        // access in the first cycle after the reset, on the other channel
        if (is_write) axil.read(REG_DISCARD_RX, after);
        else axil.write(REG_CMD, 32'h0, 4'hF, after);
      end
    join
    verdict = judge_caught(name, caught, !is_write, filler, 32'h0, 1'b0);
    margin = int'(core_reset_fell + 2 - caught.accepted);
    check(after.done && after.resp === RESP_OKAY && (!is_write || after.data === 32'h0) &&
          after.answered > core_reset_rose, {name, "_next_access"},
          $sformatf("resp %b data %0d answered %0d, reset ended %0d", after.resp, after.data,
                    after.answered, core_reset_rose));
  endtask

  // Axi reset offset core cycles after a core access is issued
  task automatic axi_reset_during_access(input string name, input int offset, input bit is_write,
                                         input logic [31:0] ref_value,
                                         input logic [31:0] rx_value);
    axil_result_t caught;
    axil_result_t after;
    logic [31:0] word;
    bit legal;

    core_wait(1);
    fork
      begin
        if (is_write) axil.write(REG_CMD, 32'h0, 4'hF, caught);
        else axil.read(REG_DISCARD_REF, caught);
      end
      begin
        wait ((is_write ? s_axil_awvalid : s_axil_arvalid) === 1'b1);
        #(CONTROL_POINT - DRIVE_POINT);
        if (offset > 0) core_wait(offset);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join

    // the access in the first cycle after the reset returns its own data
    axil.read(REG_DISCARD_RX, after);
    legal = caught.aborted || caught.done && caught.answered <= axi_reset_fell + 2 &&
            caught.resp === RESP_OKAY && (is_write || caught.data === ref_value);
    check(legal && after.done && after.resp === RESP_OKAY && after.data === rx_value, name,
          $sformatf("caught access: done %0b aborted %0b resp %b data %0d; next read resp %b data %0d, expected %0d",
                    caught.done, caught.aborted, caught.resp, caught.data, after.resp, after.data,
                    rx_value));
    reg_read(REG_IRQ_STATUS, word);
    check(word === 32'h0, {name, "_no_event"}, $sformatf("IRQ_STATUS 0x%08h", word));
  endtask

  // ------------------------------------------------------------------
  // reset_core: core reset alone, in mid-traffic and across transfers
  // ------------------------------------------------------------------

  task automatic test_reset_core();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    txa_chain chains[$];
    txa_chain chain;
    axil_result_t caught;
    axil_result_t after;
    axil_result_t read_result;
    axil_result_t write_result;
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    int first_ref;
    int first_rx;
    int end_ref;
    int end_rx;
    int start;
    int found_chain;
    int found_pass;
    int read_cycles;
    int write_cycles;
    bit seen;
    bit both_outstanding;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.95;
    signal.b_re[1][0] = -0.1;
    signal.frame_length = 150;
    start_up(64);
    watchdog_cycles = 60000;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    chain = new("the fit before the reset", model, signal, block_start, shift, mu, 1'b1);
    chains.push_back(chain);

    step("core reset in mid-traffic, with a core read outstanding");
    start_pump(PUMP_PACED);
    wait_irq(4000, "reset_core_first_pass", seen);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PASS);
    set_irq_enable(32'h1 << IRQ_HELD);
    wait_until_cycle(next_burst + 100 + signal.rng.below(300));
    fork
      axil.read(REG_PASS_COUNT, caught);
      begin
        wait (s_axil_arvalid === 1'b1);
        #(CONTROL_POINT - DRIVE_POINT);
        core_wait(2);
        pulse_core_reset(CORE_RESET_CYCLES);
        axil.write(REG_CMD, 32'h0, 4'hF, after);
      end
    join
    void'(judge_caught("reset_core_mid_traffic_read", caught, 1'b1, 32'd1, 32'd0, 1'b0));
    check(after.done && after.resp === RESP_OKAY && after.answered > core_reset_rose,
          "reset_core_next_access", $sformatf("CMD write resp %b answered %0d, reset ended %0d",
                                              after.resp, after.answered, core_reset_rose));
    reg_read(REG_IRQ_STATUS, word);
    check(word[IRQ_REALIGN] === 1'b1, "reset_core_realign_event", $sformatf("IRQ_STATUS 0x%08h", word));
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_expect(REG_CTRL, ctrl_word(), 32'h7, "reset_core_keeps_ctrl");
    reg_expect(REG_MU, pack_mu(mu), 32'hFFFF, "reset_core_keeps_mu");
    reg_expect(REG_SHIFT, pack_shift(shift), 32'h7777, "reset_core_keeps_shift");
    reg_expect(REG_FIT_CYCLES, 32'h0, 32'hFFFF_FFFF, "reset_core_clears_fit_cycles");
    reg_expect(coef_addr(0, 0, 1'b0), 32'h0, 32'hFFFF_FFFF, "reset_core_clears_coefficients");
    reg_expect(coef_addr(0, 7, 1'b0), 32'h0, 32'hFFFF_FFFF, "reset_core_clears_coefficient_sum");
    reg_expect(power_lo_addr(SUM_YY), 32'h0, 32'hFFFF_FFFF, "reset_core_clears_power");
    reg_expect(REG_POWER_SAMPLES, 32'h0, 32'hFFFF_FFFF, "reset_core_clears_samples");
    reg_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "reset_core_clears_drops");

    // pairing restarts at the frame after each stream's first tlast
    first_ref = first_taken_after(1'b0, core_reset_rose);
    first_rx = first_taken_after(1'b1, core_reset_rose);
    end_ref = frame_end_from(1'b0, first_ref);
    end_rx = frame_end_from(1'b1, first_rx);
    start = (end_ref > end_rx ? end_ref : end_rx) + 1;
    $display("  after the reset: ref resumes at %0d, rx at %0d, frames end at %0d and %0d",
             first_ref, first_rx, end_ref, end_rx);
    check(end_ref == end_rx && first_ref >= 0, "reset_core_frame", "both streams resume in one frame");
    model = new(TAPS);
    chain = new("the fit after the reset", model, signal, start, shift, mu, 1'b1);
    chains.push_back(chain);
    verify_chain("reset_core_realigned", chains, 1, found_chain, found_pass);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(discard_ref == beats_between(1'b0, first_ref, start - 1) &&
          discard_rx == beats_between(1'b1, first_rx, start - 1), "reset_core_discards",
          $sformatf("DISCARD_REF %0d, DISCARD_RX %0d, expected %0d and %0d", discard_ref, discard_rx,
                    beats_between(1'b0, first_ref, start - 1), beats_between(1'b1, first_rx, start - 1)));

    step("core reset with a core read and a core write outstanding");
    stop_pump_and_drain(1500);
    core_wait(2 * EXPECTED_FIT_CYCLES);
    reg_read(REG_DISCARD_REF, discard_ref);
    both_outstanding = 1'b0;
    fork
      axil.read(REG_DISCARD_REF, read_result);
      axil.write(REG_CMD, 32'h0, 4'hF, write_result);
      begin
        for (int i = 0; i < 40; i++) begin
          core_wait(1);
          if (axil.read_pending && axil.write_pending) begin
            both_outstanding = 1'b1;
            break;
          end
          if (axil.read_pending && i > 6) break;
        end
        pulse_core_reset(CORE_RESET_CYCLES);
      end
    join
    $display("  read and write %s outstanding together when the reset began",
             both_outstanding ? "were" : "were not");
    void'(judge_caught("reset_core_outstanding_read", read_result, 1'b1, discard_ref, 32'h0,
                       both_outstanding));
    void'(judge_caught("reset_core_outstanding_write", write_result, 1'b0, 32'h0, 32'h0, 1'b0));
    check(read_result.resp === RESP_SLVERR || write_result.resp === RESP_SLVERR,
          "reset_core_slverr", $sformatf("read resp %b, write resp %b", read_result.resp,
                                         write_result.resp));

    step("core reset in each core cycle of a core read and a core write");
    axil.read(REG_DISCARD_REF, read_result);
    read_cycles = int'(read_result.answered - read_result.issued);
    axil.write(REG_CMD, 32'h0, 4'hF, write_result);
    write_cycles = int'(write_result.answered - write_result.issued);
    $display("  a core read takes %0d core cycles, a core write %0d", read_cycles, write_cycles);
    for (int kind = 0; kind < 2; kind++) begin
      int before_least;
      int caught_least;
      int caught_most;
      int verdict;
      int margin;
      string kind_name;

      // Sweep the reset across the access. The margin is how many core cycles
      // before the reset acted the access was accepted, and every access that
      // finished before the reset must have a larger one than every caught access.
      kind_name = kind == 0 ? "read" : "write";
      before_least = 1000;
      caught_least = 1000;
      caught_most = -1000;
      accepted_as_seen = 0;
      for (int offset = -4; offset <= (kind == 0 ? read_cycles : write_cycles) + 2; offset++) begin
        core_reset_during_access($sformatf("core_reset_%s_offset_%0d", kind_name, offset), offset,
                                 kind == 1, 64 + (offset + 4) % 9, verdict, margin);
        if (verdict == OUTCOME_BEFORE && margin < before_least) before_least = margin;
        if (verdict == OUTCOME_SLVERR && margin < caught_least) caught_least = margin;
        if (verdict == OUTCOME_SLVERR && margin > caught_most) caught_most = margin;
      end
      check(accepted_as_seen > 0, {"core_reset_", kind_name, "_boundary"},
            $sformatf("%0d accesses accepted at the axi_clk edge that first saw the reset",
                      accepted_as_seen));
      check(caught_most >= caught_least && before_least > caught_most,
            {"core_reset_", kind_name, "_window"},
            $sformatf("SLVERR for margins %0d to %0d core cycles, OKAY with its data from %0d",
                      caught_least, caught_most, before_least));
    end

    step("longer core reset, read from inside it");
    queue_filler(72, 72);
    stop_pump_and_drain(200);
    core_wait(10);
    fork
      pulse_core_reset(40);
      begin
        core_wait(12);
        reg_read(REG_STATUS, status);
        check(status[STATUS_CORE_RESET] === 1'b1, "status_core_reset", $sformatf("STATUS 0x%08h", status));
        axil.read(REG_DISCARD_REF, read_result);
        check(read_result.done && read_result.resp === RESP_OKAY && read_result.data === 32'h0 &&
              read_result.answered > core_reset_rose, "core_access_waits_for_core",
              $sformatf("resp %b data %0d answered %0d, reset ended %0d", read_result.resp,
                        read_result.data, read_result.answered, core_reset_rose));
      end
    join
    core_wait(10);
    reg_read(REG_STATUS, status);
    check(status[STATUS_CORE_RESET] === 1'b0, "status_core_reset_clear", $sformatf("STATUS 0x%08h", status));
  endtask

  // ------------------------------------------------------------------
  // reset_axi: axi reset alone, fe reset alone, all together
  // ------------------------------------------------------------------

  task automatic test_reset_axi();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    int new_mu[4] = '{4, 4, 6, 6};
    int new_shift[4] = '{1, 2, 3, 4};
    txa_chain chains[$];
    txa_chain chain;
    txa_pass_record record;
    txa_result_set set;
    axil_result_t caught;
    axil_result_t after;
    axil_result_t result;
    logic [31:0] word;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    logic [31:0] pass_count;
    longint first_end;
    int seen_events[$];
    int read_cycles;
    int bad;
    int found_chain;
    int found_pass;
    int transitions;
    bit seen;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.95;
    signal.b_im[0][0] = -0.05;
    signal.b_re[1][0] = -0.1;
    signal.frame_length = 170;
    start_up(68);
    skip_rx[3] = 1'b1;
    watchdog_cycles = 60000;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    chain = new("the fit before the axi reset", model, signal, block_start, shift, mu, 1'b1);
    chains.push_back(chain);

    step("axi reset in mid-traffic, during pass 1, with a core read outstanding");
    start_pump(PUMP_PACED);
    wait_irq(4000, "reset_axi_first_pass", seen);
    first_end = core_cycle;
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PASS);
    wait_until_cycle(first_end + 300);
    fork
      axil.read(REG_FIT_CYCLES, caught);
      begin
        wait (s_axil_arvalid === 1'b1);
        #(CONTROL_POINT - DRIVE_POINT);
        core_wait(3);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
    join
    axil.read(REG_CTRL, after);
    check(after.done && after.resp === RESP_OKAY && after.data === 32'h0, "reset_axi_next_access",
          $sformatf("CTRL read resp %b data 0x%08h", after.resp, after.data));
    check(caught.aborted || caught.done && caught.answered <= axi_reset_fell + 2,
          "reset_axi_caught_read", $sformatf("done %0b aborted %0b", caught.done, caught.aborted));
    check(irq === 1'b0, "reset_axi_irq_low", $sformatf("irq %b", irq));
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hF, "reset_axi_clears_irq_enable");
    reg_expect(REG_MU, MU_RESET, 32'hFFFF, "reset_axi_clears_mu");
    reg_expect(REG_SHIFT, 32'h0, 32'h7777, "reset_axi_clears_shift");

    // the pass finishes with the sampled configuration, then capture stops
    wait_until_cycle(first_end + burst_period + 300);
    reg_read(REG_IRQ_STATUS, word);
    check(word[IRQ_PASS] === 1'b1, "reset_axi_pass_event", $sformatf("IRQ_STATUS 0x%08h", word));
    read_set(set, 1'b0);
    bad = compare_set(set, chain.get(1), "reset_axi_finished_pass", 1'b1);
    check(bad == 0, "reset_axi_finished_pass", $sformatf("pass 1: %0d words differ", bad));
    wait_until_cycle(first_end + 3 * burst_period + 300);
    reg_read(REG_PASS_COUNT, pass_count);
    reg_read(REG_DROP_COUNT, word);
    check(pass_count == 2 && word == 0, "reset_axi_capture_stops",
          $sformatf("PASS_COUNT %0d, DROP_COUNT %0d", pass_count, word));

    step("enable again, with a new configuration; fe reset alone during the pass");
    stop_pump_and_drain(1500);
    core_wait(20);
    configure(new_mu, new_shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    reg_write(REG_IRQ_STATUS, 32'hF);
    core_wait(20);
    model = copy_model(chain.get(1).state);
    block_start = next_index;
    begin_block(record);
    fork
      begin
        core_wait(600 + signal.rng.below(300));
        pulse_fe_reset(FE_RESET_CYCLES);
      end
      finish_block("reset_axi_enable_again", record, 1'b1);
    join

    step("axi reset in each core cycle of a core read and a core write");
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(discard_ref == signal.preamble && discard_rx == signal.preamble - 1, "reset_axi_discards",
          $sformatf("DISCARD_REF %0d, DISCARD_RX %0d with one rx beat left out of the preamble",
                    discard_ref, discard_rx));
    axil.read(REG_DISCARD_REF, result);
    read_cycles = int'(result.answered - result.issued);
    for (int offset = 0; offset <= read_cycles + 2; offset++)
      axi_reset_during_access($sformatf("axi_reset_read_offset_%0d", offset), offset, 1'b0,
                              discard_ref, discard_rx);
    for (int offset = 0; offset <= read_cycles + 2; offset++)
      axi_reset_during_access($sformatf("axi_reset_write_offset_%0d", offset), offset, 1'b1,
                              discard_ref, discard_rx);

    step("axi reset around the REALIGN event that a core reset raises");
    for (int offset = -16; offset <= 24; offset += 2) begin
      longint origin;
      origin = core_cycle + 24;
      fork
        begin
          wait_until_cycle(origin);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
        begin
          wait_until_cycle(origin + CORE_RESET_CYCLES + offset);
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      join
      core_wait(40);
      reg_read(REG_IRQ_STATUS, word);
      seen_events.push_back(word[IRQ_REALIGN]);
      reg_write(REG_IRQ_STATUS, 32'hF);
    end
    transitions = 0;
    for (int i = 1; i < seen_events.size(); i++) transitions += seen_events[i] != seen_events[i-1];
    check(seen_events[0] == 1 && seen_events[seen_events.size()-1] == 0 && transitions == 1,
          "reset_axi_event_crossing",
          $sformatf("REALIGN seen %p for axi resets from 16 cycles before to 24 after the core reset ends",
                    seen_events));

    step("all three resets together in mid-traffic");
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_HELD);
    queue_filler(70, 70);
    core_wait(40);
    start_pump(PUMP_PACED);
    core_wait(200 + signal.rng.below(200));
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_axi_reset(AXI_RESET_CYCLES);
      pulse_fe_reset(FE_RESET_CYCLES);
    join
    axil.read(REG_CTRL, result);
    check(result.done && result.resp === RESP_OKAY && result.data === 32'h0, "reset_all_next_access",
          $sformatf("CTRL read resp %b data 0x%08h", result.resp, result.data));
    stop_pump_and_drain(1500);
    queue_filler(66, 66);
    stop_pump_and_drain(200);
    core_wait(10);
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_HELD);
    core_wait(20);
    model = new(TAPS);
    chain = new("the fit after all resets", model, signal, next_index, shift, mu, 1'b1);
    chains.push_back(chain);
    start_pump(PUMP_PACED);
    verify_chain("reset_all_restart", chains, chains.size() - 1, found_chain, found_pass);
    stop_pump_and_drain(1500);
  endtask

  // ------------------------------------------------------------------
  // align: stream offsets, lost beats, core resets and realignment
  // ------------------------------------------------------------------

  // Pick a frame whose end falls inside the block that capture fills then
  function automatic int pick_frame_end(input txa_chain chain, input int after);
    int frame_last;
    int position;
    frame_last = frame_end_from(1'b0, after);
    for (int tries = 0; tries < 64; tries++) begin
      position = (frame_last - 1 - chain.start) % BLOCK;
      if (frame_last - 1 >= chain.start && position >= 40 && position <= 470) return frame_last;
      frame_last = frame_end_from(1'b0, frame_last + 1);
    end
    return -1;
  endfunction

  // Drop one beat of a frame on one stream and check the block restarts after that frame
  task automatic lost_beat(input string name, input bit rx, inout txa_chain chains[$]);
    txa_chain chain;
    txa_chain next;
    txa_model origin;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    logic [31:0] word;
    int frame_last;
    int lost;
    int block;
    int block_first;
    int found_chain;
    int found_pass;

    chain = chains[chains.size() - 1];
    frame_last = pick_frame_end(chain, next_index + 40);
    lost = frame_last - 20;
    block = (frame_last - 1 - chain.start) / BLOCK;
    block_first = chain.start + block * BLOCK;
    if (rx) skip_rx[lost] = 1'b1;
    else skip_ref[lost] = 1'b1;
    origin = block == 0 ? chain.origin : chain.get(block - 1).state;
    next = new($sformatf("the fit after the lost %s beat", stream_name[rx]), origin, signal,
               frame_last + 1, chain.shift, chain.mu, chain.adapt);
    chains.push_back(next);
    $display("  %s beat %0d left out; frame ends at %0d inside the block from %0d", stream_name[rx],
             lost, frame_last, block_first);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    wait (next_index > frame_last + BLOCK + 64);
    core_wait(700);
    verify_chain(name, chains, chains.size() - 1, found_chain, found_pass);
    reg_read(REG_DISCARD_REF, word);
    check(word - discard_ref == beats_between(1'b0, block_first, frame_last), {name, "_ref_discards"},
          $sformatf("DISCARD_REF grew by %0d, expected %0d", word - discard_ref,
                    beats_between(1'b0, block_first, frame_last)));
    reg_read(REG_DISCARD_RX, word);
    check(word - discard_rx == beats_between(1'b1, block_first, frame_last), {name, "_rx_discards"},
          $sformatf("DISCARD_RX grew by %0d, expected %0d", word - discard_rx,
                    beats_between(1'b1, block_first, frame_last)));
    reg_read(REG_IRQ_STATUS, word);
    check(word[IRQ_REALIGN] === 1'b1, {name, "_realign_event"}, $sformatf("IRQ_STATUS 0x%08h", word));
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REALIGN);
  endtask

  // Core reset that takes the tlast of the leading stream but leaves the other
  // stream lag beats before its own tlast
  task automatic split_reset(input string name, input int lag, input bit rx_leads,
                             output int first_ref, output int first_rx);
    int head;
    int other;
    bit found;
    found = 1'b0;
    for (int i = 0; i < 4000 && !found; i++) begin
      head = rx_leads ? rx_source.head_index() : ref_source.head_index();
      other = rx_leads ? ref_source.head_index() : rx_source.head_index();
      if (head > 0 && signal.frame_end(head + 1) != 0 && other == head - lag &&
          s_ref_tready === 1'b1 && s_rx_tready === 1'b1) begin
        found = 1'b1;
        pulse_core_reset(CORE_RESET_CYCLES);
        $display("  %s tlast %0d taken just before the reset, the other stream %0d beats behind",
                 stream_name[rx_leads], head + 1, lag);
      end else begin
        core_wait(1);
      end
    end
    if (!found) check(1'b0, name, $sformatf("no cycle found with one stream %0d beats ahead", lag));
    core_wait(60);
    first_ref = first_taken_after(1'b0, core_reset_rose);
    first_rx = first_taken_after(1'b1, core_reset_rose);
  endtask

  task automatic test_align();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    txa_chain chains[$];
    txa_chain chain;
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    int first_ref;
    int first_rx;
    int end_ref;
    int end_rx;
    int start;
    int head;
    int found_chain;
    int found_pass;
    int candidates;
    int stable;
    bit near_last;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.92;
    signal.b_im[0][0] = 0.04;
    signal.b_re[0][1] = 0.05;
    signal.b_re[1][0] = -0.12;
    signal.frame_length = 160;
    start_up(64);
    watchdog_cycles = 90000;
    rx_offset = 1;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_HELD);
    chain = new("the first fit", model, signal, block_start, shift, mu, 1'b1);
    chains.push_back(chain);

    step("rx one cycle behind ref, initial alignment");
    start_pump(PUMP_PACED);
    core_wait(1600);
    verify_chain("align_initial", chains, 0, found_chain, found_pass);
    reg_read(REG_STATUS, status);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(status[STATUS_ALIGNED] === 1'b1 && discard_ref == signal.preamble &&
          discard_rx == signal.preamble, "align_initial_discards",
          $sformatf("STATUS 0x%08h, DISCARD_REF %0d, DISCARD_RX %0d", status, discard_ref, discard_rx));
    reg_write(REG_IRQ_STATUS, 32'hF);

    step("a frame that lost one beat on the reference stream");
    lost_beat("align_lost_ref_beat", 1'b0, chains);

    step("a frame that lost one beat on the received stream");
    lost_beat("align_lost_rx_beat", 1'b1, chains);

    step("ref starts SKID_DEPTH+1 beats before rx");
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    rx_offset = SKID_DEPTH + 1;
    core_wait(2 * burst_period);
    verify_chain("align_skid_offset", chains, chains.size() - 1, found_chain, found_pass);
    reg_read(REG_DISCARD_REF, word);
    check(word == discard_ref, "align_skid_offset_no_discard", $sformatf("DISCARD_REF %0d, before %0d",
                                                                        word, discard_ref));
    reg_read(REG_IRQ_STATUS, word);
    check(word[IRQ_REALIGN] === 1'b0, "align_skid_offset_no_realign", $sformatf("IRQ_STATUS 0x%08h", word));

    step("core reset in mid-frame, rx one cycle behind");
    rx_offset = 1;
    core_wait(burst_period - 300);
    for (int i = 0; i < 3000; i++) begin
      head = ref_source.head_index();
      near_last = head < 0;
      for (int d = -3; d <= 4 && !near_last; d++) near_last = signal.frame_end(head + d) != 0;
      if (!near_last && s_ref_tready === 1'b1) break;
      core_wait(1);
    end
    pulse_core_reset(CORE_RESET_CYCLES);
    core_wait(60);
    first_ref = first_taken_after(1'b0, core_reset_rose);
    first_rx = first_taken_after(1'b1, core_reset_rose);
    end_ref = frame_end_from(1'b0, first_ref);
    end_rx = frame_end_from(1'b1, first_rx);
    start = end_ref + 1;
    $display("  after the reset: ref resumes at %0d, rx at %0d, frames end at %0d and %0d", first_ref,
             first_rx, end_ref, end_rx);
    model = new(TAPS);
    chain = new("the fit after a core reset", model, signal, start, shift, mu, 1'b1);
    chains.push_back(chain);
    wait (next_index > start + BLOCK + 64);
    core_wait(700);
    verify_chain("align_core_reset", chains, chains.size() - 1, found_chain, found_pass);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(end_ref == end_rx && discard_ref == beats_between(1'b0, first_ref, start - 1) &&
          discard_rx == beats_between(1'b1, first_rx, start - 1), "align_core_reset_discards",
          $sformatf("DISCARD_REF %0d, DISCARD_RX %0d, expected %0d and %0d", discard_ref, discard_rx,
                    beats_between(1'b0, first_ref, start - 1), beats_between(1'b1, first_rx, start - 1)));

    step("core reset between the ref tlast and the rx tlast, paced input");
    reg_write(REG_IRQ_STATUS, 32'hF);
    split_reset("align_split_reset", 1, 1'b0, first_ref, first_rx);
    end_ref = frame_end_from(1'b0, first_ref);
    end_rx = frame_end_from(1'b1, first_rx);
    $display("  after the reset: ref resumes at %0d, rx at %0d, frames end at %0d and %0d", first_ref,
             first_rx, end_ref, end_rx);
    model = new(TAPS);
    candidates = chains.size();
    start = (end_ref > end_rx ? end_ref : end_rx) + 1;
    for (int k = 0; k < 6; k++) begin
      chain = new($sformatf("the fit from frame start %0d", start), model, signal, start, shift, mu, 1'b1);
      chains.push_back(chain);
      start = frame_end_from(1'b0, start) + 1;
    end
    wait_start = chains[candidates].start;
    wait (next_index > wait_start + BLOCK + 64);
    core_wait(700);
    found_chain = -1;
    for (int attempt = 0; attempt < 6 && found_chain < candidates; attempt++) begin
      txa_result_set set;
      hold_read("align_split_reset", set, 1'b0);
      found_chain = -1;
      for (int c = 0; c < chains.size() && found_chain < 0; c++) begin
        found_pass = match_chain(set, chains[c], 4);
        if (found_pass >= 0) found_chain = c;
      end
      if (found_chain < 0) break;
    end
    if (found_chain >= candidates) begin
      start = chains[found_chain].start;
      reg_read(REG_DISCARD_REF, discard_ref);
      reg_read(REG_DISCARD_RX, discard_rx);
      check(discard_ref == beats_between(1'b0, first_ref, start - 1) &&
            discard_rx == beats_between(1'b1, first_rx, start - 1), "align_split_reset",
            $sformatf("pairing resumed at frame start %0d, %0d frames after the first choice; DISCARD_REF %0d, DISCARD_RX %0d",
                      start, found_chain - candidates, discard_ref, discard_rx));
    end else begin
      check(1'b0, "align_split_reset", "no frozen set matches a pass on aligned frames after the reset");
    end
    chain = chains[found_chain >= candidates ? found_chain : candidates];

    stop_pump_and_drain(1500);
  endtask

  // ------------------------------------------------------------------
  // align_full_rate: core reset between the tlasts, then lost tlasts, at the full rate
  // ------------------------------------------------------------------

  task automatic test_align_full_rate();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    txa_chain chain;
    int found_pass;
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    int first_ref;
    int first_rx;
    int start;
    int stable;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.92;
    signal.b_re[1][0] = -0.12;
    signal.frame_length = 160;
    start_up(64);
    watchdog_cycles = 60000;
    rx_offset = 1;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_HELD);

    step("rx one cycle behind ref at the full rate");
    start_pump(PUMP_FULL);
    core_wait(400);
    reg_read(REG_STATUS, status);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(status[STATUS_ALIGNED] === 1'b1 && discard_ref == signal.preamble &&
          discard_rx == signal.preamble, "align_full_rate_initial",
          $sformatf("STATUS 0x%08h, DISCARD_REF %0d, DISCARD_RX %0d", status, discard_ref, discard_rx));

    // The outcome turns on the cycles that each stream loses while it waits
    // armed, so sweep the lag and the leading stream.
    for (int scenario = 0; scenario < 6; scenario++) begin
      int lag;
      bit rx_leads;
      string name;

      lag = 1 + scenario % 3;
      rx_leads = scenario >= 3;
      name = $sformatf("align_split_full_rate_%s_%0d", stream_name[rx_leads], lag);
      step($sformatf("core reset between the tlasts at the full rate, %s leading by %0d beats",
                     stream_name[rx_leads], lag));
      stop_pump_and_drain(1500);
      core_wait(20);
      rx_offset = rx_leads ? -lag : lag;
      start_pump(PUMP_FULL);
      core_wait(300);
      split_reset(name, lag, rx_leads, first_ref, first_rx);
      stable = 0;
      discard_ref = 0;
      discard_rx = 0;
      for (int i = 0; i < 40 && stable < 2; i++) begin
        core_wait(100);
        reg_read(REG_STATUS, status);
        reg_read(REG_DISCARD_REF, word);
        reg_read(REG_DISCARD_RX, discard_rx);
        if (status[STATUS_ALIGNED] === 1'b1 && word == discard_ref) stable++;
        else stable = 0;
        discard_ref = word;
      end
      start = first_ref + int'(discard_ref);
      $display("  DISCARD_REF %0d, DISCARD_RX %0d after ref %0d and rx %0d", discard_ref, discard_rx,
               first_ref, first_rx);
      if (stable < 2) begin
        check(1'b0, name, $sformatf(
              "no realignment %0d core cycles after the reset: STATUS 0x%08h, DISCARD_REF %0d and DISCARD_RX %0d (about %0d frames) still growing",
              core_cycle - core_reset_rose, status, discard_ref, discard_rx,
              discard_ref / signal.frame_length));
      end else begin
        txa_result_set set;
        model = new(TAPS);
        chain = new($sformatf("the fit from frame start %0d", start), model, signal, start, shift, mu, 1'b1);
        hold_read(name, set, 1'b0);
        found_pass = match_chain(set, chain, 1);
        check(first_ref + int'(discard_ref) == first_rx + int'(discard_rx) &&
              signal.frame_end(start - 1) != 0 && found_pass == 0, name,
              $sformatf("streams resume at %0d and %0d, first pass %s the model", start,
                        first_rx + int'(discard_rx), found_pass == 0 ? "matches" : "differs from"));
      end
    end
    stop_pump_and_drain(1500);

    // lose two tlasts in a row on each stream
    lost_tlast_cases();

    // lose beats inside a frame, and pause one stream for longer than the skew
    offset_cases();
  endtask

  // ------------------------------------------------------------------
  // regs: register file, strobes, events, latches, pass-through
  // ------------------------------------------------------------------

  task automatic test_regs();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    logic [11:0] unused[$];
    logic [11:0] read_write[4] = '{REG_CTRL, REG_IRQ_ENABLE, REG_MU, REG_SHIFT};
    logic [31:0] field_mask[4] = '{32'h7, 32'hF, 32'hFFFF, 32'h7777};
    logic [31:0] reset_value[4] = '{32'h0, 32'h0, MU_RESET, 32'h0};
    logic [11:0] read_only[$];
    logic [31:0] read_only_value[$];
    txa_pass_record expected;
    axil_result_t result;
    axil_result_t write_result;
    logic [31:0] word;
    logic [31:0] drops;
    logic [31:0] later;
    int first;
    int second;
    int irq_low;
    int point;
    int other;

    start_up(64);
    watchdog_cycles = 60000;

    step("reset values");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset_id");
    reg_expect(REG_CONFIG, {16'd512, 8'd64, 4'h0, 4'(TAPS)}, 32'hFFFF_FF0F, "reset_config");
    reg_expect(REG_CTRL, 32'h0, 32'h7, "reset_ctrl");
    reg_expect(REG_CMD, 32'h0, 32'hFFFF_FFFF, "reset_cmd");
    reg_expect(REG_STATUS, 32'h0, 32'hF, "reset_status");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "reset_irq_status");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hF, "reset_irq_enable");
    reg_expect(REG_MU, MU_RESET, 32'hFFFF, "reset_mu");
    reg_expect(REG_SHIFT, 32'h0, 32'h7777, "reset_shift");
    for (logic [11:0] address = REG_PASS_COUNT; address <= REG_POWER_SAMPLES; address += 4)
      reg_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("reset_0x%03h", address));
    first = 0;
    for (int s = 0; s < SUMS; s++) begin
      reg_read(power_lo_addr(s), word);
      first += word != 0;
      reg_read(power_hi_addr(s), word);
      first += word != 0;
    end
    for (int q = 0; q < 4; q++) begin
      for (int m = 0; m < 8; m++) begin
        if (m < TAPS || m == 7) begin
          reg_read(coef_addr(q, m, 1'b0), word);
          first += word != 0;
          reg_read(coef_addr(q, m, 1'b1), word);
          first += word != 0;
        end
      end
    end
    check(first == 0, "reset_results", $sformatf("%0d power and coefficient words are not 0", first));
    first = 0;
    for (int i = 0; i < POINTS; i++) begin
      reg_read(curve_mag_addr(i), word);
      first += word != 0;
      reg_read(curve_phase_addr(i), word);
      first += word != 0;
    end
    check(first == 0, "reset_curve", $sformatf("%0d curve words are not 0", first));
    check(irq === 1'b0, "reset_irq", $sformatf("irq %b", irq));

    step("unused addresses");
    unused = '{12'h01C, 12'h028, 12'h02C, 12'h048, 12'h04C, 12'h07C, 12'h0B0, 12'h0FC, 12'h200,
               12'h3FC, 12'h600, 12'hFFC};
    for (int q = 0; q < 4; q++)
      for (int m = TAPS; m < 7; m++) unused.push_back(coef_addr(q, m, m % 2));
    first = 0;
    foreach (unused[i]) begin
      axil.read(unused[i], result);
      if (!result.done || result.resp !== RESP_OKAY || result.data !== 32'h0) begin
        first++;
        $display("  unused 0x%03h reads resp %b data 0x%08h", unused[i], result.resp, result.data);
      end
      axil.write(unused[i], 32'hFFFF_FFFF, 4'hF, write_result);
      if (!write_result.done) first++;
    end
    check(first == 0, "unused_addresses", $sformatf("%0d of %0d unused addresses misbehave", first,
                                                    unused.size()));
    for (int r = 0; r < 4; r++)
      reg_expect(read_write[r], reset_value[r], field_mask[r], $sformatf("unused_write_0x%03h", read_write[r]));
    for (logic [11:0] offset = 1; offset < 4; offset++)
      reg_expect(REG_ID | offset, ID_VALUE, 32'hFFFF_FFFF, $sformatf("address_low_bits_%0d", offset));

    step("read-write registers and byte strobes");
    for (int r = 0; r < 4; r++) begin
      string name;
      name = $sformatf("strobe_0x%03h", read_write[r]);
      reg_write(read_write[r], 32'h0);
      reg_write(read_write[r], 32'hFFFF_FFFF, 4'b0001);
      reg_expect(read_write[r], 32'h0000_00FF, field_mask[r], {name, "_byte0"});
      reg_write(read_write[r], 32'h0, 4'b0001);
      reg_write(read_write[r], 32'hFFFF_FFFF, 4'b0010);
      reg_expect(read_write[r], 32'h0000_FF00, field_mask[r], {name, "_byte1"});
      reg_write(read_write[r], 32'hA5A5_A5A5);
      reg_write(read_write[r], 32'h5A5A_5A5A, 4'b1010);
      reg_expect(read_write[r], 32'h5AA5_5AA5, field_mask[r], {name, "_mixed"});
      reg_write(read_write[r], reset_value[r]);
    end

    step("read-only registers ignore writes");
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_PASS_COUNT, REG_FIT_CYCLES,
                  REG_POWER_SAMPLES, power_lo_addr(0), coef_addr(0, 0, 1'b0), curve_mag_addr(0)};
    first = 0;
    foreach (read_only[i]) begin
      reg_read(read_only[i], word);
      axil.write(read_only[i], 32'hFFFF_FFFF, 4'hF, write_result);
      reg_read(read_only[i], later);
      if (!write_result.done || later !== word) begin
        first++;
        $display("  0x%03h reads 0x%08h before a write and 0x%08h after it", read_only[i], word, later);
      end
    end
    check(first == 0, "read_only", $sformatf("%0d read-only registers changed", first));

    step("one pass for results");
    configure(mu, shift, 1'b1, 1'b1);
    align_on_preamble("regs_alignment");
    begin_block(expected);
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, word);
      if (word[STATUS_BUSY] === 1'b1) break;
    end
    check(word[STATUS_BUSY] === 1'b1, "regs_status_busy", $sformatf("STATUS 0x%08h", word));
    for (int i = 0; i < 3000 && irq !== 1'b1; i++) begin
      reg_read(REG_IRQ_STATUS, word);
      if (word[IRQ_PASS]) break;
      core_wait(20);
    end
    check(irq === 1'b0, "irq_masked", $sformatf("irq %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0", irq, word));
    set_irq_enable(32'h1 << IRQ_PASS);
    core_wait(8);
    check(irq === 1'b1, "irq_enabled", $sformatf("irq %b", irq));
    curve_ready_cycle = core_cycle + 200;
    begin
      txa_result_set set;
      int bad;
      read_set(set, 1'b1);
      bad = compare_set(set, expected, "regs_pass", 1'b1);
      check(bad == 0, "regs_pass", $sformatf("%0d words differ from the model", bad));
    end

    step("interrupt status clears");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "w1c_without_strobe");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "w1c_zero");
    reg_write(REG_IRQ_STATUS, 32'h1, 4'b0001);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "w1c_clear");
    core_wait(8);
    check(irq === 1'b0, "irq_cleared", $sformatf("irq %b", irq));

    step("writes to read-only core registers with every bit set, counts not zero");
    read_only = '{REG_PASS_COUNT, REG_DROP_COUNT, REG_DISCARD_REF, REG_DISCARD_RX, REG_FIT_CYCLES,
                  REG_POWER_SAMPLES, power_lo_addr(0), coef_addr(0, 0, 1'b0), curve_mag_addr(0)};
    foreach (read_only[i]) axil.write(read_only[i], 32'hFFFF_FFFF, 4'hF, write_result);
    core_wait(10);
    reg_expect(REG_PASS_COUNT, 32'h1, 32'hFFFF_FFFF, "read_only_keeps_pass_count");
    reg_expect(REG_DISCARD_REF, signal.preamble, 32'hFFFF_FFFF, "read_only_keeps_discard_ref");
    reg_expect(REG_DISCARD_RX, signal.preamble, 32'hFFFF_FFFF, "read_only_keeps_discard_rx");

    step("commands and their strobes");
    reg_expect(REG_PASS_COUNT, 32'h1, 32'hFFFF_FFFF, "pass_count_one");
    reg_write(REG_CMD, 32'h1 << CMD_CLEAR_COUNT, 4'b0000);
    reg_expect(REG_PASS_COUNT, 32'h1, 32'hFFFF_FFFF, "cmd_without_strobe");
    reg_write(REG_CMD, 32'h1 << CMD_CLEAR_COUNT, 4'b0001);
    core_wait(10);
    reg_expect(REG_PASS_COUNT, 32'h0, 32'hFFFF_FFFF, "cmd_clear_count");
    reg_expect(REG_CMD, 32'h0, 32'hFFFF_FFFF, "cmd_reads_zero");

    step("64-bit halves and curve halves");
    first = 0;
    second = 1;
    for (int s = 1; s < SUMS; s++) begin
      if (expected.acc[s][63:32] != expected.acc[0][63:32]) begin
        second = s;
        break;
      end
    end
    reg_read(power_lo_addr(first), word);
    reg_read(power_hi_addr(second), later);
    check(later === expected.acc[first][63:32] && expected.acc[second][63:32] != expected.acc[first][63:32],
          "power_high_latch", $sformatf("POWER_HI(%0d) after POWER_LO(%0d) reads 0x%08h, latched half 0x%08h",
                                        second, first, later, expected.acc[first][63:32]));
    reg_read(power_hi_addr(first), later);
    check(later === expected.acc[first][63:32], "power_high_repeat", $sformatf("reads 0x%08h", later));
    point = 7;
    other = 50;
    reg_read(curve_mag_addr(point), word);
    reg_read(curve_phase_addr(other), later);
    check(later === expected.curve[point][63:32] &&
          expected.curve[other][63:32] != expected.curve[point][63:32], "curve_phase_latch",
          $sformatf("CURVE_PHASE(%0d) after CURVE_MAG(%0d) reads 0x%08h, latched half 0x%08h", other,
                    point, later, expected.curve[point][63:32]));

    step("write and read of one register in one cycle");
    fork
      axil.write(REG_MU, 32'h0000_3579, 4'hF, write_result);
      axil.read(REG_MU, result);
    join
    check(result.accepted < write_result.accepted || result.data[15:0] === 16'h3579, "write_then_read",
          $sformatf("read accepted %0d returns 0x%08h, write accepted %0d", result.accepted,
                    result.data, write_result.accepted));
    reg_write(REG_MU, pack_mu(mu));

    step("event and clear in one cycle");
    set_irq_enable(32'h1 << IRQ_DROP);
    block_start = next_index;
    start_pump(PUMP_FULL);
    drops = 0;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_DROP_COUNT, word);
      if (word > drops && drops != 0) break;
      drops = word;
      core_wait(10);
    end
    irq_low = 0;
    fork
      axil.write(REG_IRQ_STATUS, 32'h1 << IRQ_DROP, 4'hF, write_result);
      axil.read(REG_IRQ_STATUS, result);
      for (int i = 0; i < 24; i++) begin
        core_wait(1);
        irq_low += irq !== 1'b1;
      end
    join
    reg_read(REG_DROP_COUNT, later);
    check(result.data[IRQ_DROP] === 1'b1 && irq_low == 0 && later > word, "event_wins",
          $sformatf("IRQ_STATUS read with the clear 0x%08h, irq low in %0d cycles, DROP_COUNT %0d then %0d",
                    result.data, irq_low, word, later));
    stop_pump_and_drain(1500);
    core_wait(2 * EXPECTED_FIT_CYCLES + 200);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_DROP);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_DROP, "drop_cleared");

    step("REALIGN event on a tlast mismatch");
    reg_write(REG_IRQ_STATUS, 32'hF);
    queue_filler(70, 71);
    stop_pump_and_drain(200);
    core_wait(10);
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_REALIGN, 32'h1 << IRQ_REALIGN, "realign_event");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REALIGN);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_REALIGN, "realign_cleared");

    step("fe reset alone");
    core_wait(signal.rng.below(50));
    pulse_fe_reset(FE_RESET_CYCLES);
    core_wait(40);
  endtask

  // ------------------------------------------------------------------
  // skew_full_rate: each stream leading by the promised skew at the full rate
  // ------------------------------------------------------------------

  task automatic test_skew_full_rate();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    txa_pass_record expected;
    logic [31:0] status;
    string name;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.92;
    signal.b_im[0][0] = 0.04;
    signal.b_re[0][1] = 0.05;
    signal.b_re[1][0] = -0.12;
    start_up(64);
    watchdog_cycles = 20000;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    align_on_preamble("skew_alignment");

    for (int turn = 0; turn < 2; turn++) begin
      skew_rx_leads = turn;
      name = $sformatf("skew_%s_leading", stream_name[turn]);
      step($sformatf("%s leading by %0d beats at the full rate, both streams paused before", stream_name[turn],
                     PROMISED_SKEW));

      // start aligned, with both streams paused and every beat paired
      core_wait(8);
      reg_read(REG_STATUS, status);
      check(status[STATUS_ALIGNED] === 1'b1 && ref_source.pending() == 0 && rx_source.pending() == 0 &&
            ref_source.taken == rx_source.taken && s_ref_tready === 1'b1 && s_rx_tready === 1'b1,
            {name, "_start"}, $sformatf("STATUS 0x%08h, %0d ref and %0d rx beats taken, tready %b %b", status,
                                        ref_source.taken, rx_source.taken, s_ref_tready, s_rx_tready));

      // one block, the leading stream from cycle 0 and the other from cycle 4
      skew_refused = '{0, 0};
      skew_ref_base = ref_source.taken;
      skew_rx_base = rx_source.taken;
      skew_start = core_cycle + 1;
      skew_armed = 1'b1;
      rx_offset = turn ? -PROMISED_SKEW : PROMISED_SKEW;
      begin_block(expected);
      for (int i = 0; i < 2 * BLOCK && (ref_source.pending() > 0 || rx_source.pending() > 0); i++) core_wait(1);
      core_wait(4);
      skew_armed = 1'b0;
      check(ref_source.pending() == 0 && rx_source.pending() == 0, {name, "_drained"},
            $sformatf("%0d ref and %0d rx beats still queued", ref_source.pending(), rx_source.pending()));
      check(skew_refused[0] == 0 && skew_refused[1] == 0, {name, "_tready"},
            $sformatf("%0d ref and %0d rx cycles with tvalid high and tready low over %0d beats a stream",
                      skew_refused[0], skew_refused[1], BLOCK));

      // the first pass after the skew
      finish_block(name, expected, 1'b1);
    end
    rx_offset = 0;
  endtask

  // ------------------------------------------------------------------
  // align_full_rate, lost tlasts: two frames in a row without tlast
  // ------------------------------------------------------------------

  // One frame to the next frame end that both streams mark, then at most 31 cycles
  localparam int REALIGN_FRAMES = 2;

  // Core cycle in which a stream took a beat, or -1
  function automatic longint taken_cycle_of(input bit rx, input int index);
    if (!rx) begin
      for (int i = ref_source.taken_index.size() - 1; i >= 0; i--) begin
        if (ref_source.taken_index[i] == index) return ref_source.taken_cycle[i];
        if (ref_source.taken_index[i] >= 0 && ref_source.taken_index[i] < index) break;
      end
    end else begin
      for (int i = rx_source.taken_index.size() - 1; i >= 0; i--) begin
        if (rx_source.taken_index[i] == index) return rx_source.taken_cycle[i];
        if (rx_source.taken_index[i] >= 0 && rx_source.taken_index[i] < index) break;
      end
    end
    return -1;
  endfunction

  // Core cycle by which both streams had taken a beat, or -1
  function automatic longint both_taken(input int index);
    longint ref_cycle;
    longint rx_cycle;
    ref_cycle = taken_cycle_of(1'b0, index);
    rx_cycle = taken_cycle_of(1'b1, index);
    if (ref_cycle < 0 || rx_cycle < 0) return -1;
    return ref_cycle > rx_cycle ? ref_cycle : rx_cycle;
  endfunction

  // Beats a stream took after a core cycle
  function automatic int taken_since(input bit rx, input longint cycle);
    int count;
    count = 0;
    if (!rx) begin
      foreach (ref_source.taken_cycle[i]) if (ref_source.taken_cycle[i] > cycle) count++;
    end else begin
      foreach (rx_source.taken_cycle[i]) if (rx_source.taken_cycle[i] > cycle) count++;
    end
    return count;
  endfunction

  task automatic wait_both_taken(input string name, input int index, input int timeout);
    for (int i = 0; i < timeout && both_taken(index) < 0; i++) core_wait(1);
    if (both_taken(index) < 0)
      check(1'b0, name, $sformatf("beat %0d not taken on both streams within %0d core cycles, %0d ref and %0d rx beats taken",
                                  index, timeout, ref_source.taken, rx_source.taken));
  endtask

  // Send blocks at the full rate with the tlast of two frames in a row cleared
  // on one stream, then judge the realignment and the first pass after it
  task automatic lost_tlast_case(input string name, input bit rx, input int shift[4], input int mu[4]);
    txa_chain chains[$];
    txa_chain chain;
    txa_result_set set;
    logic [31:0] status;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    logic [31:0] base_ref;
    logic [31:0] base_rx;
    logic [31:0] window_ref;
    logic [31:0] window_rx;
    int abandoned_from;
    int first_lost;
    int second_lost;
    int resume;
    int found;
    longint mismatch_cycle;
    longint frame_end_cycle;
    longint deadline;
    longint returned;
    longint window_start;
    bit seen_low;
    string state;

    // lose the tlasts of the third and fourth frames of the second block
    abandoned_from = block_start + BLOCK;
    first_lost = abandoned_from + 3 * signal.frame_length - 1;
    second_lost = first_lost + signal.frame_length;
    resume = second_lost + signal.frame_length + 1;
    if (signal.frame_end(block_start - 1) == 0 || signal.frame_end(first_lost) == 0 ||
        signal.frame_end(second_lost) == 0 || signal.frame_end(resume - 1) == 0)
      check(1'b0, "bench_frames", $sformatf("block at %0d, beats %0d, %0d and %0d are not all frame ends",
                                            block_start, first_lost, second_lost, resume - 1));
    if (rx) begin
      unmarked_rx[first_lost] = 1'b1;
      unmarked_rx[second_lost] = 1'b1;
    end else begin
      unmarked_ref[first_lost] = 1'b1;
      unmarked_ref[second_lost] = 1'b1;
    end

    // expected passes on the first block and on the block from the resume point
    chain = new("the fit before the fault", model, signal, block_start, shift, mu, 1'b1);
    chains.push_back(chain);
    chain = new($sformatf("the fit from frame start %0d", resume), chains[0].get(0).state, signal, resume,
                shift, mu, 1'b1);
    chains.push_back(chain);

    step($sformatf("full rate, %s tlast cleared on beats %0d and %0d", stream_name[rx], first_lost,
                   second_lost));
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_read(REG_DISCARD_REF, base_ref);
    reg_read(REG_DISCARD_RX, base_rx);
    pump_each_stream = 1'b1;
    start_pump(PUMP_FULL);

    // check pairing in the second block, before the fault
    wait_both_taken({name, "_before"}, abandoned_from + 16, 2000);
    reg_read(REG_STATUS, status);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(status[STATUS_ALIGNED] === 1'b1 && discard_ref == base_ref && discard_rx == base_rx &&
          both_taken(abandoned_from + 16) >= 0 && both_taken(first_lost) < 0, {name, "_before"},
          $sformatf("STATUS 0x%08h, DISCARD_REF %0d, DISCARD_RX %0d in core cycle %0d, block from %0d filling",
                    status, discard_ref, discard_rx, core_cycle, abandoned_from));

    // wait for the pair whose tlast bits differ
    wait_both_taken({name, "_mismatch"}, first_lost, 2000);
    mismatch_cycle = both_taken(first_lost);
    $display("  beat %0d taken in core cycle %0d, tlast set on %s only", first_lost, mismatch_cycle,
             stream_name[!rx]);

    // Poll ALIGNED until it returns or the bound has passed. The cycle in
    // which a read returns is the latest at which it sampled STATUS.
    returned = -1;
    seen_low = 1'b0;
    frame_end_cycle = -1;
    deadline = -1;
    while (returned < 0 && (deadline < 0 || core_cycle <= deadline) && core_cycle < mismatch_cycle + 2000) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_ALIGNED] !== 1'b1) seen_low = 1'b1;
      else if (seen_low) returned = core_cycle;
      if (frame_end_cycle < 0) frame_end_cycle = both_taken(second_lost);
      if (frame_end_cycle >= 0) deadline = frame_end_cycle + REALIGN_FRAMES * signal.frame_length;
    end
    if (frame_end_cycle < 0) frame_end_cycle = both_taken(second_lost);
    if (frame_end_cycle >= 0)
      $display("  beat %0d, the end of the last frame without tlast, taken on both streams by core cycle %0d",
               second_lost, frame_end_cycle);
    else
      check(1'b0, {name, "_frame_end"}, $sformatf("beat %0d not taken on both streams by core cycle %0d",
                                                  second_lost, core_cycle));

    // read the counters once a frame for 15 frames while ALIGNED stays low
    window_ref = 0;
    window_rx = 0;
    if (returned < 0) begin
      window_start = core_cycle + 1;
      for (int sample = 0; sample <= 15 && returned < 0; sample++) begin
        wait_until_cycle(window_start + sample * signal.frame_length);
        reg_read(REG_STATUS, status);
        if (status[STATUS_ALIGNED] === 1'b1 && seen_low) returned = core_cycle;
        reg_read(REG_DISCARD_REF, discard_ref);
        reg_read(REG_DISCARD_RX, discard_rx);
        $display("  core cycle %0d: ALIGNED %b, DISCARD_REF %0d, DISCARD_RX %0d",
                 window_start + sample * signal.frame_length, status[STATUS_ALIGNED], discard_ref, discard_rx);
        if (sample == 0) begin
          window_ref = discard_ref;
          window_rx = discard_rx;
        end else if (sample == 15) begin
          window_ref = discard_ref - window_ref;
          window_rx = discard_rx - window_rx;
        end
      end
    end
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);

    if (returned >= 0) begin
      $display("RESULT %s ALIGNED back by core cycle %0d, %0d cycles after beat %0d; DISCARD_REF %0d, DISCARD_RX %0d",
               name, returned, returned - frame_end_cycle, second_lost, discard_ref, discard_rx);
      check(frame_end_cycle >= 0 && returned <= deadline, {name, "_aligned"},
            $sformatf("ALIGNED read 1 by core cycle %0d, %0d cycles after beat %0d, bound %0d frames (%0d cycles)",
                      returned, returned - frame_end_cycle, second_lost, REALIGN_FRAMES,
                      REALIGN_FRAMES * signal.frame_length));

      // every beat from the abandoned block's start to the resume point is discarded
      check(discard_ref - base_ref == resume - abandoned_from && discard_rx - base_rx == resume - abandoned_from,
            {name, "_discards"}, $sformatf("DISCARD_REF grew by %0d, DISCARD_RX by %0d, expected %0d each",
                                           discard_ref - base_ref, discard_rx - base_rx, resume - abandoned_from));

      // the first pass after the realignment, frame j of one stream with frame j of the other
      found = -1;
      for (int attempt = 0; attempt < 3 && found != 1; attempt++) begin
        hold_read(name, set, 1'b0);
        found = -1;
        for (int c = 0; c < chains.size() && found < 0; c++)
          if (match_chain(set, chains[c], 1) == 0) found = c;
        if (found < 0) break;
        $display("  %s: frozen set is the pass of %s (block at sample %0d)", name, chains[found].name,
                 chains[found].start);
      end
      if (found != 1) void'(compare_set(set, chains[1].get(0), name, 1'b1));
      check(found == 1, {name, "_pass"}, found == 1 ?
            $sformatf("the pass on the block from %0d matches the model", resume) :
            $sformatf("no frozen set matches the pass on the block from %0d", resume));
    end else begin
      if (seen_low) state = "ALIGNED still 0";
      else state = "ALIGNED never read 0 after the mismatch";
      check(1'b0, {name, "_aligned"},
            $sformatf("%s in core cycle %0d, %0d cycles after beat %0d (bound %0d frames, %0d cycles); DISCARD_REF grew by %0d and DISCARD_RX by %0d in %0d cycles, %0d and %0d cycles a frame",
                      state, core_cycle,
                      core_cycle - frame_end_cycle, second_lost, REALIGN_FRAMES,
                      REALIGN_FRAMES * signal.frame_length, window_ref, window_rx, 15 * signal.frame_length,
                      window_ref == 0 ? 0 : 15 * signal.frame_length * signal.frame_length / int'(window_ref),
                      window_rx == 0 ? 0 : 15 * signal.frame_length * signal.frame_length / int'(window_rx)));
      $display("  %s: no pass after the realignment to compare, since capture never paired again", name);
    end
    stop_pump_and_drain(1500);
  endtask

  // Start from a new signal of the run's seed and a power-up reset, so that
  // the cases before leave no samples, frame length or capture state behind.
  task automatic lost_tlast_cases();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};

    step("lost tlasts at the full rate, frames of 64 beats, from a new power-up");
    signal = new(longint'(seed));
    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.92;
    signal.b_im[0][0] = 0.04;
    signal.b_re[0][1] = 0.05;
    signal.b_re[1][0] = -0.12;
    signal.frame_length = 64;
    start_up(64);
    watchdog_cycles = core_cycle + 12000;
    rx_offset = 0;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_HELD);
    align_on_preamble("realign_lost_tlast_alignment");

    lost_tlast_case("realign_lost_tlast_rx", 1'b1, shift, mu);

    // start the second case from a core reset, realigned on one frame
    realign_after_reset("realign_lost_tlast_reset");

    lost_tlast_case("realign_lost_tlast_ref", 1'b0, shift, mu);
  endtask

  // Reset the core in the middle of the streams and realign on one frame,
  // with a new model and the next block from the frame after it
  task automatic realign_after_reset(input string name);
    logic [31:0] status;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;

    step("core reset, then one frame that the realignment discards");
    pulse_core_reset(CORE_RESET_CYCLES);

    // Drop what the case before left queued. A beat already offered stays,
    // and the realignment discards it with the frame.
    ref_source.flush();
    rx_source.flush();
    queue_beats(signal.frame_length, 0);
    core_wait(signal.frame_length + 24);
    reg_read(REG_STATUS, status);
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);
    check(status[STATUS_ALIGNED] === 1'b1 && discard_ref == taken_since(1'b0, core_reset_rose) &&
          discard_rx == taken_since(1'b1, core_reset_rose), name,
          $sformatf("STATUS 0x%08h, DISCARD_REF %0d, DISCARD_RX %0d, %0d and %0d beats taken since the reset",
                    status, discard_ref, discard_rx, taken_since(1'b0, core_reset_rose),
                    taken_since(1'b1, core_reset_rose)));
    model = new(TAPS);
    block_start = next_index;
  endtask

  // ------------------------------------------------------------------
  // align_full_rate, lost beats and pauses: two faults after each core reset
  // ------------------------------------------------------------------

  // realignment limit of the specification, in beats
  localparam int REALIGN_LIMIT = 31;

  // first lost beat, counted from the frame start
  localparam int LOST_FROM = 16;

  // faults of one group
  string fault_name[2];
  bit fault_rx[2];
  int fault_tlasts[2];
  int fault_pause[2];
  int fault_block[2];
  int fault_end[2];
  int fault_partner[2];
  int fault_resume[2];
  bit fault_realigned[2];

  // Let a held beat go in a given core cycle
  function automatic bit release_beat(input bit rx, input int index, input longint cycle);
    if (!rx) begin
      foreach (ref_source.queue_index[i]) begin
        if (ref_source.queue_index[i] == index) begin
          ref_source.queue_not_before[i] = cycle;
          return 1'b1;
        end
      end
    end else begin
      foreach (rx_source.queue_index[i]) begin
        if (rx_source.queue_index[i] == index) begin
          rx_source.queue_not_before[i] = cycle;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Plan fault k in the first frame of the block from block. Stream rx loses
  // lost beats inside that frame, or the tlasts of tlasts frames in a row from
  // that one, and the other stream pauses for pause cycles after the pair
  // whose tlast bits differ.
  task automatic plan_fault(input int k, input string name, input bit rx, input int lost,
                            input int tlasts, input int pause, input int block);
    fault_name[k] = name;
    fault_rx[k] = rx;
    fault_tlasts[k] = tlasts;
    fault_pause[k] = pause;
    fault_block[k] = block;
    fault_end[k] = block + signal.frame_length - 1;
    fault_partner[k] = fault_end[k] - lost;
    fault_resume[k] = block + (tlasts + 1) * signal.frame_length;
    if (signal.frame_end(block - 1) == 0 || signal.frame_end(fault_resume[k] - 1) == 0 ||
        LOST_FROM + lost >= signal.frame_length)
      check(1'b0, "bench_frames", $sformatf("block at %0d, resume at %0d, %0d beats lost", block,
                                            fault_resume[k], lost));

    // mark the beats
    for (int i = block + LOST_FROM; i < block + LOST_FROM + lost; i++) begin
      if (rx) skip_rx[i] = 1'b1;
      else skip_ref[i] = 1'b1;
    end
    for (int f = 1; f <= tlasts; f++) begin
      if (rx) unmarked_rx[block + f * signal.frame_length - 1] = 1'b1;
      else unmarked_ref[block + f * signal.frame_length - 1] = 1'b1;
    end
    if (pause > 0) begin
      if (rx) held_ref[fault_partner[k] + 1] = 1'b1;
      else held_rx[fault_partner[k] + 1] = 1'b1;
    end
    if (lost > 0)
      $display("  %s: %s beats %0d to %0d left out, frame end %0d, block from %0d", name,
               stream_name[rx], block + LOST_FROM, block + LOST_FROM + lost - 1, fault_end[k], block);
    if (tlasts > 0)
      $display("  %s: %s tlast cleared on %0d frames from the one ending at %0d, block from %0d",
               name, stream_name[rx], tlasts, fault_end[k], block);
  endtask

  // Judge the realignment after fault k: ALIGNED back within one frame after
  // both streams took the frame end before the resume point, and never before
  // it, and every beat from the block start to that frame end discarded
  task automatic judge_fault(input int k, input logic [31:0] base_ref, input logic [31:0] base_rx);
    string name;
    bit rx;
    int frame_end;
    int expected_ref;
    int expected_rx;
    longint lossy_cycle;
    longint partner_cycle;
    longint mismatch_cycle;
    longint frame_end_cycle;
    longint issued;
    longint returned;
    longint give_up;
    bit seen_low;
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] discard_ref;
    logic [31:0] discard_rx;
    logic [31:0] later_ref;
    logic [31:0] later_rx;

    name = fault_name[k];
    rx = fault_rx[k];
    frame_end = fault_resume[k] - 1;
    fault_realigned[k] = 1'b0;

    // wait for the pair whose tlast bits differ
    mismatch_cycle = -1;
    for (int i = 0; i < 2000 && mismatch_cycle < 0; i++) begin
      lossy_cycle = taken_cycle_of(rx, fault_end[k]);
      partner_cycle = taken_cycle_of(!rx, fault_partner[k]);
      if (lossy_cycle >= 0 && partner_cycle >= 0)
        mismatch_cycle = lossy_cycle > partner_cycle ? lossy_cycle : partner_cycle;
      else
        core_wait(1);
    end
    if (mismatch_cycle < 0) begin
      check(1'b0, {name, "_mismatch"}, $sformatf("%s beat %0d and %s beat %0d not taken by core cycle %0d",
                                                 stream_name[rx], fault_end[k], stream_name[!rx],
                                                 fault_partner[k], core_cycle));

      // let a held beat go, so that the streams drain
      if (fault_pause[k] > 0) void'(release_beat(!rx, fault_partner[k] + 1, core_cycle));
      return;
    end
    $display("  %s beat %0d and %s beat %0d taken by core cycle %0d, tlast set on %s only",
             stream_name[rx], fault_end[k], stream_name[!rx], fault_partner[k], mismatch_cycle,
             stream_name[fault_tlasts[k] > 0 ? !rx : rx]);

    // hold the other stream back
    if (fault_pause[k] > 0) begin
      if (release_beat(!rx, fault_partner[k] + 1, mismatch_cycle + fault_pause[k]))
        $display("  %s beat %0d held until core cycle %0d, %0d cycles after the mismatch",
                 stream_name[!rx], fault_partner[k] + 1, mismatch_cycle + fault_pause[k], fault_pause[k]);
      else
        check(1'b0, "bench_pause", $sformatf("%s beat %0d is not queued", stream_name[!rx],
                                             fault_partner[k] + 1));
    end

    // Poll ALIGNED. A read counts once it has seen ALIGNED low, or once it
    // was issued after both streams took the frame end.
    returned = -1;
    seen_low = 1'b0;
    frame_end_cycle = -1;
    give_up = mismatch_cycle + fault_pause[k] + (fault_tlasts[k] + 4) * signal.frame_length;
    while (returned < 0 && core_cycle < give_up &&
           !(frame_end_cycle >= 0 && core_cycle > frame_end_cycle + signal.frame_length)) begin
      issued = core_cycle;
      reg_read(REG_STATUS, status);
      if (status[STATUS_ALIGNED] !== 1'b1) seen_low = 1'b1;
      else if (seen_low || frame_end_cycle >= 0 && frame_end_cycle < issued) returned = core_cycle;
      if (frame_end_cycle < 0) frame_end_cycle = both_taken(frame_end);
    end
    reg_read(REG_DISCARD_REF, discard_ref);
    reg_read(REG_DISCARD_RX, discard_rx);

    if (returned < 0) begin
      // show that both streams go on discarding
      core_wait(8 * signal.frame_length);
      reg_read(REG_DISCARD_REF, later_ref);
      reg_read(REG_DISCARD_RX, later_rx);
      check(1'b0, {name, "_aligned"},
            $sformatf("ALIGNED still 0 in core cycle %0d, beat %0d taken on both streams by core cycle %0d (bound one frame, %0d cycles); DISCARD_REF grew by %0d and DISCARD_RX by %0d, then by %0d and %0d in %0d cycles",
                      core_cycle, frame_end, frame_end_cycle, signal.frame_length, discard_ref - base_ref,
                      discard_rx - base_rx, later_ref - discard_ref, later_rx - discard_rx,
                      8 * signal.frame_length));
      return;
    end

    $display("RESULT %s ALIGNED back by core cycle %0d, %0d cycles after beat %0d; DISCARD_REF %0d, DISCARD_RX %0d",
             name, returned, frame_end_cycle < 0 ? -1 : returned - frame_end_cycle, frame_end, discard_ref,
             discard_rx);
    check(frame_end_cycle >= 0 && frame_end_cycle < returned && returned <= frame_end_cycle + signal.frame_length,
          {name, "_aligned"}, frame_end_cycle < 0 ?
          $sformatf("ALIGNED read 1 by core cycle %0d, before beat %0d was taken on both streams", returned,
                    frame_end) :
          $sformatf("ALIGNED read 1 by core cycle %0d, %0d cycles after beat %0d, bound one frame (%0d cycles)",
                    returned, returned - frame_end_cycle, frame_end, signal.frame_length));

    // every beat from the abandoned block's start to the frame end is discarded
    expected_ref = beats_between(1'b0, fault_block[k], frame_end);
    expected_rx = beats_between(1'b1, fault_block[k], frame_end);
    check(discard_ref - base_ref == expected_ref && discard_rx - base_rx == expected_rx, {name, "_discards"},
          $sformatf("DISCARD_REF grew by %0d, DISCARD_RX by %0d, expected %0d and %0d", discard_ref - base_ref,
                    discard_rx - base_rx, expected_ref, expected_rx));
    reg_read(REG_IRQ_STATUS, word);
    check(word[IRQ_REALIGN] === 1'b1, {name, "_realign_event"}, $sformatf("IRQ_STATUS 0x%08h", word));
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_REALIGN);
    fault_realigned[k] = 1'b1;
  endtask

  // Find the pass on the block from the resume point of fault k among the frozen sets
  task automatic judge_fault_pass(input int k, input txa_chain chains[$]);
    txa_result_set set;
    int found;
    found = -1;
    for (int attempt = 0; attempt < 3 && found != k; attempt++) begin
      hold_read(fault_name[k], set, 1'b0);
      found = -1;
      for (int c = 0; c < chains.size() && found < 0; c++)
        if (match_chain(set, chains[c], 1) == 0) found = c;
      if (found < 0) break;
      $display("  %s: frozen set is the pass of %s (block at sample %0d)", fault_name[k], chains[found].name,
               chains[found].start);
    end
    if (found != k) void'(compare_set(set, chains[k].get(0), fault_name[k], 1'b1));
    check(found == k, {fault_name[k], "_pass"}, found == k ?
          $sformatf("the pass on the block from %0d matches the model", fault_resume[k]) :
          $sformatf("no frozen set matches the pass on the block from %0d", fault_resume[k]));
  endtask

  // Run two planned faults at the full rate: the first in the block after the
  // reset's frame, the second in the block after the first resume block, while
  // the fit runs the pass on that one
  task automatic run_faults(input int shift[4], input int mu[4]);
    txa_chain chains[$];
    txa_chain chain;
    logic [31:0] base_ref;
    logic [31:0] base_rx;

    chain = new($sformatf("the fit from frame start %0d", fault_resume[0]), model, signal, fault_resume[0],
                shift, mu, 1'b1);
    chains.push_back(chain);
    chain = new($sformatf("the fit from frame start %0d", fault_resume[1]), chains[0].get(0).state, signal,
                fault_resume[1], shift, mu, 1'b1);
    chains.push_back(chain);

    // End the streams with the second resume block, so that the fit is idle
    // while the bench reads the last pass.
    reg_write(REG_IRQ_STATUS, 32'hF);
    pump_each_stream = 1'b1;
    pump_until = fault_resume[1] + BLOCK;
    for (int k = 0; k < 2; k++) begin
      step($sformatf("%s at the full rate", fault_name[k]));
      reg_read(REG_DISCARD_REF, base_ref);
      reg_read(REG_DISCARD_RX, base_rx);
      if (k == 0) start_pump(PUMP_FULL);
      judge_fault(k, base_ref, base_rx);

      // Set HOLD before the first resume block's pass ends, so that its set
      // stays frozen even when the second fault leaves the streams stuck.
      if (k == 0 && fault_realigned[0]) begin
        config_hold = 1'b1;
        write_ctrl();
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (fault_realigned[k]) judge_fault_pass(k, chains);
      else $display("  %s: no pass after the realignment to compare, since capture never paired again",
                    fault_name[k]);
    end
    stop_pump_and_drain(1500);
    pump_until = 32'h7FFF_FFFF;
  endtask

  // The specification promises realignment for an offset of up to 31 beats.
  // Two groups from a core reset each: 16 received beats lost, then 31
  // reference beats; then two tlasts lost on one stream while the other
  // pauses for longer than the skew, on each stream.
  task automatic offset_cases();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    int pause;

    realign_after_reset("realign_lost_beats_reset");
    watchdog_cycles = core_cycle + 8000;
    plan_fault(0, "realign_lost_beats_rx", 1'b1, 16, 0, 0, block_start);
    plan_fault(1, "realign_lost_beats_ref", 1'b0, REALIGN_LIMIT, 0, 0, fault_resume[0] + BLOCK);
    run_faults(shift, mu);

    // The lossy stream discards two frames to its next tlast, and the paused
    // stream one frame to the frame end that it marks first. A pause of one
    // and a half frames lets the lossy stream arm first, and the paused
    // stream then reaches its tlast 64 beats behind, beyond the limit.
    pause = signal.frame_length + signal.frame_length / 2;
    realign_after_reset("realign_paused_reset");
    watchdog_cycles = core_cycle + 8000;
    plan_fault(0, "realign_paused_rx", 1'b0, 0, 2, pause, block_start);
    plan_fault(1, "realign_paused_ref", 1'b1, 0, 2, pause, fault_resume[0] + BLOCK);
    run_faults(shift, mu);
  endtask

  // ------------------------------------------------------------------
  // clear_timing: the cycle in which CLEAR_POWER and CLEAR_COUNT act
  // ------------------------------------------------------------------

  bit clear_probe_wanted = 1'b0;
  longint block_queued[$];
  longint command_issued[$];
  int expected_pass_count = 0;

  // Queue one block at the full rate and remember its first cycle
  task automatic clear_block(output txa_pass_record expected);
    block_queued.push_back(core_cycle + 1);
    begin_block(expected);
  endtask

  // Write CMD and remember the cycle of the AXI edge that issued it
  task automatic clear_command(input logic [2:0] bits);
    axil_result_t result;
    axil.write(REG_CMD, 32'(bits), 4'hF, result);
    command_issued.push_back(result.issued);
    if (!result.done || result.resp !== RESP_OKAY) begin
      access_errors++;
      $display("FAIL register_write: CMD <= 0x%0h: done %0b resp %b", bits, result.done, result.resp);
    end
  endtask

  // Compare the published power sums and POWER_SAMPLES with a pass record
  task automatic check_power(input string name, input txa_pass_record expected);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] samples;
    int bad;
    bad = 0;
    for (int s = 0; s < SUMS; s++) begin
      reg_read(power_lo_addr(s), low);
      reg_read(power_hi_addr(s), high);
      if ({high, low} !== expected.acc[s]) begin
        bad++;
        if (bad <= 3)
          $display("  %s: power sum %0d reads 0x%08h_%08h, model 0x%016h", name, s, high, low, expected.acc[s]);
      end
    end
    reg_read(REG_POWER_SAMPLES, samples);
    check(bad == 0 && samples === expected.samples, name,
          $sformatf("POWER_SAMPLES %0d, model %0d from %0d of its passes, %0d power sums differ", samples,
                    expected.samples, expected.samples / (BLOCK - TAPS + 1), bad));
  endtask

  task automatic expect_pass_count(input string name);
    reg_expect(REG_PASS_COUNT, 32'(expected_pass_count), 32'hFFFF_FFFF, name);
  endtask

  // Wait until STATUS shows the fit busy
  task automatic wait_busy(input string name);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1) break;
    end
    check(status[STATUS_BUSY] === 1'b1, name, $sformatf("STATUS 0x%08h", status));
  endtask

  // The cycle in which a command that reached the core in cycle reached
  // must act: the second cycle after it if the fit is idle in the cycle after
  // it, else the second cycle after that pass's last cycle, or -1 while that
  // pass runs
  function automatic longint clear_due(input longint reached);
    foreach (probe_pass_start[p]) begin
      if (probe_pass_start[p] <= reached + 1 && (p >= probe_pass_last.size() || reached + 1 <= probe_pass_last[p]))
        return p < probe_pass_last.size() ? probe_pass_last[p] + 2 : -1;
    end
    return reached + 2;
  endfunction

  // Where a cycle lies against the passes, in words
  function automatic string pass_place(input longint cycle);
    string place;
    place = "";
    foreach (probe_pass_start[p]) begin
      if (cycle >= probe_pass_start[p] && (p >= probe_pass_last.size() || cycle <= probe_pass_last[p]))
        return p >= probe_pass_last.size() || cycle + 3 <= probe_pass_last[p] ?
               $sformatf("cycle %0d of pass %0d", cycle - probe_pass_start[p], p + 1) :
               cycle == probe_pass_last[p] ? $sformatf("the last cycle of pass %0d", p + 1) :
               $sformatf("%0d before the last cycle of pass %0d", probe_pass_last[p] - cycle, p + 1);
      if (p < probe_pass_last.size() && cycle > probe_pass_last[p] && cycle <= probe_pass_last[p] + 3)
        place = $sformatf(", %0d after the last cycle of pass %0d", cycle - probe_pass_last[p], p + 1);
      if (cycle >= probe_pass_start[p] - 3 && cycle < probe_pass_start[p])
        place = {place, $sformatf(", %0d before cycle 0 of pass %0d", probe_pass_start[p] - cycle, p + 1)};
    end
    return {"idle", place};
  endfunction

  // First strobe after a cycle, or -1
  function automatic longint strobe_after(input longint strobes[$], input longint cycle);
    foreach (strobes[i])
      if (strobes[i] > cycle) return strobes[i];
    return -1;
  endfunction

  // Judge every recorded command against the rule, and every strobe against the commands
  task automatic check_clear_cycles();
    longint due;
    longint power_at;
    longint count_at;
    longint due_power[$];
    longint due_count[$];
    bit power_ok;
    bit count_ok;
    string what;

    foreach (probe_pass_start[p])
      if (p < probe_pass_last.size())
        check(probe_pass_last[p] - probe_pass_start[p] == EXPECTED_FIT_CYCLES, $sformatf("clear_pass_%0d_window", p + 1),
              $sformatf("cycle 0 in core cycle %0d, last cycle %0d, %0d cycles after it", probe_pass_start[p],
                        probe_pass_last[p], probe_pass_last[p] - probe_pass_start[p]));
    check(probe_write_cycle.size() == command_issued.size(), "clear_commands_seen",
          $sformatf("%0d CMD writes reached the core, %0d were written", probe_write_cycle.size(),
                    command_issued.size()));

    foreach (probe_write_cycle[k]) begin
      due = clear_due(probe_write_cycle[k]);
      power_at = strobe_after(probe_power_clear, probe_write_cycle[k]);
      count_at = strobe_after(probe_count_clear, probe_write_cycle[k]);
      power_ok = !probe_write_bits[k][CMD_CLEAR_POWER] || (due >= 0 && power_at == due);
      count_ok = !probe_write_bits[k][CMD_CLEAR_COUNT] || (due >= 0 && count_at == due);
      if (probe_write_bits[k][CMD_CLEAR_POWER]) due_power.push_back(due);
      if (probe_write_bits[k][CMD_CLEAR_COUNT]) due_count.push_back(due);
      what = probe_write_bits[k][CMD_CLEAR_POWER] && probe_write_bits[k][CMD_CLEAR_COUNT] ? "CLEAR_POWER and CLEAR_COUNT" :
             probe_write_bits[k][CMD_CLEAR_POWER] ? "CLEAR_POWER" : "CLEAR_COUNT";
      check(power_ok && count_ok, $sformatf("clear_cycle_%0d", k + 1),
            $sformatf("%s reached the core in core cycle %0d (%s), acted in %0d and %0d, due %0d", what,
                      probe_write_cycle[k], pass_place(probe_write_cycle[k]),
                      probe_write_bits[k][CMD_CLEAR_POWER] ? power_at : -1,
                      probe_write_bits[k][CMD_CLEAR_COUNT] ? count_at : -1, due));
    end

    // no strobe without a command, one strobe for commands that meet
    due_power = due_power.unique();
    due_count = due_count.unique();
    check(due_power.size() == probe_power_clear.size() && due_count.size() == probe_count_clear.size(),
          "clear_strobes", $sformatf("%0d CLEAR_POWER and %0d CLEAR_COUNT strobes for %0d and %0d due cycles",
                                     probe_power_clear.size(), probe_count_clear.size(), due_power.size(),
                                     due_count.size()));
    check(probe_effect_errors == 0, "clear_effect",
          $sformatf("%0d strobes left sums or the pass count other than zero", probe_effect_errors));
  endtask

  // Issue a command so that it reaches the core in cycle target, which must
  // suit the phase of the AXI edges
  task automatic clear_command_at(input logic [2:0] bits, input longint target, input int latency);
    while (next_axi_edge(core_cycle) + latency < target) core_wait(1);
    clear_command(bits);
  endtask

  // Start the next block a cycle later where needed, so that a command can
  // reach the core at offset from its pass's cycle 0. A command leaves at an
  // AXI edge, and those fall on odd core cycles.
  task automatic align_block_phase(input longint offset, input int latency, input int start_delay);
    if ((core_cycle + 1 + start_delay + offset - latency) % 2 == 0) core_wait(1);
  endtask

  task automatic test_clear_timing();
    int mu[4] = '{3, 4, 5, 6};
    int shift[4] = '{0, 1, 3, 5};
    txa_pass_record expected;
    txa_pass_record following;
    logic [31:0] status;
    longint target;
    longint offset;
    int latency;
    int start_delay;
    int sweep_first;
    int start_offsets[$];
    int end_offsets[$];
    string name;

    signal.levels = 4;
    signal.rms = 0.25;
    signal.noise_rms = 0.003;
    signal.b_re[0][0] = 0.92;
    signal.b_im[0][0] = 0.04;
    signal.b_re[0][1] = 0.05;
    signal.b_re[1][0] = -0.12;
    clear_probe_wanted = $test$plusargs("clear_probe");
    start_up(64);
    watchdog_cycles = 40000;
    configure(mu, shift, 1'b1, 1'b1);
    set_irq_enable(32'h1 << IRQ_PASS);
    align_on_preamble("clear_alignment");
    if (clear_probe_wanted)
      check(clear_probe_present, "clear_probe", "the run asks for the probe of the design's clear registers");

    step("pass 1, then CLEAR_COUNT alone while the fit is idle");
    clear_block(expected);
    wait_pass("clear_pass_1_end");
    check_power("clear_pass_1_power", expected);
    expected_pass_count = 1;
    expect_pass_count("clear_pass_1_count");
    clear_command(3'b1 << CMD_CLEAR_COUNT);
    expected_pass_count = 0;
    expect_pass_count("clear_count_idle");

    step("pass 2 adds to the sums, then CLEAR_POWER alone while the fit is idle");
    clear_block(expected);
    wait_pass("clear_pass_2_end");
    check_power("clear_count_keeps_power", expected);
    clear_command(3'b1 << CMD_CLEAR_POWER);
    pending_clear_power = 1'b1;
    expected_pass_count = 1;
    expect_pass_count("clear_power_keeps_count");

    step("pass 3 sums its own samples");
    clear_block(expected);
    wait_pass("clear_pass_3_end");
    check_power("clear_power_idle", expected);
    expected_pass_count = 2;
    expect_pass_count("clear_pass_3_count");

    step("pass 4: both clears written during the pass, the next block later");
    clear_block(expected);
    wait_busy("clear_pass_4_busy");
    core_wait(200);
    clear_command((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT));
    expect_pass_count("clear_count_held_in_pass");
    pending_clear_power = 1'b1;
    wait_pass("clear_pass_4_end");
    check_power("clear_pass_4_published", expected);
    expected_pass_count = 0;
    expect_pass_count("clear_count_after_pass");

    step("pass 5 sums its own samples");
    clear_block(expected);
    wait_pass("clear_pass_5_end");
    check_power("clear_power_after_pass", expected);
    expected_pass_count = 1;
    expect_pass_count("clear_pass_5_count");

    step("passes 6 and 7 back to back, both clears written during pass 6");
    clear_block(expected);
    pending_clear_power = 1'b1;
    clear_block(following);
    wait_busy("clear_pass_6_busy");
    core_wait(200);
    clear_command((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT));
    expect_pass_count("clear_count_held_before_next");
    wait_pass("clear_pass_6_end");
    reg_read(REG_STATUS, status);
    check(status[STATUS_BUSY] === 1'b1, "clear_pass_7_at_once", $sformatf("STATUS 0x%08h after pass 6", status));
    check_power("clear_pass_6_published", expected);
    expected_pass_count = 0;
    expect_pass_count("clear_count_before_next");
    wait_pass("clear_pass_7_end");
    check_power("clear_power_next_pass", following);
    expected_pass_count = 1;
    expect_pass_count("clear_pass_7_count");

    if (!clear_probe_present) begin
      $display("NOTE clear_timing: the exact cycles are not checked in this build, which has no probe of the design's clear registers");
      return;
    end

    // Aim the next commands with the latencies seen so far: from the issuing
    // AXI edge to the core, and from a block's first beat to its pass
    latency = int'(probe_write_cycle[0] - command_issued[0]);
    start_delay = int'(probe_pass_start[0] - block_queued[0]);
    $display("  a command reaches the core %0d cycles after its AXI edge, a pass starts %0d cycles after its block",
             latency, start_delay);
    sweep_first = probe_write_cycle.size();

    step("commands that reach the core 2, 1 and 0 cycles before a pass's cycle 0");
    start_offsets = '{-2, -1, 0};
    foreach (start_offsets[i]) begin
      align_block_phase(start_offsets[i], latency, start_delay);
      if (start_offsets[i] == -2) pending_clear_power = 1'b1;
      clear_block(expected);
      target = block_queued[block_queued.size() - 1] + start_delay + start_offsets[i];
      clear_command_at((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT), target, latency);
      if (start_offsets[i] != -2) pending_clear_power = 1'b1;
      wait_pass($sformatf("clear_start_%0d_end", start_offsets[i]));
      name = $sformatf("clear_start_%0d", start_offsets[i]);
      check_power({name, "_power"}, expected);
      expected_pass_count = start_offsets[i] == -2 ? 1 : 0;
      expect_pass_count({name, "_count"});
    end

    step("commands that reach the core 1 before, in and 1 after a pass's last cycle");
    end_offsets = '{-1, 0, 1};
    foreach (end_offsets[i]) begin
      offset = EXPECTED_FIT_CYCLES + end_offsets[i];
      align_block_phase(offset, latency, start_delay);
      clear_block(expected);
      while (probe_pass_start.size() <= probe_pass_last.size()) core_wait(1);
      target = probe_pass_start[probe_pass_start.size() - 1] + offset;
      clear_command_at((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT), target, latency);
      pending_clear_power = 1'b1;
      wait_pass($sformatf("clear_end_%0d_end", end_offsets[i]));
      core_wait(4);
      name = $sformatf("clear_end_%0d", end_offsets[i]);
      check_power({name, "_power"}, expected);
      expected_pass_count = 0;
      expect_pass_count({name, "_count"});
    end

    step("a command that reaches the core 1 after a pass's last cycle, the next pass starting at once");
    offset = EXPECTED_FIT_CYCLES + 1;
    align_block_phase(offset, latency, start_delay);
    clear_block(expected);
    clear_block(following);
    while (probe_pass_start.size() <= probe_pass_last.size()) core_wait(1);
    target = probe_pass_start[probe_pass_start.size() - 1] + offset;
    clear_command_at((3'b1 << CMD_CLEAR_POWER) | (3'b1 << CMD_CLEAR_COUNT), target, latency);
    pending_clear_power = 1'b1;
    wait_pass("clear_next_first_end");
    check_power("clear_next_first_power", expected);
    expected_pass_count++;
    expect_pass_count("clear_next_held_count");
    wait_pass("clear_next_second_end");
    core_wait(4);
    check_power("clear_next_held_power", following);
    expected_pass_count = 0;
    expect_pass_count("clear_next_count");

    // every aimed offset must have been reached
    begin
      int reached_start[$];
      int reached_end[$];
      for (int k = sweep_first; k < probe_write_cycle.size(); k++) begin
        foreach (probe_pass_start[p]) begin
          if (probe_write_cycle[k] - probe_pass_start[p] >= -2 && probe_write_cycle[k] - probe_pass_start[p] <= 0)
            reached_start.push_back(int'(probe_write_cycle[k] - probe_pass_start[p]));
          if (p < probe_pass_last.size() && probe_write_cycle[k] - probe_pass_last[p] >= -1 &&
              probe_write_cycle[k] - probe_pass_last[p] <= 1)
            reached_end.push_back(int'(probe_write_cycle[k] - probe_pass_last[p]));
        end
      end
      reached_start = reached_start.unique();
      reached_end = reached_end.unique();
      check(reached_start.size() == 3 && reached_end.size() == 3, "clear_sweep_stimulus",
            $sformatf("%0d of 3 offsets from cycle 0 and %0d of 3 offsets from the last cycle reached",
                      reached_start.size(), reached_end.size()));
    end

    step("the cycle in which every command acted");
    check_clear_cycles();
  endtask

  bit setup_done = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("seed=%d", seed));
    signal = new(longint'(seed));
    ref_source.name = "ref";
    rx_source.name = "rx";
    passthrough.set_seed(longint'(seed));
    $display("RUN test=%s seed=%0d core period %.2f ns, fe phase %.2f ns, TAPS %0d", test_name,
             seed, core_period, 0.37 + real'((seed * 2731) % 7000) / 1000.0, TAPS);
    setup_done = 1'b1;
    if (test_name != "workload" && test_name != "paced" && test_name != "mer" && test_name != "hold" && test_name != "saturate" && test_name != "reset_core" && test_name != "reset_axi" && test_name != "align" && test_name != "align_full_rate" && test_name != "regs" &&
        test_name != "skew_full_rate" && test_name != "clear_timing") begin
      check(1'b0, "test_name", $sformatf("unknown test '%s'", test_name));
      finish_bench();
    end
  end

  // run workload
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  // run paced
  initial begin
    wait (setup_done);
    if (test_name == "paced") begin
      test_paced();
      finish_bench();
    end
  end

  // run mer
  initial begin
    wait (setup_done);
    if (test_name == "mer") begin
      test_mer();
      finish_bench();
    end
  end

  // run hold
  initial begin
    wait (setup_done);
    if (test_name == "hold") begin
      test_hold();
      finish_bench();
    end
  end

  // run saturate
  initial begin
    wait (setup_done);
    if (test_name == "saturate") begin
      test_saturate();
      finish_bench();
    end
  end

  // run reset_core
  initial begin
    wait (setup_done);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_bench();
    end
  end

  // run reset_axi
  initial begin
    wait (setup_done);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_bench();
    end
  end

  // run align
  initial begin
    wait (setup_done);
    if (test_name == "align") begin
      test_align();
      finish_bench();
    end
  end

  // run align_full_rate
  initial begin
    wait (setup_done);
    if (test_name == "align_full_rate") begin
      test_align_full_rate();
      finish_bench();
    end
  end

  // run regs
  initial begin
    wait (setup_done);
    if (test_name == "regs") begin
      test_regs();
      finish_bench();
    end
  end

  // run skew_full_rate
  initial begin
    wait (setup_done);
    if (test_name == "skew_full_rate") begin
      test_skew_full_rate();
      finish_bench();
    end
  end

  // run clear_timing
  initial begin
    wait (setup_done);
    if (test_name == "clear_timing") begin
      test_clear_timing();
      finish_bench();
    end
  end

endmodule
