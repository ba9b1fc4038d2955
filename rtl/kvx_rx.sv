module kvx_rx
  import kvx_pkg::*;
(
  // clocks and resets
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  net400_clk,
  input  logic                  net200_clk,
  input  logic                  net_rst_n,
  input  logic                  net_rate_sel,
  input  logic                  pclk,
  input  logic                  preset_n,

  // port stream and credits
  input  logic                  rx_tvalid,
  output logic                  rx_tready,
  input  logic [511:0]          rx_tdata,
  input  logic                  rx_tlast,
  output logic                  rx_credit,
  output logic                  rx_credit_init,
  output logic                  rx_rate_ack,

  // NoC write
  output logic                  noc_awvalid,
  input  logic                  noc_awready,
  output logic [NOC_ID_W-1:0]   noc_awid,
  output logic [NOC_ADDR_W-1:0] noc_awaddr,
  output logic [7:0]            noc_awlen,
  output logic [2:0]            noc_awsize,
  output logic [1:0]            noc_awburst,
  output logic                  noc_wvalid,
  input  logic                  noc_wready,
  output logic [511:0]          noc_wdata,
  output logic [63:0]           noc_wstrb,
  output logic                  noc_wlast,
  input  logic                  noc_bvalid,
  output logic                  noc_bready,
  input  logic [NOC_ID_W-1:0]   noc_bid,
  input  logic [1:0]            noc_bresp,

  // layer events
  output logic                  evt_valid,
  input  logic                  evt_ready,
  output logic [1:0]            evt_transfer,
  output logic [6:0]            evt_layer,
  output logic                  evt_error,

  // retransmit reports
  output logic                  rtx_valid,
  input  logic                  rtx_ready,
  output logic [2:0]            rtx_reason,
  output logic [1:0]            rtx_transfer,
  output logic [6:0]            rtx_layer,
  output logic [15:0]           rtx_sequence,
  output logic [15:0]           rtx_base,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // scan
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // clock roots and resets
  logic clk_core;
  logic clk_net;
  logic clk_apb;
  logic rst_core;
  logic rst_net;
  logic rst_core_net;
  logic rst_core_net_async;
  logic rst_apb;
  logic core_in_reset_apb;
  logic net_sel400_req;
  logic net_sel400_ack;

  // landing buffer to admission
  logic        desc_valid;
  logic        desc_ready;
  chunk_desc_t desc;
  logic [4:0]  desc_slot;
  logic        crc_report_valid;
  logic        crc_report_ready;
  report_t     crc_report;

  // landing buffer read side
  logic         landing_read_enable;
  logic [6:0]   landing_read_row;
  logic [511:0] landing_read_data;
  logic         landing_release;

  // admission to egress
  logic                  decision_valid;
  logic                  decision_ready;
  logic                  decision_accept;
  logic [4:0]            decision_slot;
  logic [NOC_ADDR_W-1:0] decision_addr;
  logic [1:0]            decision_transfer;
  logic [6:0]            decision_layer;

  // layer completion, from the event FIFO input
  logic       done_valid;
  logic [1:0] done_transfer;
  logic [6:0] done_layer;

  // register commands
  logic        xlat_write_valid;
  logic [8:0]  xlat_write_index;
  logic [63:0] xlat_write_data;
  logic        xlat_write_done;
  logic        window_request;
  logic [1:0]  window_transfer;
  logic [6:0]  window_layer;
  logic        window_ack;
  logic [18:0] window_status;
  logic        start_hold;
  logic        start_empty;
  logic        start_clear;
  logic [1:0]  start_transfer;
  logic        start_generation;
  logic        expect_valid;
  logic        expect_ready;
  logic [1:0]  expect_transfer;
  logic [6:0]  expect_layer;
  logic [14:0] expect_count;
  logic        ready_clear_valid;
  logic [1:0]  ready_clear_transfer;
  logic        ready_clear_done;
  logic [3:0]  transfer_idle;

  // statistics strobes
  logic stat_accepted;
  logic stat_duplicate;
  logic stat_reported;
  logic stat_event;
  logic stat_noc_error;

  // APB crossing
  logic        cross_request;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_error;

  kvx_clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .net400_clk         (net400_clk),
    .net200_clk         (net200_clk),
    .net_rst_n          (net_rst_n),
    .net_rate_sel       (net_rate_sel),
    .pclk               (pclk),
    .preset_n           (preset_n),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .net_sel400_req     (net_sel400_req),
    .net_sel400_ack     (net_sel400_ack),
    .clk_core           (clk_core),
    .clk_net            (clk_net),
    .clk_apb            (clk_apb),
    .rst_core           (rst_core),
    .rst_net            (rst_net),
    .rst_core_net       (rst_core_net),
    .rst_core_net_async (rst_core_net_async),
    .rst_apb            (rst_apb),
    .core_in_reset_apb  (core_in_reset_apb)
  );

  kvx_ingress u_ingress (
    .scan_en             (scan_en),
    .clk_net             (clk_net),
    .rst_net             (rst_net),
    .rst_core_net        (rst_core_net),
    .rst_core_net_async  (rst_core_net_async),
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .net_rate_sel        (net_rate_sel),
    .net_sel400_req      (net_sel400_req),
    .net_sel400_ack      (net_sel400_ack),
    .rx_tvalid           (rx_tvalid),
    .rx_tready           (rx_tready),
    .rx_tdata            (rx_tdata),
    .rx_tlast            (rx_tlast),
    .rx_credit           (rx_credit),
    .rx_credit_init      (rx_credit_init),
    .rx_rate_ack         (rx_rate_ack),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc                (desc),
    .desc_slot           (desc_slot),
    .landing_read_enable (landing_read_enable),
    .landing_read_row    (landing_read_row),
    .landing_read_data   (landing_read_data),
    .landing_release     (landing_release),
    .crc_report_valid    (crc_report_valid),
    .crc_report_ready    (crc_report_ready),
    .crc_report          (crc_report)
  );

  kvx_admission u_admission (
    .scan_en            (scan_en),
    .clk                (clk_core),
    .rst                (rst_core),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc               (desc),
    .desc_slot          (desc_slot),
    .crc_report_valid   (crc_report_valid),
    .crc_report_ready   (crc_report_ready),
    .crc_report         (crc_report),
    .rtx_valid          (rtx_valid),
    .rtx_ready          (rtx_ready),
    .rtx_reason         (rtx_reason),
    .rtx_transfer       (rtx_transfer),
    .rtx_layer          (rtx_layer),
    .rtx_sequence       (rtx_sequence),
    .rtx_base           (rtx_base),
    .decision_valid     (decision_valid),
    .decision_ready     (decision_ready),
    .decision_accept    (decision_accept),
    .decision_slot      (decision_slot),
    .decision_addr      (decision_addr),
    .decision_transfer  (decision_transfer),
    .decision_layer     (decision_layer),
    .done_valid         (done_valid),
    .done_transfer      (done_transfer),
    .done_layer         (done_layer),
    .xlat_write_valid   (xlat_write_valid),
    .xlat_write_index   (xlat_write_index),
    .xlat_write_data    (xlat_write_data),
    .xlat_write_done    (xlat_write_done),
    .window_request     (window_request),
    .window_transfer    (window_transfer),
    .window_layer       (window_layer),
    .window_ack         (window_ack),
    .window_status      (window_status),
    .start_hold         (start_hold),
    .start_empty        (start_empty),
    .start_clear        (start_clear),
    .start_transfer     (start_transfer),
    .start_generation   (start_generation),
    .stat_accepted      (stat_accepted),
    .stat_duplicate     (stat_duplicate),
    .stat_reported      (stat_reported)
  );

  kvx_egress u_egress (
    .scan_en              (scan_en),
    .clk                  (clk_core),
    .rst                  (rst_core),
    .decision_valid       (decision_valid),
    .decision_ready       (decision_ready),
    .decision_accept      (decision_accept),
    .decision_slot        (decision_slot),
    .decision_addr        (decision_addr),
    .decision_transfer    (decision_transfer),
    .decision_layer       (decision_layer),
    .landing_read_enable  (landing_read_enable),
    .landing_read_row     (landing_read_row),
    .landing_read_data    (landing_read_data),
    .landing_release      (landing_release),
    .noc_awvalid          (noc_awvalid),
    .noc_awready          (noc_awready),
    .noc_awid             (noc_awid),
    .noc_awaddr           (noc_awaddr),
    .noc_awlen            (noc_awlen),
    .noc_awsize           (noc_awsize),
    .noc_awburst          (noc_awburst),
    .noc_wvalid           (noc_wvalid),
    .noc_wready           (noc_wready),
    .noc_wdata            (noc_wdata),
    .noc_wstrb            (noc_wstrb),
    .noc_wlast            (noc_wlast),
    .noc_bvalid           (noc_bvalid),
    .noc_bready           (noc_bready),
    .noc_bid              (noc_bid),
    .noc_bresp            (noc_bresp),
    .evt_valid            (evt_valid),
    .evt_ready            (evt_ready),
    .evt_transfer         (evt_transfer),
    .evt_layer            (evt_layer),
    .evt_error            (evt_error),
    .done_valid           (done_valid),
    .done_transfer        (done_transfer),
    .done_layer           (done_layer),
    .expect_valid         (expect_valid),
    .expect_ready         (expect_ready),
    .expect_transfer      (expect_transfer),
    .expect_layer         (expect_layer),
    .expect_count         (expect_count),
    .ready_clear_valid    (ready_clear_valid),
    .ready_clear_transfer (ready_clear_transfer),
    .ready_clear_done     (ready_clear_done),
    .transfer_idle        (transfer_idle),
    .stat_event           (stat_event),
    .stat_noc_error       (stat_noc_error)
  );

  kvx_apb u_apb (
    .scan_en           (scan_en),
    .clk               (clk_apb),
    .rst               (rst_apb),
    .core_in_reset     (core_in_reset_apb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .cross_ack         (cross_ack),
    .cross_rdata       (cross_rdata),
    .cross_error       (cross_error)
  );

  kvx_regs u_regs (
    .scan_en              (scan_en),
    .clk                  (clk_core),
    .rst                  (rst_core),
    .cross_request        (cross_request),
    .cross_write          (cross_write),
    .cross_addr           (cross_addr),
    .cross_wdata          (cross_wdata),
    .cross_ack            (cross_ack),
    .cross_rdata          (cross_rdata),
    .cross_error          (cross_error),
    .xlat_write_valid     (xlat_write_valid),
    .xlat_write_index     (xlat_write_index),
    .xlat_write_data      (xlat_write_data),
    .xlat_write_done      (xlat_write_done),
    .window_request       (window_request),
    .window_transfer      (window_transfer),
    .window_layer         (window_layer),
    .window_ack           (window_ack),
    .window_status        (window_status),
    .start_hold           (start_hold),
    .start_empty          (start_empty),
    .start_clear          (start_clear),
    .start_transfer       (start_transfer),
    .start_generation     (start_generation),
    .expect_valid         (expect_valid),
    .expect_ready         (expect_ready),
    .expect_transfer      (expect_transfer),
    .expect_layer         (expect_layer),
    .expect_count         (expect_count),
    .ready_clear_valid    (ready_clear_valid),
    .ready_clear_transfer (ready_clear_transfer),
    .ready_clear_done     (ready_clear_done),
    .transfer_idle        (transfer_idle),
    .stat_accepted        (stat_accepted),
    .stat_duplicate       (stat_duplicate),
    .stat_reported        (stat_reported),
    .stat_event           (stat_event),
    .stat_noc_error       (stat_noc_error)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
