module kvx_ingress
  import kvx_pkg::*;
(
  input  logic         clk_net,
  input  logic         rst_net,
  input  logic         scan_en,
  input  logic         rst_core_net,
  input  logic         rst_core_net_async,
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         net_rate_sel,
  output logic         net_sel400_req,
  input  logic         net_sel400_ack,

  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic         rx_tlast,
  output logic         rx_credit,
  output logic         rx_credit_init,
  output logic         rx_rate_ack,

  output logic         desc_valid,
  input  logic         desc_ready,
  output chunk_desc_t  desc,
  output logic [4:0]   desc_slot,

  input  logic         landing_read_enable,
  input  logic [6:0]   landing_read_row,
  output logic [511:0] landing_read_data,
  input  logic         landing_release,

  output logic         crc_report_valid,
  input  logic         crc_report_ready,
  output report_t      crc_report
);

  logic         decide;
  logic         landing_write_enable;
  logic [6:0]   landing_write_row;
  logic [511:0] landing_write_data;
  logic         commit;
  chunk_desc_t  commit_desc;
  logic [5:0]   landing_write_ptr;
  logic [5:0]   landing_release_ptr;
  logic         report_push;
  report_t      report;
  logic [2:0]   report_write_ptr;
  logic [2:0]   report_read_ptr;
  logic         pointers_reset;
  logic         net_ready;

  kvx_parser u_parser (
    .clk                  (clk_net),
    .rst_net              (rst_net),
    .rst_core_net         (rst_core_net),
    .scan_en              (scan_en),
    .net_rate_sel         (net_rate_sel),
    .net_sel400_req       (net_sel400_req),
    .net_sel400_ack       (net_sel400_ack),
    .rx_tvalid            (rx_tvalid),
    .rx_tready            (rx_tready),
    .rx_tdata             (rx_tdata),
    .rx_tlast             (rx_tlast),
    .rx_credit            (rx_credit),
    .rx_credit_init       (rx_credit_init),
    .rx_rate_ack          (rx_rate_ack),
    .landing_write_enable (landing_write_enable),
    .landing_write_row    (landing_write_row),
    .landing_write_data   (landing_write_data),
    .decide               (decide),
    .commit               (commit),
    .commit_desc          (commit_desc),
    .landing_write_ptr    (landing_write_ptr),
    .landing_release_ptr  (landing_release_ptr),
    .report_push          (report_push),
    .report               (report),
    .report_write_ptr     (report_write_ptr),
    .report_read_ptr      (report_read_ptr)
  );

  // net pointers reset flag
  // cleared without a net clock by the core reset, so the core side never trusts pointers that a stopped net domain has not yet reset
  always_ff @(posedge clk_net or posedge rst_core_net_async) begin
    if (rst_core_net_async) begin
      pointers_reset <= 1'b0;
    end else if (~rst_core_net) begin
      pointers_reset <= 1'b1;
    end
  end

  kvx_sync u_ready_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (pointers_reset),
    .q   (net_ready)
  );

  kvx_landing u_landing (
    .clk_net         (clk_net),
    .rst_core_net    (rst_core_net),
    .scan_en         (scan_en),
    .write_enable    (landing_write_enable),
    .write_row       (landing_write_row),
    .write_data      (landing_write_data),
    .decide          (decide),
    .commit          (commit),
    .commit_desc     (commit_desc),
    .write_ptr       (landing_write_ptr),
    .release_ptr_net (landing_release_ptr),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .net_ready       (net_ready),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .desc_slot       (desc_slot),
    .read_enable     (landing_read_enable),
    .read_row        (landing_read_row),
    .read_data       (landing_read_data),
    .release_slot    (landing_release)
  );

  kvx_report_fifo u_report_fifo (
    .clk_net      (clk_net),
    .rst_core_net (rst_core_net),
    .scan_en      (scan_en),
    .decide       (decide),
    .push         (report_push),
    .push_report  (report),
    .write_ptr    (report_write_ptr),
    .read_ptr_net (report_read_ptr),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .net_ready    (net_ready),
    .report_valid (crc_report_valid),
    .report_ready (crc_report_ready),
    .report       (crc_report)
  );

endmodule
