module kvx_mac_driver
  import kvx_tb_pkg::*;
  import kvx_model_pkg::*;
(
  input  logic         net400_clk,
  input  logic         net200_clk,
  output logic         net_rate_sel,
  output logic         rx_tvalid,
  input  logic         rx_tready,
  output logic [511:0] rx_tdata,
  output logic         rx_tlast,
  input  logic         rx_credit,
  input  logic         rx_credit_init,
  input  logic         rx_rate_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  // controls
  bit     armed = 0;
  bit     pause = 0;
  int     pause_inside = -1;
  longint pause_after_chunks = 0;
  int     gap_percent = 0;
  int     switch_request = 0;
  bit     rate_requested = 1;

  // status
  chunk_t queue[$];
  bit     in_chunk = 0;
  bit     presenting = 0;
  longint beats_sent = 0;
  longint chunks_sent = 0;
  int     switches = 0;
  int     full_ready_steps = 0;
  bit     saw_init = 0;
  logic   rate_seen = 1'b0;
  bit     rate_known = 0;

  chunk_t       current;
  logic [511:0] beats [6];
  logic         lasts [6];
  int           beat_count = 0;
  int           beat_next = 0;
  logic         last400 = 0;
  logic         last200 = 0;

  initial begin
    net_rate_sel = 1;
    rx_tvalid = 0;
    rx_tdata = '0;
    rx_tlast = 0;
  end

  function automatic void send(chunk_t chunk);
    queue.push_back(chunk);
  endfunction

  function automatic bit busy();
    return in_chunk || queue.size() > 0;
  endfunction

  // The stream runs on the MAC clock that rx_rate_ack names. Both clocks are watched because the
  // block may take the stream on either one during a switch.
  always @(net400_clk or net200_clk) begin
    bit fell400;
    bit fell200;
    fell400 = last400 === 1'b1 && net400_clk === 1'b0;
    fell200 = last200 === 1'b1 && net200_clk === 1'b0;
    last400 = net400_clk;
    last200 = net200_clk;
    if (fell400) step(1'b1);
    if (fell200) step(1'b0);
  end

  // Runs half a cycle before the rising edge, and what is driven here is taken at that edge.
  function automatic void step(bit clock400);
    bit active;
    bit start;
    if (!armed) return;

    // reset of the net side
    if (rx_credit_init === 1'b1) begin
      if (in_chunk) in_chunk = 0;
      presenting = 0;
      model.net_stream_reset();
      rx_tvalid <= 0;
      rx_tlast <= 0;
      saw_init = 1;
      return;
    end

    active = clock400 ? (rx_rate_ack === 1'b1) : (rx_rate_ack === 1'b0);
    if (!active) return;

    if (!rate_known || rate_seen !== rx_rate_ack) begin
      if (rate_known) begin
        switches++;
        model.check_credit_bound("rate switch");
      end
      rate_seen = rx_rate_ack;
      rate_known = 1;
    end

    if (rx_credit === 1'b1) model.credit_returned();

    // no header while every slot is in use, after one cycle of grace for the last beat
    if (!in_chunk && !presenting && model.in_use >= LANDING_SLOTS && rx_tready === 1'b1) begin
      full_ready_steps++;
      if (full_ready_steps == 3) fail("rx_tready high while no landing slot is free");
    end else begin
      full_ready_steps = 0;
    end

    // speed change, between chunks or after the header of a chunk
    if (switch_request != 0 && rx_rate_ack === rate_requested) begin
      if ((switch_request == 1 && !in_chunk && !presenting) ||
          (switch_request == 2 && in_chunk && beat_next >= 1 && beat_next < beat_count - 1)) begin
        rate_requested = !rate_requested;
        net_rate_sel <= rate_requested;
        switch_request = 0;
      end
    end

    if (pause_inside >= 0 && in_chunk && !presenting && beat_next == pause_inside &&
        chunks_sent >= pause_after_chunks) begin
      pause = 1;
      pause_inside = -1;
    end

    // beat for the next edge
    if (!presenting) begin
      start = 0;
      if (!pause && $urandom_range(99) >= gap_percent) begin
        if (in_chunk) begin
          presenting = 1;
        end else if (queue.size() > 0 && model.credits > 0 && rx_rate_ack === rate_requested &&
                     model.may_send(queue[0])) begin
          current = queue.pop_front();
          beat_count = chunk_beats(current, beats, lasts);
          beat_next = 0;
          in_chunk = 1;
          presenting = 1;
          model.chunk_started();
        end
      end
    end

    if (presenting) begin
      rx_tvalid <= 1;
      rx_tdata <= beats[beat_next];
      rx_tlast <= lasts[beat_next];
      if (rx_tready === 1'b1) begin
        model.on_beat(beats[beat_next], lasts[beat_next]);
        beats_sent++;
        beat_next++;
        presenting = 0;
        if (beat_next == beat_count) begin
          in_chunk = 0;
          chunks_sent++;
        end
      end
    end else begin
      rx_tvalid <= 0;
      rx_tlast <= 0;
    end
  endfunction

endmodule
