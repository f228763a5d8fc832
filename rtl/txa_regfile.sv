// AXI4-Lite register file

module txa_regfile
  import berm_txa_pkg::*;
(
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // AXI4-Lite slave
  input  logic [AXI_ADDR_W-1:0] s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [AXI_ADDR_W-1:0] s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic                  irq,

  // configuration to the core
  output logic                  cfg_enable,
  output logic                  cfg_hold,
  output logic                  cfg_adapt,
  output logic [15:0]           cfg_mu,
  output logic [15:0]           cfg_shift,

  // core state and events
  input  logic                  core_rst_sync_n,
  input  logic                  st_busy,
  input  logic                  st_held,
  input  logic                  st_aligned,
  input  logic [3:0]            ev_stretch,

  // bridge to the core registers
  output logic                  br_req,
  output logic                  br_write,
  output logic [AXI_ADDR_W-1:2] br_addr,
  output logic [2:0]            br_wdata,
  input  logic                  br_done,
  input  logic [31:0]           br_rdata,
  input  logic                  br_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4254_5841;
  localparam logic [31:0] CONFIG_VALUE = {16'(BLOCK_LEN), 8'(CURVE_POINTS), 4'h0, 4'(TAPS)};
  localparam logic [15:0] MU_RESET = 16'h8888;

  localparam logic [AXI_ADDR_W-1:0] REG_ID = 12'h000;
  localparam logic [AXI_ADDR_W-1:0] REG_CONFIG = 12'h004;
  localparam logic [AXI_ADDR_W-1:0] REG_CTRL = 12'h008;
  localparam logic [AXI_ADDR_W-1:0] REG_CMD = 12'h00C;
  localparam logic [AXI_ADDR_W-1:0] REG_STATUS = 12'h010;
  localparam logic [AXI_ADDR_W-1:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [AXI_ADDR_W-1:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [AXI_ADDR_W-1:0] REG_MU = 12'h020;
  localparam logic [AXI_ADDR_W-1:0] REG_SHIFT = 12'h024;
  localparam logic [AXI_ADDR_W-1:0] REG_PASS_COUNT = 12'h030;
  localparam logic [AXI_ADDR_W-1:0] REG_POWER_SAMPLES = 12'h044;
  localparam logic [AXI_ADDR_W-1:0] REG_POWER_LAST = 12'h0AC;

  // Registers reached through the bridge. Snapshot words exist for
  // m < TAPS and for the sum at m = 7.
  function automatic logic core_register(input logic [AXI_ADDR_W-1:2] word);
    logic [AXI_ADDR_W-1:0] byte_addr;
    logic [2:0]            tap;
    byte_addr = {word, 2'b00};
    tap = byte_addr[5:3];
    core_register = 1'b0;
    if (byte_addr == REG_CMD) begin
      core_register = 1'b1;
    end
    if (byte_addr >= REG_PASS_COUNT && byte_addr <= REG_POWER_SAMPLES) begin
      core_register = 1'b1;
    end
    if (byte_addr[11:7] == 5'b00001 && byte_addr <= REG_POWER_LAST) begin
      core_register = 1'b1;
    end
    if (byte_addr[11:8] == 4'h1 && (tap < 3'(TAPS) || tap == 3'd7)) begin
      core_register = 1'b1;
    end
    if (byte_addr[11:9] == 3'b010) begin
      core_register = 1'b1;
    end
  endfunction

  logic                  aw_fire;
  logic                  w_fire;
  logic                  ar_fire;
  logic                  b_fire;
  logic                  r_fire;

  logic                  aw_open;
  logic                  w_open;
  logic                  ar_open;
  logic                  aw_waiting;
  logic                  w_waiting;
  logic                  ar_waiting;
  logic [AXI_ADDR_W-1:2] aw_addr_q;
  logic [15:0]           w_data_q;
  logic [1:0]            w_strb_q;
  logic [AXI_ADDR_W-1:2] ar_addr_q;

  logic [AXI_ADDR_W-1:2] write_addr;
  logic [15:0]           write_data;
  logic [1:0]            write_strb;
  logic [AXI_ADDR_W-1:2] read_addr;
  logic                  write_present;
  logic                  read_present;
  logic                  write_core;
  logic                  read_core;
  logic                  core_free;
  logic                  write_go;
  logic                  read_go;
  logic                  write_local;
  logic                  read_local;
  logic                  core_start;
  logic                  core_end;

  logic                  core_up;
  logic                  core_busy;
  logic [2:0]            status_q;

  logic [2:0]            ctrl;
  logic [15:0]           mu;
  logic [SHIFT_W-1:0]    shift [4];
  logic [3:0]            irq_status;
  logic [3:0]            irq_enable;
  logic [3:0]            irq_clear;
  logic [31:0]           local_data;
  logic                  write_error;
  logic                  read_error;
  logic                  access_load;
  logic                  access_clk;

  // handshakes
  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign b_fire = s_axil_bvalid & s_axil_bready;
  assign r_fire = s_axil_rvalid & s_axil_rready;

  // Ready stays low from a channel's transfer to the end of its response,
  // and during reset.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_open <= 1'b0;
      w_open <= 1'b0;
      ar_open <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_open <= (aw_open | aw_fire) & ~b_fire;
      w_open <= (w_open | w_fire) & ~b_fire;
      ar_open <= (ar_open | ar_fire) & ~r_fire;
      s_axil_awready <= ~((aw_open | aw_fire) & ~b_fire);
      s_axil_wready <= ~((w_open | w_fire) & ~b_fire);
      s_axil_arready <= ~((ar_open | ar_fire) & ~r_fire);
    end
  end

  // Registers that load only on a transfer, an access or a response take
  // a gated clock, which stops between accesses.
  assign access_load = aw_fire | w_fire | ar_fire | core_start | write_local | read_local | core_end;

  txa_clock_gate u_access_gate (
    .clk         (axi_clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // hold address and data until the access runs
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      ar_waiting <= 1'b0;
    end else begin
      aw_waiting <= (aw_waiting | aw_fire) & ~write_go;
      w_waiting <= (w_waiting | w_fire) & ~write_go;
      ar_waiting <= (ar_waiting | ar_fire) & ~read_go;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_addr_q <= '0;
      w_data_q <= '0;
      w_strb_q <= '0;
      ar_addr_q <= '0;
    end else begin
      if (aw_fire) begin
        aw_addr_q <= s_axil_awaddr[AXI_ADDR_W-1:2];
      end
      if (w_fire) begin
        w_data_q <= s_axil_wdata[15:0];
        w_strb_q <= s_axil_wstrb[1:0];
      end
      if (ar_fire) begin
        ar_addr_q <= s_axil_araddr[AXI_ADDR_W-1:2];
      end
    end
  end

  assign write_addr = aw_waiting ? aw_addr_q : s_axil_awaddr[AXI_ADDR_W-1:2];
  assign write_data = w_waiting ? w_data_q : s_axil_wdata[15:0];
  assign write_strb = w_waiting ? w_strb_q : s_axil_wstrb[1:0];
  assign read_addr = ar_waiting ? ar_addr_q : s_axil_araddr[AXI_ADDR_W-1:2];

  // A write runs once address and data are both in, a read once its
  // address is. The write goes first when both are ready, and a core
  // access waits for the bridge to be idle and the core out of reset.
  assign write_present = (aw_waiting | aw_fire) & (w_waiting | w_fire);
  assign read_present = ar_waiting | ar_fire;
  assign write_core = core_register(write_addr);
  assign read_core = core_register(read_addr);
  assign core_free = ~core_busy & ~br_busy & core_up;
  assign write_go = write_present & (~write_core | core_free);
  assign read_go = read_present & ~write_go & (~read_core | core_free);
  assign write_local = write_go & ~write_core;
  assign read_local = read_go & ~read_core;
  assign core_start = (write_go & write_core) | (read_go & read_core);

  // The core domain's synchronized reset changes only at core edges, so
  // one AXI flop samples it on a timed path.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      status_q <= '0;
    end else begin
      core_up <= core_rst_sync_n;
      status_q <= {st_aligned, st_held, st_busy};
    end
  end

  // The request is a level for one cycle. A core reset seen while it is
  // outstanding ends it, since the bridge has lost it.
  assign core_end = core_busy & (~core_up | br_done);

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      br_req <= 1'b0;
    end else begin
      core_busy <= core_start | (core_busy & ~core_end);
      br_req <= core_start;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      br_write <= 1'b0;
      br_addr <= '0;
      br_wdata <= '0;
    end else begin
      if (core_start) begin
        br_write <= write_go;
        br_addr <= write_go ? write_addr : read_addr;
        br_wdata <= write_strb[0] ? write_data[2:0] : 3'd0;
      end
    end
  end

  // write response, SLVERR or OKAY
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (write_local) begin
        s_axil_bvalid <= 1'b1;
        write_error <= 1'b0;
      end else if (core_end & br_write) begin
        s_axil_bvalid <= 1'b1;
        write_error <= ~core_up;
      end else if (b_fire) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = {write_error, 1'b0};

  // Read response. The bridge's read data is 0 while the core is in reset,
  // so an access that the reset ends returns 0.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if (read_local) begin
        s_axil_rvalid <= 1'b1;
        read_error <= 1'b0;
      end else if (core_end & ~br_write) begin
        s_axil_rvalid <= 1'b1;
        read_error <= ~core_up;
      end else if (r_fire) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
    end else begin
      if (read_local) begin
        s_axil_rdata <= local_data;
      end else if (core_end & ~br_write) begin
        s_axil_rdata <= br_rdata;
      end
    end
  end

  assign s_axil_rresp = {read_error, 1'b0};

  // local registers
  always_comb begin
    local_data = '0;
    case ({read_addr, 2'b00})
      REG_ID: local_data = ID_VALUE;
      REG_CONFIG: local_data = CONFIG_VALUE;
      REG_CTRL: local_data = 32'(ctrl);
      REG_STATUS: local_data = 32'({status_q[2], ~core_up, status_q[1:0]});
      REG_IRQ_STATUS: local_data = 32'(irq_status);
      REG_IRQ_ENABLE: local_data = 32'(irq_enable);
      REG_MU: local_data = 32'(mu);
      REG_SHIFT: local_data = 32'(cfg_shift);
      default: local_data = '0;
    endcase
  end

  assign irq_clear = (write_local & ({write_addr, 2'b00} == REG_IRQ_STATUS) & write_strb[0]) ? write_data[3:0] : 4'h0;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      mu <= MU_RESET;
      shift[0] <= '0;
      shift[1] <= '0;
      shift[2] <= '0;
      shift[3] <= '0;
      irq_enable <= '0;
    end else begin
      if (write_local & ({write_addr, 2'b00} == REG_CTRL) & write_strb[0]) begin
        ctrl <= write_data[2:0];
      end
      if (write_local & ({write_addr, 2'b00} == REG_MU) & write_strb[0]) begin
        mu[7:0] <= write_data[7:0];
      end
      if (write_local & ({write_addr, 2'b00} == REG_MU) & write_strb[1]) begin
        mu[15:8] <= write_data[15:8];
      end
      if (write_local & ({write_addr, 2'b00} == REG_SHIFT) & write_strb[0]) begin
        shift[0] <= write_data[2:0];
        shift[1] <= write_data[6:4];
      end
      if (write_local & ({write_addr, 2'b00} == REG_SHIFT) & write_strb[1]) begin
        shift[2] <= write_data[10:8];
        shift[3] <= write_data[14:12];
      end
      if (write_local & ({write_addr, 2'b00} == REG_IRQ_ENABLE) & write_strb[0]) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // an event wins over a clear in the same cycle
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | ev_stretch;
      irq <= |(irq_status & irq_enable);
    end
  end

  // configuration outputs
  assign cfg_enable = ctrl[0];
  assign cfg_hold = ctrl[1];
  assign cfg_adapt = ctrl[2];
  assign cfg_mu = mu;
  assign cfg_shift = {1'b0, shift[3], 1'b0, shift[2], 1'b0, shift[1], 1'b0, shift[0]};

endmodule
