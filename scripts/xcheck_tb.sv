// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam time CORE_HALF = 3.2ns;
  localparam time AXI_HALF = 6.4ns;
  localparam time FE_HALF = 4.0ns;
  localparam time FE_PHASE = 1.7ns;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int FE_RESET_CYCLES = 4;

  localparam int BEATS = 640;
  localparam int FRAME = 64;
  localparam int WAIT_LIMIT = 2000;

  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{
    "s_ref_tready", "s_rx_tready", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
    "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "irq",
    "fe_out_valid", "fe_clk_out"};

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         fe_rst_n = 1'b0;

  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  wire          irq;

  logic [31:0]  s_ref_tdata = '0;
  logic         s_ref_tlast = 1'b0;
  logic         s_ref_tvalid = 1'b0;
  wire          s_ref_tready;
  logic [31:0]  s_rx_tdata = '0;
  logic         s_rx_tlast = 1'b0;
  logic         s_rx_tvalid = 1'b0;
  wire          s_rx_tready;

  logic [127:0] fe_in_data = '0;
  logic         fe_in_valid = 1'b0;
  wire          fe_clk_out;
  wire  [127:0] fe_out_data;
  wire          fe_out_valid;

  logic [38:0]  scan_in = '0;
  wire  [38:0]  scan_out;

  int           samples [OUTPUTS];
  int           unknown [OUTPUTS];
  real          first_unknown [OUTPUTS];
  bit           checking = 1'b0;
  int           timeouts = 0;
  int           ref_sent = 0;
  int           rx_sent = 0;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks: axi_clk at half rate with rising edges aligned, fe_clk apart
  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #CORE_HALF;
    forever begin
      axi_clk = 1'b1;
      #AXI_HALF axi_clk = 1'b0;
      #AXI_HALF;
    end
  end

  initial begin
    #FE_PHASE;
    forever #FE_HALF fe_clk = ~fe_clk;
  end

  // sample one control output
  function automatic void sample(int index, logic [1:0] value);
    if (!checking) begin
      return;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xcheck: %s unknown at %0.1f ns", NAMES[index], $realtime);
      end
      unknown[index]++;
    end
  endfunction

  // sample each output half a cycle before the edges of its clock
  always @(negedge core_clk) begin
    sample(0, {1'b0, s_ref_tready});
    sample(1, {1'b0, s_rx_tready});
  end

  always @(negedge axi_clk) begin
    sample(2, {1'b0, s_axil_awready});
    sample(3, {1'b0, s_axil_wready});
    sample(4, {1'b0, s_axil_bvalid});
    sample(5, s_axil_bresp);
    sample(6, {1'b0, s_axil_arready});
    sample(7, {1'b0, s_axil_rvalid});
    sample(8, s_axil_rresp);
    sample(9, {1'b0, irq});
  end

  bit irq_seen = 1'b0;

  always @(posedge irq) begin
    if (!irq_seen) begin
      $display("xcheck: irq rose at %0.1f ns", $realtime);
    end
    irq_seen = 1'b1;
  end

  always @(negedge fe_clk) begin
    sample(10, {1'b0, fe_out_valid});
  end

  always @(posedge fe_clk) begin
    sample(11, {1'b0, fe_clk_out});
  end

  // resets, each for its minimum length
  task automatic reset_core();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #1ns core_rst_n = 1'b1;
  endtask

  task automatic reset_axi();
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #1ns axi_rst_n = 1'b1;
  endtask

  task automatic reset_fe();
    fe_rst_n = 1'b0;
    repeat (FE_RESET_CYCLES) @(posedge fe_clk);
    #1ns fe_rst_n = 1'b1;
  endtask

  // AXI4-Lite accesses, with a limit on every wait
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    @(posedge axi_clk);
    #1ns;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < WAIT_LIMIT) begin
      bit address_taken;
      bit data_taken;
      @(negedge axi_clk);
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      @(posedge axi_clk);
      #1ns;
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      waited++;
    end
    s_axil_bready = 1'b1;
    while (!response_done && waited < WAIT_LIMIT) begin
      @(negedge axi_clk);
      response_done = s_axil_bvalid === 1'b1;
      @(posedge axi_clk);
      #1ns;
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!response_done) begin
      timeouts++;
      $display("xcheck: write of 0x%03h got no response", address);
    end
  endtask

  task automatic axi_read(logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    @(posedge axi_clk);
    #1ns;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!address_done && waited < WAIT_LIMIT) begin
      @(negedge axi_clk);
      address_done = s_axil_arready === 1'b1;
      @(posedge axi_clk);
      #1ns;
      waited++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!response_done && waited < WAIT_LIMIT) begin
      @(negedge axi_clk);
      response_done = s_axil_rvalid === 1'b1;
      data = s_axil_rdata;
      response = s_axil_rresp;
      @(posedge axi_clk);
      #1ns;
      waited++;
    end
    s_axil_rready = 1'b0;
    if (response_done) begin
      $display("xcheck: read of 0x%03h gave 0x%08h, response %b", address, data, response);
    end else begin
      timeouts++;
      $display("xcheck: read of 0x%03h got no response", address);
    end
  endtask

  // both streams, frames of FRAME beats with tlast on the last
  task automatic send_streams(int beats);
    int ref_left = beats;
    int rx_left = beats;
    int waited = 0;
    @(posedge core_clk);
    #1ns;
    while ((ref_left > 0 || rx_left > 0) && waited < beats * 8) begin
      bit ref_taken;
      bit rx_taken;
      s_ref_tvalid = ref_left > 0;
      s_ref_tdata = {16'(ref_sent * 97), 16'(ref_sent * 61)};
      s_ref_tlast = (ref_sent % FRAME) == FRAME - 1;
      s_rx_tvalid = rx_left > 0;
      s_rx_tdata = {16'(rx_sent * 89), 16'(rx_sent * 53)};
      s_rx_tlast = (rx_sent % FRAME) == FRAME - 1;
      @(negedge core_clk);
      ref_taken = s_ref_tvalid && s_ref_tready === 1'b1;
      rx_taken = s_rx_tvalid && s_rx_tready === 1'b1;
      @(posedge core_clk);
      #1ns;
      if (ref_taken) begin
        ref_sent++;
        ref_left--;
      end
      if (rx_taken) begin
        rx_sent++;
        rx_left--;
      end
      waited++;
    end
    s_ref_tvalid = 1'b0;
    s_rx_tvalid = 1'b0;
    if (ref_left > 0 || rx_left > 0) begin
      timeouts++;
      $display("xcheck: streams stalled with %0d and %0d beats left", ref_left, rx_left);
    end
  endtask

  // front-end bus traffic on every fe_clk edge
  always @(posedge fe_clk) begin
    #1ns;
    fe_in_valid <= ~fe_in_valid;
    fe_in_data <= {4{$urandom}};
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        failed++;
        $display("output %s: never sampled, FAIL", NAMES[index]);
      end else if (unknown[index] > 0) begin
        failed++;
        $display("output %s: %0d samples, %0d unknown, the first at %0.1f ns, FAIL",
                 NAMES[index], samples[index], unknown[index], first_unknown[index]);
      end else begin
        $display("output %s: %0d samples, all known, PASS", NAMES[index], samples[index]);
      end
    end
    if (failed == 0 && timeouts == 0) begin
      $display("XCHECK PASS: %0d outputs", OUTPUTS);
    end else begin
      $display("XCHECK FAIL: %0d of %0d outputs unknown, %0d accesses timed out", failed, OUTPUTS, timeouts);
      $error("four-state check failed");
    end
  endtask

  initial begin
    $display("xcheck: resets from power-up, each for its minimum length");
    fork
      reset_core();
      reset_axi();
      reset_fe();
    join
    checking = 1'b1;
    repeat (50) @(posedge core_clk);

    $display("xcheck: configuration and register reads");
    axi_write(12'h018, 32'h0000_000f);
    axi_write(12'h008, 32'h0000_0005);
    axi_read(12'h000);
    axi_read(12'h010);
    axi_read(12'h030);

    $display("xcheck: %0d beats on both streams, then one pass", BEATS);
    send_streams(BEATS);
    repeat (1200) @(posedge core_clk);
    axi_read(12'h014);
    axi_write(12'h014, 32'h0000_000f);
    axi_read(12'h040);

    $display("xcheck: core reset alone in mid-traffic");
    fork
      send_streams(2 * FRAME);
      begin
        repeat (20) @(posedge core_clk);
        #1ns;
        reset_core();
      end
    join
    axi_read(12'h030);

    $display("xcheck: control reset alone");
    reset_axi();
    axi_read(12'h008);
    axi_write(12'h008, 32'h0000_0001);

    $display("xcheck: front-end reset alone");
    reset_fe();
    repeat (100) @(posedge core_clk);

    report();
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $error("four-state check hung");
    $finish;
  end

endmodule
