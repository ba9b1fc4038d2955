module kvx_egress
  import kvx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  decision_valid,
  output logic                  decision_ready,
  input  logic                  decision_accept,
  input  logic [4:0]            decision_slot,
  input  logic [NOC_ADDR_W-1:0] decision_addr,
  input  logic [1:0]            decision_transfer,
  input  logic [6:0]            decision_layer,

  output logic                  landing_read_enable,
  output logic [6:0]            landing_read_row,
  input  logic [511:0]          landing_read_data,
  output logic                  landing_release,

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

  output logic                  evt_valid,
  input  logic                  evt_ready,
  output logic [1:0]            evt_transfer,
  output logic [6:0]            evt_layer,
  output logic                  evt_error,

  output logic                  done_valid,
  output logic [1:0]            done_transfer,
  output logic [6:0]            done_layer,

  input  logic                  expect_valid,
  output logic                  expect_ready,
  input  logic [1:0]            expect_transfer,
  input  logic [6:0]            expect_layer,
  input  logic [14:0]           expect_count,

  input  logic                  ready_clear_valid,
  input  logic [1:0]            ready_clear_transfer,
  output logic                  ready_clear_done,
  output logic [3:0]            transfer_idle,

  output logic                  stat_event,
  output logic                  stat_noc_error
);

  // enough for every entry busy plus every response merged in the readiness path
  localparam int PENDING_W = $clog2(OUTSTANDING + 64 + 1);

  logic                  alloc_available;
  logic [OT_INDEX_W-1:0] alloc_index;
  logic                  alloc_valid;
  logic [1:0]            alloc_transfer;
  logic [6:0]            alloc_layer;
  logic                  accept_valid;
  logic                  response_valid;
  logic [1:0]            response_transfer;
  logic [6:0]            response_layer;
  logic                  response_error;
  logic                  written_valid;
  logic [1:0]            written_transfer;
  logic [3:0]            written_count;
  logic [3:0]            accepted;
  logic [PENDING_W-1:0]  pending [4];

  // one INCR burst of four 64-byte beats per chunk
  assign noc_awlen = 8'd3;
  assign noc_awsize = 3'd6;
  assign noc_awburst = 2'b01;
  assign noc_wstrb = '1;

  kvx_write_master u_write_master (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .decision_valid      (decision_valid),
    .decision_ready      (decision_ready),
    .decision_accept     (decision_accept),
    .decision_slot       (decision_slot),
    .decision_addr       (decision_addr),
    .decision_transfer   (decision_transfer),
    .decision_layer      (decision_layer),
    .accept_valid        (accept_valid),
    .alloc_available     (alloc_available),
    .alloc_index         (alloc_index),
    .alloc_valid         (alloc_valid),
    .alloc_transfer      (alloc_transfer),
    .alloc_layer         (alloc_layer),
    .landing_read_enable (landing_read_enable),
    .landing_read_row    (landing_read_row),
    .landing_read_data   (landing_read_data),
    .landing_release     (landing_release),
    .noc_awvalid         (noc_awvalid),
    .noc_awready         (noc_awready),
    .noc_awid            (noc_awid),
    .noc_awaddr          (noc_awaddr),
    .noc_wvalid          (noc_wvalid),
    .noc_wready          (noc_wready),
    .noc_wdata           (noc_wdata),
    .noc_wlast           (noc_wlast)
  );

  kvx_outstanding u_outstanding (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_transfer    (alloc_transfer),
    .alloc_layer       (alloc_layer),
    .alloc_available   (alloc_available),
    .alloc_index       (alloc_index),
    .noc_bvalid        (noc_bvalid),
    .noc_bready        (noc_bready),
    .noc_bid           (noc_bid),
    .noc_bresp         (noc_bresp),
    .response_valid    (response_valid),
    .response_transfer (response_transfer),
    .response_layer    (response_layer),
    .response_error    (response_error),
    .stat_noc_error    (stat_noc_error)
  );

  kvx_readiness u_readiness (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .response_valid       (response_valid),
    .response_transfer    (response_transfer),
    .response_layer       (response_layer),
    .response_error       (response_error),
    .response_ready       (noc_bready),
    .expect_valid         (expect_valid),
    .expect_ready         (expect_ready),
    .expect_transfer      (expect_transfer),
    .expect_layer         (expect_layer),
    .expect_count         (expect_count),
    .ready_clear_valid    (ready_clear_valid),
    .ready_clear_transfer (ready_clear_transfer),
    .ready_clear_done     (ready_clear_done),
    .written_valid        (written_valid),
    .written_transfer     (written_transfer),
    .written_count        (written_count),
    .done_valid           (done_valid),
    .done_transfer        (done_transfer),
    .done_layer           (done_layer),
    .evt_valid            (evt_valid),
    .evt_ready            (evt_ready),
    .evt_transfer         (evt_transfer),
    .evt_layer            (evt_layer),
    .evt_error            (evt_error),
    .stat_event           (stat_event)
  );

  // Chunks accepted and not yet counted in readiness, per transfer. The count takes an
  // accepted chunk a cycle late, and the idle flag falls at once, so no cycle shows idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        accepted[t] <= accept_valid && decision_transfer == 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [PENDING_W-1:0] pending_next;
      pending_next = pending[t] + PENDING_W'(accepted[t]);
      if (written_valid && written_transfer == 2'(t)) begin
        pending_next = pending_next - PENDING_W'(written_count);
      end
      if (rst) begin
        pending[t] <= '0;
        transfer_idle[t] <= 1'b1;
      end else begin
        pending[t] <= pending_next;
        transfer_idle[t] <= pending_next == '0 && !(accept_valid && decision_transfer == 2'(t));
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int t = 0; t < 4; t++) begin
        if (written_valid && written_transfer == 2'(t)) begin
          assert (PENDING_W'(written_count) <= pending[t] + PENDING_W'(accepted[t]))
            else $error("readiness counted more responses than chunks were accepted");
        end
      end
    end
  end
`endif

endmodule
