module kvx_admission
  import kvx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // landed chunks
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  chunk_desc_t           desc,
  input  logic [4:0]            desc_slot,

  // parser reports
  input  logic                  crc_report_valid,
  output logic                  crc_report_ready,
  input  report_t               crc_report,

  // retransmit reports
  output logic                  rtx_valid,
  input  logic                  rtx_ready,
  output logic [2:0]            rtx_reason,
  output logic [1:0]            rtx_transfer,
  output logic [6:0]            rtx_layer,
  output logic [15:0]           rtx_sequence,
  output logic [15:0]           rtx_base,

  // decisions
  output logic                  decision_valid,
  input  logic                  decision_ready,
  output logic                  decision_accept,
  output logic [4:0]            decision_slot,
  output logic [NOC_ADDR_W-1:0] decision_addr,
  output logic [1:0]            decision_transfer,
  output logic [6:0]            decision_layer,

  // layer completion
  input  logic                  done_valid,
  input  logic [1:0]            done_transfer,
  input  logic [6:0]            done_layer,

  // register commands
  input  logic                  xlat_write_valid,
  input  logic [8:0]            xlat_write_index,
  input  logic [63:0]           xlat_write_data,
  output logic                  xlat_write_done,
  input  logic                  window_request,
  input  logic [1:0]            window_transfer,
  input  logic [6:0]            window_layer,
  output logic                  window_ack,
  output logic [18:0]           window_status,
  input  logic                  start_hold,
  output logic                  start_empty,
  input  logic                  start_clear,
  input  logic [1:0]            start_transfer,
  input  logic                  start_generation,

  // statistics
  output logic                  stat_accepted,
  output logic                  stat_duplicate,
  output logic                  stat_reported
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // layer completion input register
  logic       completion_valid;
  logic [1:0] completion_transfer;
  logic [6:0] completion_layer;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= done_valid;
    end
  end

  logic completion_clk;

  kvx_clk_gate u_completion_gate (
    .clk         (clk),
    .enable      (done_valid),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completion_transfer <= done_transfer;
    completion_layer <= done_layer;
  end

  // issue
  // a chunk enters only when both queues have room for it and for every chunk ahead of it
  logic               issue;
  logic               tracker_ready;
  logic [2:0]         occupancy;
  logic               lookup_ready;
  logic [COUNT_W-1:0] decision_count;
  logic [COUNT_W-1:0] report_count;
  logic               decision_room;
  logic               report_room;

  assign decision_room = 4'(decision_count) + 4'(occupancy) < 4'(QUEUE_DEPTH);
  assign report_room = 4'(report_count) + 4'(occupancy) < 4'(QUEUE_DEPTH);
  assign desc_ready = tracker_ready && lookup_ready && !start_hold && decision_room && report_room;
  assign issue = desc_valid && desc_ready;

  // translator
  logic        entry_valid;
  logic [30:0] entry_frame;

  kvx_translator u_translator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (desc_valid),
    .lookup       (issue),
    .lookup_block (desc.block),
    .lookup_ready (lookup_ready),
    .entry_valid  (entry_valid),
    .entry_frame  (entry_frame),
    .write_valid  (xlat_write_valid),
    .write_index  (xlat_write_index),
    .write_data   (xlat_write_data),
    .write_done   (xlat_write_done)
  );

  // tracker
  logic                  result_valid;
  logic                  result_accept;
  logic                  result_duplicate;
  logic                  result_report;
  report_t               result_report_fields;
  logic [4:0]            result_landing_slot;
  logic [NOC_ADDR_W-1:0] result_addr;
  logic [1:0]            result_transfer;
  logic [6:0]            result_layer;

  kvx_tracker u_tracker (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .issue_valid          (desc_valid),
    .issue                (issue),
    .issue_desc           (desc),
    .issue_landing_slot   (desc_slot),
    .issue_ready          (tracker_ready),
    .occupancy            (occupancy),
    .entry_valid          (entry_valid),
    .entry_frame          (entry_frame),
    .result_valid         (result_valid),
    .result_accept        (result_accept),
    .result_duplicate     (result_duplicate),
    .result_report        (result_report),
    .result_report_fields (result_report_fields),
    .result_landing_slot  (result_landing_slot),
    .result_addr          (result_addr),
    .result_transfer      (result_transfer),
    .result_layer         (result_layer),
    .done_valid           (completion_valid),
    .done_transfer        (completion_transfer),
    .done_layer           (completion_layer),
    .start_clear          (start_clear),
    .start_transfer       (start_transfer),
    .start_generation     (start_generation),
    .window_request       (window_request),
    .window_transfer      (window_transfer),
    .window_layer         (window_layer),
    .window_ack           (window_ack),
    .window_status        (window_status)
  );

  // decision queue
  localparam int DECISION_W = 1 + 5 + NOC_ADDR_W + 2 + 7;

  logic [DECISION_W-1:0] decision_entry;

  kvx_admission_fifo #(
    .WIDTH(DECISION_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_decisions (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (result_valid),
    .push_data  ({result_accept, result_landing_slot, result_addr, result_transfer, result_layer}),
    .pop        (decision_valid && decision_ready),
    .head_valid (decision_valid),
    .head_data  (decision_entry),
    .count      (decision_count)
  );

  assign {decision_accept, decision_slot, decision_addr, decision_transfer, decision_layer} = decision_entry;

  // reports
  kvx_report_merge #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_report_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .report_push      (result_valid && result_report),
    .report           (result_report_fields),
    .report_count     (report_count),
    .crc_report_valid (crc_report_valid),
    .crc_report_ready (crc_report_ready),
    .crc_report       (crc_report),
    .rtx_valid        (rtx_valid),
    .rtx_ready        (rtx_ready),
    .rtx_reason       (rtx_reason),
    .rtx_transfer     (rtx_transfer),
    .rtx_layer        (rtx_layer),
    .rtx_sequence     (rtx_sequence),
    .rtx_base         (rtx_base),
    .stat_reported    (stat_reported)
  );

  // transfer start
  assign start_empty = occupancy == '0 && !decision_valid;

  // statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_accepted <= 1'b0;
      stat_duplicate <= 1'b0;
    end else begin
      stat_accepted <= result_valid && result_accept;
      stat_duplicate <= result_valid && !result_accept && !result_report;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start_clear |-> start_hold && start_empty);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) decision_valid && !decision_ready |=> decision_valid && $stable(decision_entry));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_accept && result_report));

endmodule
