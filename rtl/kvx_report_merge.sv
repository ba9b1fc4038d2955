module kvx_report_merge
  import kvx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // reports from the admission checks
  input  logic                          report_push,
  input  report_t                       report,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] report_count,

  // reports from the parser
  input  logic                          crc_report_valid,
  output logic                          crc_report_ready,
  input  report_t                       crc_report,

  // retransmit report port
  output logic                          rtx_valid,
  input  logic                          rtx_ready,
  output logic [2:0]                    rtx_reason,
  output logic [1:0]                    rtx_transfer,
  output logic [6:0]                    rtx_layer,
  output logic [15:0]                   rtx_sequence,
  output logic [15:0]                   rtx_base,

  output logic                          stat_reported
);

  // admission report queue
  logic    queue_valid;
  report_t queue_head;
  logic    queue_pop;

  kvx_admission_fifo #(
    .WIDTH($bits(report_t)),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (report_push),
    .push_data  (report),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (report_count)
  );

  // arbitration
  // the two sources take turns when both wait, so neither can hold the other off
  logic    spare_valid;
  report_t spare;
  logic    crc_turn;
  logic    take_crc;
  logic    merged_valid;
  report_t merged;

  assign crc_report_ready = !spare_valid && (!queue_valid || crc_turn);
  assign take_crc = crc_report_ready && crc_report_valid;
  assign queue_pop = !spare_valid && queue_valid && !take_crc;
  assign merged_valid = take_crc || queue_pop;
  assign merged = take_crc ? crc_report : queue_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_turn <= 1'b0;
    end else if (queue_pop) begin
      crc_turn <= 1'b1;
    end else if (take_crc) begin
      crc_turn <= 1'b0;
    end
  end

  // output register and spare
  // the spare register takes a report while the output stalls, so rtx_ready reaches only these two registers
  report_t output_report;

  always_ff @(posedge clk) begin
    if (rst) begin
      rtx_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!rtx_valid || rtx_ready) begin
      if (spare_valid) begin
        rtx_valid <= 1'b1;
        spare_valid <= 1'b0;
      end else begin
        rtx_valid <= merged_valid;
      end
    end else if (merged_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // report clock gates
  // the enables leave out rtx_ready and open whenever a report is waiting to move
  logic output_clk;
  logic spare_clk;

  kvx_clk_gate u_output_gate (
    .clk         (clk),
    .enable      (rst || spare_valid || queue_valid || crc_report_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  kvx_clk_gate u_spare_gate (
    .clk         (clk),
    .enable      (rst || (rtx_valid && (queue_valid || crc_report_valid))),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      output_report <= '0;
    end else if (!rtx_valid || rtx_ready) begin
      if (spare_valid) begin
        output_report <= spare;
      end else begin
        if (merged_valid) begin
          output_report <= merged;
        end
      end
    end
  end

  always_ff @(posedge spare_clk) begin
    if (rst) begin
      spare <= '0;
    end else if (rtx_valid && !rtx_ready && merged_valid) begin
      spare <= merged;
    end
  end

  assign rtx_reason = output_report.reason;
  assign rtx_transfer = output_report.transfer;
  assign rtx_layer = output_report.layer;
  assign rtx_sequence = output_report.seq;
  assign rtx_base = output_report.base;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_reported <= 1'b0;
    end else begin
      stat_reported <= rtx_valid && rtx_ready;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) spare_valid |-> rtx_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) merged_valid |-> !spare_valid);

endmodule
