// AXI4-Lite master and monitor

`timescale 1ns/1ps

module txa_axil_master
  import txa_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_cycle,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  int timeout_cycles = 600;
  int ready_delay_max = 0;
  int protocol_errors = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit reset_seen = 1'b0;
  bit write_pending = 1'b0;
  bit read_pending = 1'b0;
  longint unsigned delay_state = 64'h5DEE_CE66_D1CE_4E5B;
  realtime last_drive = -1.0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic wait_drive();
    @(posedge clk);
    #(DRIVE_POINT);
    last_drive = $realtime;
  endtask

  // Start on this drive point if the caller is on one
  task automatic sync_drive();
    if ($realtime != last_drive) wait_drive();
    while (!rst_n) wait_drive();
  endtask

  function automatic int ready_delay();
    if (ready_delay_max == 0) return 0;
    delay_state = delay_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'((delay_state >> 33) % longint'(ready_delay_max + 1));
  endfunction

  function automatic void protocol_error(input string text);
    protocol_errors++;
    $display("FAIL axi_protocol: %s at core cycle %0d", text, core_cycle);
  endfunction

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output axil_result_t result);
    bit address_done;
    bit data_done;
    bit address_go;
    bit data_go;
    bit response_go;
    int waited;
    int delay;
    logic [1:0] held_resp;
    bit held;

    result = '0;
    sync_drive();
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    result.issued = core_cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // address and data
    while (!(address_done && data_done)) begin
      address_go = !address_done && awready;
      data_go = !data_done && wready;
      if ((address_done || address_go) && (data_done || data_go)) write_pending = 1'b1;
      wait_drive();
      if (!rst_n) begin
        abort_write(result);
        return;
      end
      if (address_go) begin
        address_done = 1'b1;
        awvalid = 1'b0;
        result.accepted = core_cycle;
      end
      if (data_go) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      waited++;
      if (waited > timeout_cycles) begin
        result.timeout = 1'b1;
        abort_write(result);
        return;
      end
    end

    // response, with an optional ready delay
    delay = ready_delay();
    held = 1'b0;
    held_resp = '0;
    waited = 0;
    forever begin
      if (delay == 0) bready = 1'b1;
      response_go = bvalid && bready;
      if (held && !bvalid) protocol_error("bvalid fell before its handshake");
      if (held && bvalid && bresp != held_resp) protocol_error("bresp changed before its handshake");
      if (bvalid && !held) result.responded = core_cycle;
      if (bvalid) begin
        held = 1'b1;
        held_resp = bresp;
      end
      if (response_go) begin
        result.resp = bresp;
        write_pending = 1'b0;
      end
      wait_drive();
      if (!rst_n) begin
        abort_write(result);
        return;
      end
      if (response_go) begin
        bready = 1'b0;
        result.answered = core_cycle;
        result.done = 1'b1;
        return;
      end
      if (delay > 0) delay--;
      waited++;
      if (waited > timeout_cycles) begin
        result.timeout = 1'b1;
        abort_write(result);
        return;
      end
    end
  endtask

  task automatic abort_write(inout axil_result_t result);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_pending = 1'b0;
    if (!result.timeout) result.aborted = 1'b1;
  endtask

  task automatic serve_read(input logic [11:0] address, output axil_result_t result);
    bit address_go;
    bit response_go;
    int waited;
    int delay;
    bit held;
    logic [31:0] held_data;
    logic [1:0] held_resp;

    result = '0;
    sync_drive();
    araddr = address;
    arvalid = 1'b1;
    result.issued = core_cycle;
    waited = 0;

    // address
    forever begin
      address_go = arready;
      if (address_go) read_pending = 1'b1;
      wait_drive();
      if (!rst_n) begin
        abort_read(result);
        return;
      end
      if (address_go) begin
        arvalid = 1'b0;
        result.accepted = core_cycle;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        result.timeout = 1'b1;
        abort_read(result);
        return;
      end
    end

    // data
    delay = ready_delay();
    held = 1'b0;
    held_data = '0;
    held_resp = '0;
    waited = 0;
    forever begin
      if (delay == 0) rready = 1'b1;
      response_go = rvalid && rready;
      if (held && !rvalid) protocol_error("rvalid fell before its handshake");
      if (held && rvalid && (rdata !== held_data || rresp !== held_resp))
        protocol_error("rdata or rresp changed before its handshake");
      if (rvalid && !held) result.responded = core_cycle;
      if (rvalid) begin
        held = 1'b1;
        held_data = rdata;
        held_resp = rresp;
      end
      if (response_go) begin
        result.data = rdata;
        result.resp = rresp;
        read_pending = 1'b0;
      end
      wait_drive();
      if (!rst_n) begin
        abort_read(result);
        return;
      end
      if (response_go) begin
        rready = 1'b0;
        result.answered = core_cycle;
        result.done = 1'b1;
        return;
      end
      if (delay > 0) delay--;
      waited++;
      if (waited > timeout_cycles) begin
        result.timeout = 1'b1;
        abort_read(result);
        return;
      end
    end
  endtask

  task automatic abort_read(inout axil_result_t result);
    arvalid = 1'b0;
    rready = 1'b0;
    read_pending = 1'b0;
    if (!result.timeout) result.aborted = 1'b1;
  endtask

  // Serve requests from one process per channel, so that the protocol code
  // exists once and call sites stay small in compiled simulators.
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  axil_result_t write_result;
  int           write_tickets = 0;
  int           writes_done = 0;
  logic [11:0]  read_address;
  axil_result_t read_result;
  int           read_tickets = 0;
  int           reads_done = 0;

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output axil_result_t result);
    int ticket;
    wait (write_tickets == writes_done);
    ticket = write_tickets;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_tickets = write_tickets + 1;
    wait (writes_done > ticket);
    result = write_result;
  endtask

  task automatic read(input logic [11:0] address, output axil_result_t result);
    int ticket;
    wait (read_tickets == reads_done);
    ticket = read_tickets;
    read_address = address;
    read_tickets = read_tickets + 1;
    wait (reads_done > ticket);
    result = read_result;
  endtask

  initial begin
    forever begin
      wait (write_tickets > writes_done);
      serve_write(write_address, write_data, write_strobe, write_result);
      writes_done = writes_done + 1;
    end
  end

  initial begin
    forever begin
      wait (read_tickets > reads_done);
      serve_read(read_address, read_result);
      reads_done = reads_done + 1;
    end
  end

  // Check the slave's outputs after each edge
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      reset_seen = 1'b1;
    end else begin
      if (high_edges < 1000) high_edges = high_edges + 1;
      if (high_edges > 2) low_edges = 0;
    end
    #(MONITOR_POINT);
    if (reset_seen && low_edges >= 3 && high_edges <= 2) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)
        protocol_error("a ready output is high during axi reset");
      if (bvalid !== 1'b0 || rvalid !== 1'b0)
        protocol_error("a response is valid during axi reset");
    end else if (reset_seen && low_edges == 0) begin
      if (bvalid === 1'b1 && !write_pending) protocol_error("bvalid without an accepted write");
      if (rvalid === 1'b1 && !read_pending) protocol_error("rvalid without an accepted read");
      if (^{awready, wready, arready, bvalid, rvalid} === 1'bx)
        protocol_error("a handshake output is unknown");
    end
  end

endmodule
