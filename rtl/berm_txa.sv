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

  // synchronized resets
  logic                        core_rst_sync_n;
  logic                        axi_rst_sync_n;
  logic                        fe_rst_sync_n;

  // configuration from the register file
  logic                        cfg_enable;
  logic                        cfg_hold;
  logic                        cfg_adapt;
  logic [15:0]                 cfg_mu;
  logic [15:0]                 cfg_shift;

  // bridge between the register file and the core
  logic                        bridge_req;
  logic                        bridge_write;
  logic [AXI_ADDR_W-1:2]       bridge_addr;
  logic [2:0]                  bridge_wdata;
  logic                        bridge_done;
  logic [31:0]                 bridge_rdata;
  logic                        bridge_busy;
  logic [31:0]                 result_data;
  logic [3:0]                  events_stretched;
  logic                        cmd_clear_coef;
  logic                        cmd_clear_power;
  logic                        cmd_clear_count;

  // capture and basis generator
  logic                        pair_valid;
  logic                        pair_bank;
  logic [ADDR_W-1:0]           pair_addr;
  logic [2*SAMPLE_W-1:0]       pair_x;
  logic [2*SAMPLE_W-1:0]       pair_y;
  logic [4*SHIFT_W-1:0]        block_shift;
  logic                        bw_valid;
  logic                        bw_bank;
  logic [ADDR_W-1:0]           bw_addr;
  logic [3:0][2*SAMPLE_W-1:0]  bw_data;
  logic                        fit_ready;
  logic                        start_request;
  logic                        start_bank;
  logic [4*SHIFT_W-1:0]        start_shift;

  // fit sequencer
  logic                        seq_start;
  logic                        seq_bank;
  logic                        seq_snap;
  logic [15:0]                 seq_mu;
  logic                        seq_adapt;
  logic                        seq_clear;
  logic                        read_valid;
  logic [ADDR_W-1:0]           read_addr;
  logic                        read_data_valid;
  logic [2*SAMPLE_W-1:0]       read_data;
  logic                        y_valid;
  logic [SAMPLE_W-1:0]         y_re;
  logic [SAMPLE_W-1:0]         y_im;
  logic                        power_clear;
  logic                        power_publish;
  logic                        eval_start;
  logic [15:0]                 eval_shift;
  logic                        eval_done;

  // partitions
  logic [3:0]                  pp_valid;
  logic [3:0][PP_W-1:0]        pp_re;
  logic [3:0][PP_W-1:0]        pp_im;
  logic                        err_valid;
  logic [SAMPLE_W-1:0]         err_re;
  logic [SAMPLE_W-1:0]         err_im;
  logic [3:0][TAP_IDX_W:0]     co_addr;
  logic [3:0][31:0]            co_data;
  logic [3:0][CSUM_W-1:0]      co_sum_re;
  logic [3:0][CSUM_W-1:0]      co_sum_im;

  // power terms and results
  logic                        term_valid;
  logic [SAMPLE_W-1:0]         term_y_re;
  logic [SAMPLE_W-1:0]         term_y_im;
  logic [PP_W-1:0]             term_p1_re;
  logic [PP_W-1:0]             term_p1_im;
  logic [PP_W+1:0]             term_pnl_re;
  logic [PP_W+1:0]             term_pnl_im;
  logic [SAMPLE_W-1:0]         term_e_re;
  logic [SAMPLE_W-1:0]         term_e_im;
  logic [5:0][ACC_W-1:0]       power_result;
  logic [31:0]                 power_samples;

  // counters, events and status
  logic [31:0]                 pass_count;
  logic [31:0]                 drop_count;
  logic [31:0]                 discard_ref;
  logic [31:0]                 discard_rx;
  logic [31:0]                 fit_cycles;
  logic                        count_clear;
  logic                        ev_pass;
  logic                        ev_held;
  logic                        ev_drop;
  logic                        ev_realign;
  logic                        st_busy;
  logic                        st_held;
  logic                        st_aligned;

  // curve RAM reads
  logic                        curve_rd_req;
  logic [5:0]                  curve_rd_addr;
  logic                        curve_rd_valid;
  logic [63:0]                 curve_rd_data;

  // reset synchronizers, one a domain
  txa_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  txa_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  txa_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_sync_n)
  );

  // register file, on axi_clk
  txa_regfile u_regfile (
    .axi_clk         (axi_clk),
    .rst_n           (axi_rst_sync_n),
    .scan_en         (scan_en),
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
    .st_busy         (st_busy),
    .st_held         (st_held),
    .st_aligned      (st_aligned),
    .core_rst_sync_n (core_rst_sync_n),
    .ev_stretch      (events_stretched),
    .br_req          (bridge_req),
    .br_write        (bridge_write),
    .br_addr         (bridge_addr),
    .br_wdata        (bridge_wdata),
    .br_done         (bridge_done),
    .br_rdata        (bridge_rdata),
    .br_busy         (bridge_busy)
  );

  // core side of the bridge
  txa_core_bridge u_core_bridge (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .br_req          (bridge_req),
    .br_write        (bridge_write),
    .br_addr         (bridge_addr),
    .br_wdata        (bridge_wdata),
    .br_done         (bridge_done),
    .br_rdata        (bridge_rdata),
    .br_busy         (bridge_busy),
    .ev_pass         (ev_pass),
    .ev_held         (ev_held),
    .ev_drop         (ev_drop),
    .ev_realign      (ev_realign),
    .ev_stretch      (events_stretched),
    .cmd_clear_coef  (cmd_clear_coef),
    .cmd_clear_power (cmd_clear_power),
    .cmd_clear_count (cmd_clear_count),
    .result_data     (result_data),
    .co_addr         (co_addr),
    .co_data         (co_data),
    .curve_rd_req    (curve_rd_req),
    .curve_rd_addr   (curve_rd_addr),
    .curve_rd_valid  (curve_rd_valid),
    .curve_rd_data   (curve_rd_data)
  );

  // counter and power-result read-out, in the S band
  txa_result_read u_result_read (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .br_req        (bridge_req),
    .br_write      (bridge_write),
    .br_addr       (bridge_addr),
    .pass_count    (pass_count),
    .drop_count    (drop_count),
    .discard_ref   (discard_ref),
    .discard_rx    (discard_rx),
    .fit_cycles    (fit_cycles),
    .power_samples (power_samples),
    .power_result  (power_result),
    .result_data   (result_data)
  );

  // capture
  txa_capture u_capture (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ref_tdata     (s_ref_tdata),
    .ref_tlast     (s_ref_tlast),
    .ref_tvalid    (s_ref_tvalid),
    .ref_tready    (s_ref_tready),
    .rx_tdata      (s_rx_tdata),
    .rx_tlast      (s_rx_tlast),
    .rx_tvalid     (s_rx_tvalid),
    .rx_tready     (s_rx_tready),
    .cfg_enable    (cfg_enable),
    .cfg_shift     (cfg_shift),
    .pair_valid    (pair_valid),
    .pair_bank     (pair_bank),
    .pair_addr     (pair_addr),
    .pair_x        (pair_x),
    .pair_y        (pair_y),
    .block_shift   (block_shift),
    .bw_valid      (bw_valid),
    .bw_addr       (bw_addr),
    .fit_ready     (fit_ready),
    .start_request (start_request),
    .start_bank    (start_bank),
    .start_shift   (start_shift),
    .count_clear   (count_clear),
    .drop_count    (drop_count),
    .discard_ref   (discard_ref),
    .discard_rx    (discard_rx),
    .ev_drop       (ev_drop),
    .ev_realign    (ev_realign),
    .st_aligned    (st_aligned)
  );

  // basis generator
  txa_basis_gen u_basis_gen (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (pair_valid),
    .in_bank     (pair_bank),
    .in_addr     (pair_addr),
    .in_x        (pair_x),
    .block_shift (block_shift),
    .bw_valid    (bw_valid),
    .bw_bank     (bw_bank),
    .bw_addr     (bw_addr),
    .bw_data     (bw_data)
  );

  // received buffers
  txa_rx_buffer u_rx_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .write_valid (pair_valid),
    .write_bank  (pair_bank),
    .write_addr  (pair_addr),
    .write_data  (pair_y),
    .read_valid  (read_valid),
    .read_bank   (seq_bank),
    .read_addr   (read_addr),
    .data_valid  (read_data_valid),
    .data        (read_data)
  );

  // fit sequencer
  txa_fit_seq u_fit_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cfg_hold        (cfg_hold),
    .cfg_adapt       (cfg_adapt),
    .cfg_mu          (cfg_mu),
    .cmd_clear_coef  (cmd_clear_coef),
    .cmd_clear_power (cmd_clear_power),
    .cmd_clear_count (cmd_clear_count),
    .fit_ready       (fit_ready),
    .start_request   (start_request),
    .start_bank      (start_bank),
    .start_shift     (start_shift),
    .seq_start       (seq_start),
    .seq_bank        (seq_bank),
    .seq_snap        (seq_snap),
    .seq_mu          (seq_mu),
    .seq_adapt       (seq_adapt),
    .seq_clear       (seq_clear),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .y_valid         (y_valid),
    .y_re            (y_re),
    .y_im            (y_im),
    .power_clear     (power_clear),
    .power_publish   (power_publish),
    .eval_start      (eval_start),
    .eval_shift      (eval_shift),
    .eval_done       (eval_done),
    .count_clear     (count_clear),
    .pass_count      (pass_count),
    .fit_cycles      (fit_cycles),
    .ev_pass         (ev_pass),
    .ev_held         (ev_held),
    .st_busy         (st_busy),
    .st_held         (st_held)
  );

  // order partitions
  txa_order u_order1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .bw_valid   (bw_valid),
    .bw_bank    (bw_bank),
    .bw_addr    (bw_addr),
    .bw_data    (bw_data[0]),
    .seq_start  (seq_start),
    .seq_bank   (seq_bank),
    .seq_snap   (seq_snap),
    .pp_valid   (pp_valid[0]),
    .pp_re      (pp_re[0]),
    .pp_im      (pp_im[0]),
    .err_valid  (err_valid),
    .err_re     (err_re),
    .err_im     (err_im),
    .co_addr    (co_addr[0]),
    .co_data    (co_data[0]),
    .co_sum_re  (co_sum_re[0]),
    .co_sum_im  (co_sum_im[0]),
    .cfg_mu     (seq_mu[0*MU_W +: MU_W]),
    .cfg_adapt  (seq_adapt),
    .cfg_clear  (seq_clear)
  );

  txa_order u_order3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .bw_valid   (bw_valid),
    .bw_bank    (bw_bank),
    .bw_addr    (bw_addr),
    .bw_data    (bw_data[1]),
    .seq_start  (seq_start),
    .seq_bank   (seq_bank),
    .seq_snap   (seq_snap),
    .pp_valid   (pp_valid[1]),
    .pp_re      (pp_re[1]),
    .pp_im      (pp_im[1]),
    .err_valid  (err_valid),
    .err_re     (err_re),
    .err_im     (err_im),
    .co_addr    (co_addr[1]),
    .co_data    (co_data[1]),
    .co_sum_re  (co_sum_re[1]),
    .co_sum_im  (co_sum_im[1]),
    .cfg_mu     (seq_mu[1*MU_W +: MU_W]),
    .cfg_adapt  (seq_adapt),
    .cfg_clear  (seq_clear)
  );

  txa_order u_order5 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .bw_valid   (bw_valid),
    .bw_bank    (bw_bank),
    .bw_addr    (bw_addr),
    .bw_data    (bw_data[2]),
    .seq_start  (seq_start),
    .seq_bank   (seq_bank),
    .seq_snap   (seq_snap),
    .pp_valid   (pp_valid[2]),
    .pp_re      (pp_re[2]),
    .pp_im      (pp_im[2]),
    .err_valid  (err_valid),
    .err_re     (err_re),
    .err_im     (err_im),
    .co_addr    (co_addr[2]),
    .co_data    (co_data[2]),
    .co_sum_re  (co_sum_re[2]),
    .co_sum_im  (co_sum_im[2]),
    .cfg_mu     (seq_mu[2*MU_W +: MU_W]),
    .cfg_adapt  (seq_adapt),
    .cfg_clear  (seq_clear)
  );

  txa_order u_order7 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .bw_valid   (bw_valid),
    .bw_bank    (bw_bank),
    .bw_addr    (bw_addr),
    .bw_data    (bw_data[3]),
    .seq_start  (seq_start),
    .seq_bank   (seq_bank),
    .seq_snap   (seq_snap),
    .pp_valid   (pp_valid[3]),
    .pp_re      (pp_re[3]),
    .pp_im      (pp_im[3]),
    .err_valid  (err_valid),
    .err_re     (err_re),
    .err_im     (err_im),
    .co_addr    (co_addr[3]),
    .co_data    (co_data[3]),
    .co_sum_re  (co_sum_re[3]),
    .co_sum_im  (co_sum_im[3]),
    .cfg_mu     (seq_mu[3*MU_W +: MU_W]),
    .cfg_adapt  (seq_adapt),
    .cfg_clear  (seq_clear)
  );

  // The flow stitches the top's own chains, so their outputs stay at 0 here.
  assign scan_out[SCAN_CHAINS-1:4*PART_SCAN_CHAINS] = '0;

  // error path
  txa_error_path u_error_path (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .pp_valid1   (pp_valid[0]),
    .pp_re1      (pp_re[0]),
    .pp_im1      (pp_im[0]),
    .pp_valid3   (pp_valid[1]),
    .pp_re3      (pp_re[1]),
    .pp_im3      (pp_im[1]),
    .pp_valid5   (pp_valid[2]),
    .pp_re5      (pp_re[2]),
    .pp_im5      (pp_im[2]),
    .pp_valid7   (pp_valid[3]),
    .pp_re7      (pp_re[3]),
    .pp_im7      (pp_im[3]),
    .y_valid     (y_valid),
    .y_re        (y_re),
    .y_im        (y_im),
    .err_valid   (err_valid),
    .err_re      (err_re),
    .err_im      (err_im),
    .term_valid  (term_valid),
    .term_y_re   (term_y_re),
    .term_y_im   (term_y_im),
    .term_p1_re  (term_p1_re),
    .term_p1_im  (term_p1_im),
    .term_pnl_re (term_pnl_re),
    .term_pnl_im (term_pnl_im),
    .term_e_re   (term_e_re),
    .term_e_im   (term_e_im)
  );

  // power sums
  txa_power_acc u_power_acc (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .term_valid    (term_valid),
    .term_y_re     (term_y_re),
    .term_y_im     (term_y_im),
    .term_p1_re    (term_p1_re),
    .term_p1_im    (term_p1_im),
    .term_pnl_re   (term_pnl_re),
    .term_pnl_im   (term_pnl_im),
    .term_e_re     (term_e_re),
    .term_e_im     (term_e_im),
    .clear         (power_clear),
    .publish       (power_publish),
    .power_result  (power_result),
    .power_samples (power_samples)
  );

  // model evaluator and curve RAM
  txa_evaluator u_evaluator (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .eval_start     (eval_start),
    .eval_shift     (eval_shift),
    .co_sum_re      (co_sum_re),
    .co_sum_im      (co_sum_im),
    .eval_done      (eval_done),
    .curve_rd_req   (curve_rd_req),
    .curve_rd_addr  (curve_rd_addr),
    .curve_rd_valid (curve_rd_valid),
    .curve_rd_data  (curve_rd_data)
  );

  // front-end pass-through
  txa_passthrough u_passthrough (
    .clk       (fe_clk),
    .rst_n     (fe_rst_sync_n),
    .in_data   (fe_in_data),
    .in_valid  (fe_in_valid),
    .clk_out   (fe_clk_out),
    .out_data  (fe_out_data),
    .out_valid (fe_out_valid)
  );

endmodule
