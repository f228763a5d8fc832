// Berm-TXA top level

module berm_txa
  import berm_txa_pkg::*;
(
  // core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // control bus
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic [AXI_ADDR_W-1:0]  s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [AXI_ADDR_W-1:0]  s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic                   irq,

  // reference stream
  input  logic [31:0]            s_ref_tdata,
  input  logic                   s_ref_tlast,
  input  logic                   s_ref_tvalid,
  output logic                   s_ref_tready,

  // received stream
  input  logic [31:0]            s_rx_tdata,
  input  logic                   s_rx_tlast,
  input  logic                   s_rx_tvalid,
  output logic                   s_rx_tready,

  // front-end pass-through
  input  logic                   fe_clk,
  input  logic                   fe_rst_n,
  input  logic [127:0]           fe_in_data,
  input  logic                   fe_in_valid,
  output logic                   fe_clk_out,
  output logic [127:0]           fe_out_data,
  output logic                   fe_out_valid,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
