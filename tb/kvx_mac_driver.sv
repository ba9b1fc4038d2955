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
  int     switch_beat = 0;
  bit     rate_requested = 1;
  int     change_spacing[$];
  bit     changes_pending = 0;
  int     change_wait = 0;
  int     pulse_width = 0;
  int     pulse_left = 0;
  bit     pulse_on400 = 1;
  int     beat_pulse_beat = 0;
  int     beat_pulse_width = 0;
  bit     reset_cut = 0;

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
  bit     header_waiting = 0;
  int     header_wait_steps = 0;
  int     waiting_header_changes = 0;
  int     taken_back_changes = 0;
  int     changing_edge_headers [2] = '{0, 0};
  int     pulses = 0;
  int     ack_changes_judged = 0;
  longint ack_change_nearest = -1;
  int     pending_one_beat_chunks = 0;
  int     pending_one_beat_after_last = 0;
  chunk_t reset_dropped[$];
  int     reset_falls_in_chunk = 0;
  int     reset_beats_cut = 0;
  bit     reset_credit_pending = 0;
  int     reset_credits = 0;
  bit     reset_credit_on400 = 0;
  bit     reset_credit_on200 = 0;

  chunk_t       current;
  logic [511:0] beats [6];
  logic         lasts [6];
  int           beat_count = 0;
  int           beat_next = 0;
  logic         last400 = 0;
  logic         last200 = 0;
  bit           stream_on400 = 1;

  // per clock, indexed by clock400, samples newest in bit 0
  logic [3:0]   ack_samples [2] = '{4'bxxxx, 4'bxxxx};
  logic [1:0]   rate_sel_samples [2] = '{2'bxx, 2'bxx};
  realtime      rise_time [2] = '{0.0, 0.0};
  longint       rises [2] = '{0, 0};
  longint       ack_change_rises [2] = '{0, 0};
  bit           ack_changed = 0;
  bit           last_beat_known = 0;
  bit           last_beat_on400 = 1;
  longint       last_beat_edge = 0;
  realtime      last_beat_time = 0.0;
  logic         ack_before = 1'bx;
  bit           wrong_clock_seen = 0;
  bit           credit_edge_seen = 0;
  bit           credit_change_seen = 0;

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

  // a change at the next net200_clk decision, then one more after each spacing in net200_clk cycles
  function automatic void change_repeatedly(int spacing[$]);
    change_spacing = spacing;
    change_wait = 1;
    changes_pending = 1;
  endfunction

  // a change and its return after width edges of the old clock, once a header is ready to go
  function automatic void pulse_rate(int width);
    pulse_width = width;
  endfunction

  // the same, started as the given beat of the next chunk is taken
  function automatic void pulse_on_beat(int beat, int width);
    beat_pulse_beat = beat;
    beat_pulse_width = width;
  endfunction

  function automatic bit pulse_busy();
    return pulse_width > 0 || pulse_left > 0 || beat_pulse_width > 0;
  endfunction

  function automatic void start_pulse(bit clock400, int width);
    pulse_on400 = clock400;
    pulse_left = width;
    pulses++;
    change_rate(0);
  endfunction

  // net_rate_sel changed inside a net reset, outside the counts of changes under traffic
  function automatic void change_rate_in_reset();
    rate_requested = !rate_requested;
    net_rate_sel <= rate_requested;
  endfunction

  // The block drops every beat taken after net_rst_n falls, and the transport clears its credits once
  // rx_credit_init rises, so beats and credits in between count for nothing. The net clock may pause there
  // while the rate mux follows the pin, which stretches rx_credit and rx_tready over several MAC cycles.
  // The bench lowers the pin in a high phase of the stream clock, so the beat driven at the next falling
  // edge is the first one lost.
  function automatic void net_reset_fell();
    reset_cut = 1;
    if (in_chunk) reset_falls_in_chunk++;
  endfunction

  function automatic void change_rate(bit meets_waiting_header);
    if (meets_waiting_header) waiting_header_changes++;
    if (rx_rate_ack !== rate_requested) taken_back_changes++;
    rate_requested = !rate_requested;
    net_rate_sel <= rate_requested;
  endfunction

  function automatic string clock_name(bit clock400);
    return clock400 ? "net400_clk" : "net200_clk";
  endfunction

  // A block output that changes now follows a rising edge of this clock. Edges of both clocks at one
  // instant count for either.
  function automatic bit launched_by(bit clock400);
    if (clock400) return net400_clk === 1'b1 && rise_time[1] >= rise_time[0];
    return net200_clk === 1'b1 && rise_time[0] >= rise_time[1];
  endfunction

  // the last beat of the previous chunk has met its edge
  function automatic bit stream_free(bit clock400);
    return clock400 == stream_on400 || rise_time[stream_on400] > last_beat_time;
  endfunction

  always @(net400_clk or net200_clk) begin
    bit fell400;
    bit fell200;
    fell400 = last400 === 1'b1 && net400_clk === 1'b0;
    fell200 = last200 === 1'b1 && net200_clk === 1'b0;
    if (last400 !== 1'b1 && net400_clk === 1'b1) rise(1'b1);
    if (last200 !== 1'b1 && net200_clk === 1'b1) rise(1'b0);
    last400 = net400_clk;
    last200 = net200_clk;
    if (fell400) step(1'b1);
    if (fell200) step(1'b0);
  end

  function automatic void rise(bit clock400);
    rise_time[clock400] = $realtime;
    rises[clock400]++;
    rate_sel_samples[clock400] = {rate_sel_samples[clock400][0], net_rate_sel};
  endfunction

  // Edge counts are taken when rx_rate_ack changes, and judged at the next step, once rx_credit_init
  // tells whether a net reset moved it.
  always @(rx_rate_ack) begin
    if (armed) begin
      ack_change_rises = rises;
      ack_changed = 1;
    end
  end

  // rx_rate_ack may change at the earliest right after the second edge after a chunk's last beat
  function automatic void judge_ack_change();
    longint since;
    string moment;
    since = ack_change_rises[last_beat_on400] - last_beat_edge;
    ack_changes_judged++;
    if (ack_change_nearest < 0 || since < ack_change_nearest) ack_change_nearest = since;
    if (since < 2) begin
      if (since == 0) moment = "right after the edge of a chunk's last beat";
      else if (since == 1) moment = "right after the edge that follows a chunk's last beat";
      else moment = "ahead of a chunk's last beat";
      fail($sformatf("rx_rate_ack changed to %b %s on %s, before the second edge after it", rx_rate_ack, moment,
                     clock_name(last_beat_on400)));
    end
  endfunction

  // The parser's synchronizer is taken as two flops, so at the next edge it presents net_rate_sel as
  // sampled at the edge before the last one.
  function automatic void last_beat_taken(bit clock400);
    if (beat_next == 0 && (rate_sel_samples[clock400][1] ^ rx_rate_ack) === 1'b1) begin
      pending_one_beat_chunks++;
      if (last_beat_known && last_beat_on400 == clock400 && last_beat_edge == rises[clock400]) begin
        pending_one_beat_after_last++;
      end
    end
    last_beat_known = 1;
    last_beat_on400 = clock400;
    last_beat_edge = rises[clock400] + 1;
  endfunction

  // Both clocks are watched, because rx_tready may change only at an edge of the chunk's own clock.
  // Otherwise a beat of the chunk could be taken at an edge of the other one.
  always @(rx_tready) begin
    if (armed && in_chunk && !reset_cut && !launched_by(stream_on400) && !wrong_clock_seen) begin
      fail($sformatf("rx_tready %s at an edge of %s in a chunk on %s, rx_rate_ack %b",
                     rx_tready === 1'b1 ? "rose" : "fell", clock_name(!stream_on400), clock_name(stream_on400),
                     rx_rate_ack));
      wrong_clock_seen = 1;
    end
  end

  // credits are counted on the clock that rx_rate_ack names
  always @(posedge rx_credit) begin
    if (reset_credit_pending && rx_credit_init !== 1'b1) begin
      reset_credit_pending = 0;
      reset_credits++;
      reset_credit_on400 = launched_by(1'b1);
      reset_credit_on200 = launched_by(1'b0);
    end
    if (armed && rx_credit_init !== 1'b1 && !reset_cut && !launched_by(rx_rate_ack === 1'b1) && !credit_edge_seen) begin
      fail($sformatf("rx_credit rose at an edge of %s while rx_rate_ack names %s",
                     clock_name(rx_rate_ack !== 1'b1), clock_name(rx_rate_ack === 1'b1)));
      credit_edge_seen = 1;
    end
  end

  // Runs at each falling edge. What is read here stands for the MAC's register sample at the next
  // rising edge, and what is driven stands for the registers loaded at the rising edge before.
  function automatic void step(bit clock400);
    bit ack_clock;
    bit stream_clock;
    bit may_raise;
    bit header_waited;
    int driven;
    if (!armed) return;

    ack_samples[clock400] = {ack_samples[clock400][2:0], rx_rate_ack};

    if (rx_credit === 1'b1 && rx_rate_ack !== ack_before && !reset_cut && !credit_change_seen) begin
      fail($sformatf("rx_credit high as rx_rate_ack changed to %b", rx_rate_ack));
      credit_change_seen = 1;
    end
    ack_before = rx_rate_ack;

    if (ack_changed) begin
      ack_changed = 0;
      if (rx_credit_init !== 1'b1 && !reset_cut && last_beat_known) judge_ack_change();
    end

    // reset of the net side
    if (rx_credit_init === 1'b1) begin
      if (in_chunk && reset_cut) reset_dropped.push_back(current);
      if (in_chunk) in_chunk = 0;
      if (reset_cut) reset_credit_pending = 1;
      reset_cut = 0;
      last_beat_known = 0;
      presenting = 0;
      header_waiting = 0;
      header_wait_steps = 0;
      model.net_stream_reset();
      rx_tvalid <= 0;
      rx_tlast <= 0;
      saw_init = 1;
      return;
    end

    // changes taken back or made again, at their spacing
    if (!clock400 && changes_pending) begin
      change_wait--;
      if (change_wait <= 0) begin
        change_rate(header_waiting);
        if (change_spacing.size() > 0) change_wait = change_spacing.pop_front();
        else changes_pending = 0;
      end
    end

    // pulse of net_rate_sel, ending at an edge where a header is ready
    if (pulse_left > 0 && clock400 == pulse_on400) begin
      pulse_left--;
      if (pulse_left == 0) change_rate(0);
    end else if (pulse_width > 0 && clock400 == rate_requested && ack_samples[clock400] == {4{clock400}} &&
                 !in_chunk && stream_free(clock400) && queue.size() > 0 && model.credits > 0 &&
                 model.may_send(queue[0])) begin
      start_pulse(clock400, pulse_width);
      pulse_width = 0;
    end

    ack_clock = rx_rate_ack === clock400;
    stream_clock = clock400 == stream_on400;

    if (ack_clock) begin
      if (!rate_known || rate_seen !== rx_rate_ack) begin
        if (rate_known) begin
          switches++;
          model.check_credit_bound("rate switch");
        end
        rate_seen = rx_rate_ack;
        rate_known = 1;
      end

      if (rx_credit === 1'b1 && !reset_cut) model.credit_returned();

      // no header while every slot is in use, after one cycle of grace for the last beat
      if (!in_chunk && !presenting && model.in_use >= LANDING_SLOTS && rx_tready === 1'b1) begin
        full_ready_steps++;
        if (full_ready_steps == 3) fail("rx_tready high while no landing slot is free");
      end else begin
        full_ready_steps = 0;
      end

      if (switch_request == SWITCH_BETWEEN_CHUNKS && rx_rate_ack === rate_requested && !in_chunk && !presenting) begin
        change_rate(0);
        switch_request = 0;
      end
    end

    if (in_chunk && !stream_clock) return;

    // A header at this clock's rate needs net_rate_sel at that rate, and rx_rate_ack naming it both in
    // the register sample and at the output of the two-flop synchronizer.
    may_raise = !in_chunk && rate_requested == clock400 && ack_samples[clock400][1] === clock400 &&
                ack_samples[clock400][3] === clock400 && stream_free(clock400);
    if (!ack_clock && !stream_clock && !may_raise) return;

    header_waited = header_waiting;
    if (switch_request == SWITCH_WAITING_HEADER && header_waiting && rx_rate_ack === rate_requested) begin
      change_rate(1);
      switch_request = 0;
    end

    if (pause_inside >= 0 && in_chunk && !presenting && beat_next == pause_inside &&
        chunks_sent >= pause_after_chunks) begin
      pause = 1;
      pause_inside = -1;
    end

    // beat for the next edge
    driven = -1;
    if (!presenting) begin
      if (!pause && (ack_clock || in_chunk || may_raise) && $urandom_range(99) >= gap_percent) begin
        if (in_chunk) begin
          presenting = 1;
        end else if (may_raise && queue.size() > 0 && model.credits > 0 && model.may_send(queue[0])) begin
          current = queue.pop_front();
          beat_count = chunk_beats(current, beats, lasts);
          beat_next = 0;
          in_chunk = 1;
          presenting = 1;
          stream_on400 = clock400;
          wrong_clock_seen = 0;
          if (ack_samples[clock400][0] !== ack_samples[clock400][1]) changing_edge_headers[clock400]++;
          model.chunk_started();
        end
      end
    end

    if (presenting) begin
      driven = beat_next;
      rx_tvalid <= 1;
      rx_tdata <= beats[beat_next];
      rx_tlast <= lasts[beat_next];
      if (rx_tready === 1'b1) begin
        if (beat_pulse_width > 0 && beat_next == beat_pulse_beat) begin
          start_pulse(clock400, beat_pulse_width);
          beat_pulse_width = 0;
        end
        if (lasts[beat_next]) last_beat_taken(clock400);
        if (reset_cut) reset_beats_cut++;
        else model.on_beat(beats[beat_next], lasts[beat_next]);
        beats_sent++;
        beat_next++;
        presenting = 0;
        if (beat_next == beat_count) begin
          in_chunk = 0;
          chunks_sent++;
          last_beat_time = $realtime;
          if (reset_cut) begin
            model.close_chunk();
            reset_dropped.push_back(current);
          end
        end
      end
    end else if (stream_clock) begin
      rx_tvalid <= 0;
      rx_tlast <= 0;
    end

    header_waiting = presenting && beat_next == 0;
    header_wait_steps = header_waiting ? header_wait_steps + 1 : 0;

    if (switch_request == SWITCH_ON_BEAT && driven == switch_beat && rx_rate_ack === rate_requested) begin
      change_rate(header_waited && driven == 0);
      switch_request = 0;
    end
  endfunction

endmodule
