module kvx_report_sink
  import kvx_tb_pkg::*;
  import kvx_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [1:0]  evt_transfer,
  input  logic [6:0]  evt_layer,
  input  logic        evt_error,
  input  logic        rtx_valid,
  output logic        rtx_ready,
  input  logic [2:0]  rtx_reason,
  input  logic [1:0]  rtx_transfer,
  input  logic [6:0]  rtx_layer,
  input  logic [15:0] rtx_sequence,
  input  logic [15:0] rtx_base
);

  timeunit 1ns;
  timeprecision 1ps;

  // controls
  bit in_reset = 1;
  int evt_ready_percent = 100;
  int rtx_ready_percent = 100;

  // status
  bit         event_waiting = 0;
  longint     event_visible = 0;
  logic [9:0] event_previous;
  bit         report_waiting = 0;
  rtx_t       report_previous;

  initial begin
    evt_ready = 0;
    rtx_ready = 0;
  end

  function automatic bit chance(int percent);
    return percent >= 100 || (percent > 0 && $urandom_range(99) < percent);
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    rtx_t report;

    if (in_reset) begin
      evt_ready <= 0;
      rtx_ready <= 0;
      event_waiting = 0;
      report_waiting = 0;
    end else begin
      // layer events
      ready = chance(evt_ready_percent);
      if (checking) begin
        if (evt_valid === 1'b1) begin
          model.on_event_busy();
          if (!event_waiting) begin
            event_visible = core_cycle;
            event_previous = {evt_transfer, evt_layer, evt_error};
          end else if ({evt_transfer, evt_layer, evt_error} !== event_previous) begin
            fail("event payload changed before its handshake");
          end
          event_waiting = 1;
          if (ready) begin
            model.on_event(evt_transfer, evt_layer, evt_error, event_visible);
            event_waiting = 0;
          end
        end else if (evt_valid === 1'b0) begin
          if (event_waiting) fail("evt_valid fell before its handshake");
          event_waiting = 0;
        end else begin
          fail("evt_valid unknown");
        end
      end
      evt_ready <= ready;

      // retransmit reports
      ready = chance(rtx_ready_percent);
      report = {rtx_reason, rtx_transfer, rtx_layer, rtx_sequence, rtx_base};
      if (checking) begin
        if (rtx_valid === 1'b1) begin
          if (report_waiting && report !== report_previous) fail("report payload changed before its handshake");
          report_previous = report;
          report_waiting = 1;
          if (ready) begin
            model.on_report(report);
            report_waiting = 0;
          end
        end else if (rtx_valid === 1'b0) begin
          if (report_waiting) fail("rtx_valid fell before its handshake");
          report_waiting = 0;
        end else begin
          fail("rtx_valid unknown");
        end
      end
      rtx_ready <= ready;
    end
  end

endmodule
