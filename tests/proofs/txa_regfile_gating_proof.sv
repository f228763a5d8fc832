// Register file gating proof

`define SAME(signal) (u_gated.signal == u_release.signal)

// The register file with its access registers behind a clock gate against
// release 1.2, with any AXI4-Lite traffic, core state and bridge answer
module txa_regfile_gating_proof
  import berm_txa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [AXI_ADDR_W-1:0] s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  input  logic                  s_axil_bready,
  input  logic [AXI_ADDR_W-1:0] s_axil_araddr,
  input  logic                  s_axil_arvalid,
  input  logic                  s_axil_rready,
  input  logic                  core_rst_sync_n,
  input  logic                  st_busy,
  input  logic                  st_held,
  input  logic                  st_aligned,
  input  logic [3:0]            ev_stretch,
  input  logic                  br_done,
  input  logic [31:0]           br_rdata,
  input  logic                  br_busy
);

  logic                  s_axil_awready;
  logic                  s_axil_wready;
  logic [1:0]            s_axil_bresp;
  logic                  s_axil_bvalid;
  logic                  s_axil_arready;
  logic [31:0]           s_axil_rdata;
  logic [1:0]            s_axil_rresp;
  logic                  s_axil_rvalid;
  logic                  irq;
  logic                  cfg_enable;
  logic                  cfg_hold;
  logic                  cfg_adapt;
  logic [15:0]           cfg_mu;
  logic [15:0]           cfg_shift;
  logic                  br_req;
  logic                  br_write;
  logic [AXI_ADDR_W-1:2] br_addr;
  logic [2:0]            br_wdata;
  logic                  s_axil_awready_1_2;
  logic                  s_axil_wready_1_2;
  logic [1:0]            s_axil_bresp_1_2;
  logic                  s_axil_bvalid_1_2;
  logic                  s_axil_arready_1_2;
  logic [31:0]           s_axil_rdata_1_2;
  logic [1:0]            s_axil_rresp_1_2;
  logic                  s_axil_rvalid_1_2;
  logic                  irq_1_2;
  logic                  cfg_enable_1_2;
  logic                  cfg_hold_1_2;
  logic                  cfg_adapt_1_2;
  logic [15:0]           cfg_mu_1_2;
  logic [15:0]           cfg_shift_1_2;
  logic                  br_req_1_2;
  logic                  br_write_1_2;
  logic [AXI_ADDR_W-1:2] br_addr_1_2;
  logic [2:0]            br_wdata_1_2;
  logic                  outputs_equal;
  logic                  invariant;

  txa_regfile u_gated (
    .axi_clk         (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .cfg_enable      (cfg_enable),
    .cfg_hold        (cfg_hold),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cfg_shift       (cfg_shift),
    .core_rst_sync_n (core_rst_sync_n),
    .st_busy         (st_busy),
    .st_held         (st_held),
    .st_aligned      (st_aligned),
    .ev_stretch      (ev_stretch),
    .br_req          (br_req),
    .br_write        (br_write),
    .br_addr         (br_addr),
    .br_wdata        (br_wdata),
    .br_done         (br_done),
    .br_rdata        (br_rdata),
    .br_busy         (br_busy)
  );

  txa_regfile_1_2 u_release (
    .axi_clk         (clk),
    .rst_n           (rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready_1_2),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready_1_2),
    .s_axil_bresp    (s_axil_bresp_1_2),
    .s_axil_bvalid   (s_axil_bvalid_1_2),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready_1_2),
    .s_axil_rdata    (s_axil_rdata_1_2),
    .s_axil_rresp    (s_axil_rresp_1_2),
    .s_axil_rvalid   (s_axil_rvalid_1_2),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq_1_2),
    .cfg_enable      (cfg_enable_1_2),
    .cfg_hold        (cfg_hold_1_2),
    .cfg_adapt       (cfg_adapt_1_2),
    .cfg_mu          (cfg_mu_1_2),
    .cfg_shift       (cfg_shift_1_2),
    .core_rst_sync_n (core_rst_sync_n),
    .st_busy         (st_busy),
    .st_held         (st_held),
    .st_aligned      (st_aligned),
    .ev_stretch      (ev_stretch),
    .br_req          (br_req_1_2),
    .br_write        (br_write_1_2),
    .br_addr         (br_addr_1_2),
    .br_wdata        (br_wdata_1_2),
    .br_done         (br_done),
    .br_rdata        (br_rdata),
    .br_busy         (br_busy)
  );

  assign outputs_equal = (s_axil_awready == s_axil_awready_1_2)
                      && (s_axil_wready == s_axil_wready_1_2)
                      && (s_axil_bresp == s_axil_bresp_1_2) && (s_axil_bvalid == s_axil_bvalid_1_2)
                      && (s_axil_arready == s_axil_arready_1_2)
                      && (s_axil_rdata == s_axil_rdata_1_2)
                      && (s_axil_rresp == s_axil_rresp_1_2) && (s_axil_rvalid == s_axil_rvalid_1_2)
                      && (irq == irq_1_2) && (cfg_enable == cfg_enable_1_2)
                      && (cfg_hold == cfg_hold_1_2) && (cfg_adapt == cfg_adapt_1_2)
                      && (cfg_mu == cfg_mu_1_2) && (cfg_shift == cfg_shift_1_2)
                      && (br_req == br_req_1_2) && (br_write == br_write_1_2)
                      && (br_addr == br_addr_1_2) && (br_wdata == br_wdata_1_2);

  // every register equal, the held addresses and data among them, beside
  // those that the outputs show
  assign invariant = `SAME(aw_open) && `SAME(w_open) && `SAME(ar_open)
                  && `SAME(aw_waiting) && `SAME(w_waiting) && `SAME(ar_waiting)
                  && `SAME(aw_addr_q) && `SAME(w_data_q) && `SAME(w_strb_q) && `SAME(ar_addr_q)
                  && `SAME(core_up) && `SAME(status_q) && `SAME(core_busy)
                  && `SAME(write_error) && `SAME(read_error) && `SAME(ctrl)
                  && `SAME(irq_status) && `SAME(irq_enable);

`ifdef WITHOUT_CORE_END_TERM
  // the access gate's enable without core_end, for the bad design
  logic enable_without_core_end;

  assign enable_without_core_end = u_gated.aw_fire | u_gated.w_fire | u_gated.ar_fire
                                 | u_gated.core_start | u_gated.write_local | u_gated.read_local;
`endif

  txa_gating_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .inputs_agree  (1'b1),
    .outputs_equal (outputs_equal),
    .invariant     (invariant)
  );

endmodule
