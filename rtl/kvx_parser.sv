module kvx_parser
  import kvx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_net,
  input  logic         rst_core_net,
  input  logic         scan_en,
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

  output logic         landing_write_enable,
  output logic [6:0]   landing_write_row,
  output logic [511:0] landing_write_data,
  output logic         decide,
  output logic         commit,
  output chunk_desc_t  commit_desc,
  input  logic [5:0]   landing_write_ptr,
  input  logic [5:0]   landing_release_ptr,

  output logic         report_push,
  output report_t      report,
  input  logic [2:0]   report_write_ptr,
  input  logic [2:0]   report_read_ptr
);

  typedef enum logic [2:0] {
    SWITCH_IDLE,
    SWITCH_CHECK,
    SWITCH_TAKE,
    SWITCH_DRAIN,
    SWITCH_HOLD,
    SWITCH_CHANGE
  } switch_state_t;

  logic          stream_reset;
  logic          accept;
  logic [2:0]    beat_count;
  logic [2:0]    beat_count_next;

  logic          a_valid;
  logic          a_header;
  logic          a_end;
  logic          a_length_ok;
  logic          a_last_payload;
  // each 64-bit slice is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [511:0]  a_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0]   payload_expected;
  chunk_desc_t   header_desc;

  logic [31:0]   data_crc;
  logic [31:0]   header_crc;
  logic          b_valid;
  logic          b_header;
  logic          b_end;
  logic          b_length_ok;
  logic          b_update;
  logic [31:0]   b_data_crc;
  logic [31:0]   b_header_diff;
  logic          header_ok_held;

  logic [31:0]   crc_state;
  logic [31:0]   crc_shifted;
  logic          header_ok;
  logic          payload_ok;
  logic          drop;
  logic [4:0]    fill_slot;

  logic          beat_clk;
  logic          header_load;
  logic          header_clk;
  logic          expected_clk;
  logic          check_clk;
  logic          diff_clk;
  logic          crc_load;
  logic          crc_clk;

  logic [5:0]    release_seen;
  logic [5:0]    release_delta;
  logic [2:0]    report_read_seen;
  logic [2:0]    report_read_delta;
  logic [5:0]    slots_claimed;
  logic [5:0]    slots_claimed_next;
  logic [2:0]    reports_claimed;
  logic [2:0]    reports_claimed_next;
  logic [1:0]    open_chunks;
  logic [1:0]    open_chunks_next;
  logic [5:0]    credits_due;
  logic          credit_send;
  logic [5:0]    credits_due_next;
  logic          tready_next;

  logic          rate_sel_sync;
  switch_state_t switch_state;
  switch_state_t switch_state_next;
  logic          switch_start;
  logic          old_rate_header;
  logic          hold_done;
  logic          sel400_ack_seen;
  logic [2:0]    request_age;

  assign stream_reset = rst_net | rst_core_net;
  assign accept = rx_tvalid & rx_tready;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      beat_count <= 3'd0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // beat register, also the landing write port
  assign fill_slot = landing_write_ptr[4:0] + {4'd0, commit};

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      a_valid <= 1'b0;
      landing_write_enable <= 1'b0;
    end else begin
      a_valid <= accept;
      landing_write_enable <= accept & (beat_count >= 3'd1) & (beat_count <= 3'd4);
    end
  end

  // rx_tvalid arrives late in the cycle, so the beat gates open on rx_tready
  // alone and accept still decides the load behind them.
  for (genvar slice = 0; slice < 8; slice++) begin : g_data_slice
    logic data_clk;

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (rx_tready),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (accept) begin
        a_data[64*slice +: 64] <= rx_tdata[64*slice +: 64];
      end
    end
  end

  kvx_clk_gate u_beat_gate (
    .clk         (clk),
    .enable      (rx_tready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (accept) begin
      a_header <= beat_count == 3'd0;
      a_end <= rx_tlast;
      a_length_ok <= beat_count == 3'd4;
      a_last_payload <= beat_count == 3'd4;
      landing_write_row <= {fill_slot, beat_count[1:0] - 2'd1};
    end
  end

  assign landing_write_data = a_data;

  // header fields
  assign header_load = a_valid & a_header;

  kvx_clk_gate u_expected_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    payload_expected <= a_data[PAYLOAD_CRC_LSB +: 32];
  end

  kvx_clk_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_desc.seq <= a_data[HDR_SEQ_LSB +: 16];
    header_desc.index <= a_data[HDR_INDEX_LSB +: 8];
    header_desc.block <= a_data[HDR_BLOCK_LSB +: 10];
    header_desc.layer <= a_data[HDR_LAYER_LSB +: 7];
    header_desc.transfer <= a_data[HDR_TRANSFER_LSB +: 2];
    header_desc.generation <= a_data[HDR_GENERATION_BIT];
  end

  // crc of the beat alone, the chunk state is folded in one stage later
  kvx_crc32c #(.WIDTH(512)) u_data_crc (
    .crc_in  (32'd0),
    .data    (a_data),
    .crc_out (data_crc)
  );

  kvx_crc32c #(.WIDTH(64)) u_header_crc (
    .crc_in  (32'hFFFF_FFFF),
    .data    (a_data[63:0]),
    .crc_out (header_crc)
  );

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // the last payload beat carries the expected value, so the check is a zero test
  kvx_clk_gate u_check_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    b_header <= a_header;
    b_end <= a_end;
    b_length_ok <= a_length_ok;
    b_update <= landing_write_enable & ~a_last_payload;
    b_data_crc <= data_crc ^ ({32{a_last_payload}} & ~payload_expected);
  end

  kvx_clk_gate u_diff_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    b_header_diff <= ~header_crc ^ a_data[HDR_CRC_LSB +: 32];
  end

  always_ff @(posedge clk) begin
    if (b_valid & b_header) begin
      header_ok_held <= b_header_diff == 32'd0;
    end
  end

  // chunk crc state
  kvx_crc32c #(.WIDTH(512)) u_state_shift (
    .crc_in  (crc_state),
    .data    (512'd0),
    .crc_out (crc_shifted)
  );

  assign crc_load = b_valid & (b_header | b_update);

  kvx_clk_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    if (b_header) begin
      crc_state <= 32'hFFFF_FFFF;
    end else begin
      crc_state <= crc_shifted ^ b_data_crc;
    end
  end

  // decision, in the cycle after the chunk's last beat
  assign decide = b_valid & b_end & ~stream_reset;
  assign header_ok = b_header ? (b_header_diff == 32'd0) : header_ok_held;
  assign payload_ok = (crc_shifted ^ b_data_crc) == 32'd0;
  assign commit = decide & header_ok & b_length_ok & payload_ok;
  assign drop = decide & ~commit;
  assign commit_desc = header_desc;
  assign report_push = drop;

  always_comb begin
    report = '0;
    if (~header_ok) begin
      report.reason = REASON_HEADER_CRC;
    end else if (~b_length_ok) begin
      report.reason = REASON_LENGTH;
    end else begin
      report.reason = REASON_PAYLOAD_CRC;
      report.transfer = header_desc.transfer;
      report.layer = header_desc.layer;
      report.seq = header_desc.seq;
    end
  end

  // slot, report and credit accounting
  assign release_delta = landing_release_ptr - release_seen;
  assign report_read_delta = report_read_ptr - report_read_seen;
  // The MAC's rx_tvalid and rx_tlast arrive late in the cycle. Every next state that depends
  // on them is therefore computed from registered state for each stream outcome (no beat, a
  // beat, the last beat, and a header of the old rate waiting during a switch), and the inputs
  // only select the result ahead of the flops.
  switch_state_t outcome_switch_state [4];
  logic [2:0]    outcome_beat_count [4];
  logic [5:0]    outcome_slots_claimed [4];
  logic [2:0]    outcome_reports_claimed [4];
  logic [1:0]    outcome_open_chunks [4];
  logic [5:0]    outcome_credits_due [4];
  logic          outcome_credit_send [4];
  logic          outcome_tready [4];

  for (genvar o = 0; o < 4; o++) begin : g_outcome
    localparam logic BEAT = (o == 1) | (o == 2);
    localparam logic LAST = o == 2;
    localparam logic WAITING = o == 3;
    logic header;
    logic room;
    logic chunks_closed;

    // beat position, 5 marks a chunk that runs past its fifth beat
    always_comb begin
      outcome_beat_count[o] = beat_count;
      if (BEAT) begin
        if (LAST) begin
          outcome_beat_count[o] = 3'd0;
        end else if (beat_count != 3'd5) begin
          outcome_beat_count[o] = beat_count + 3'd1;
        end
      end
    end

    assign header = BEAT & (beat_count == 3'd0);
    assign outcome_slots_claimed[o] = slots_claimed + {5'd0, header} - {5'd0, drop} - release_delta;
    assign outcome_reports_claimed[o] = reports_claimed + {2'd0, header} - {2'd0, commit} - report_read_delta;
    assign outcome_open_chunks[o] = open_chunks + {1'b0, header} - {1'b0, decide};
    assign room = ~outcome_slots_claimed[o][5] & ~outcome_reports_claimed[o][2];

    // rate switch
    // rx_rate_ack takes the new rate at the edge that starts the switch. A MAC that samples it at
    // that edge may still raise one header at the old rate, seen at the next edge, which the check
    // state takes on the old clock. A header at the new rate passes the MAC's synchronizer first
    // and waits for the new clock.
    assign chunks_closed = (outcome_beat_count[o] == 3'd0) & (outcome_open_chunks[o] == 2'd0);

    always_comb begin
      outcome_switch_state[o] = switch_state;
      case (switch_state)
        SWITCH_IDLE: begin
          if ((rate_sel_sync != rx_rate_ack) & chunks_closed) begin
            outcome_switch_state[o] = SWITCH_CHECK;
          end
        end
        SWITCH_CHECK: begin
          outcome_switch_state[o] = WAITING ? SWITCH_TAKE : SWITCH_HOLD;
        end
        SWITCH_TAKE: begin
          // a header that falls untaken was dropped by the MAC in a reset
          if (~WAITING) begin
            outcome_switch_state[o] = SWITCH_DRAIN;
          end
        end
        SWITCH_DRAIN: begin
          if (chunks_closed) begin
            outcome_switch_state[o] = SWITCH_HOLD;
          end
        end
        SWITCH_HOLD: begin
          if (hold_done) begin
            outcome_switch_state[o] = SWITCH_CHANGE;
          end
        end
        default: begin
          if ((sel400_ack_seen == net_sel400_req) & (request_age == 3'd4)) begin
            outcome_switch_state[o] = SWITCH_IDLE;
          end
        end
      endcase
    end

    assign outcome_credit_send[o] = (credits_due != 6'd0) & (outcome_switch_state[o] == SWITCH_IDLE);
    assign outcome_credits_due[o] = credits_due + release_delta + {5'd0, drop} - {5'd0, outcome_credit_send[o]};
    assign outcome_tready[o] = (outcome_beat_count[o] != 3'd0)
                               | (room & ((outcome_switch_state[o] == SWITCH_IDLE) | (outcome_switch_state[o] == SWITCH_TAKE)));
  end

  // Only in the check and take states is rx_tvalid known to come from the running clock. Elsewhere
  // in a switch it may come from the other MAC clock, so it selects nothing there.
  assign old_rate_header = rx_tvalid & ((switch_state == SWITCH_CHECK) | (switch_state == SWITCH_TAKE));

  assign beat_count_next = accept ? (rx_tlast ? outcome_beat_count[2] : outcome_beat_count[1]) : outcome_beat_count[0];
  assign slots_claimed_next = accept ? outcome_slots_claimed[1] : outcome_slots_claimed[0];
  assign reports_claimed_next = accept ? outcome_reports_claimed[1] : outcome_reports_claimed[0];
  assign open_chunks_next = accept ? outcome_open_chunks[1] : outcome_open_chunks[0];
  assign switch_state_next = accept ? (rx_tlast ? outcome_switch_state[2] : outcome_switch_state[1])
                                    : (old_rate_header ? outcome_switch_state[3] : outcome_switch_state[0]);
  assign credit_send = accept ? (rx_tlast ? outcome_credit_send[2] : outcome_credit_send[1])
                              : (old_rate_header ? outcome_credit_send[3] : outcome_credit_send[0]);
  assign credits_due_next = accept ? (rx_tlast ? outcome_credits_due[2] : outcome_credits_due[1])
                                   : (old_rate_header ? outcome_credits_due[3] : outcome_credits_due[0]);
  assign tready_next = accept ? (rx_tlast ? outcome_tready[2] : outcome_tready[1])
                              : (old_rate_header ? outcome_tready[3] : outcome_tready[0]);
  assign switch_start = (switch_state == SWITCH_IDLE) & (switch_state_next == SWITCH_CHECK);

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      release_seen <= landing_release_ptr;
      report_read_seen <= report_read_ptr;
      slots_claimed <= landing_write_ptr - landing_release_ptr;
      reports_claimed <= report_write_ptr - report_read_ptr;
      credits_due <= 6'd32 - (landing_write_ptr - landing_release_ptr);
      open_chunks <= 2'd0;
    end else begin
      release_seen <= landing_release_ptr;
      report_read_seen <= report_read_ptr;
      slots_claimed <= slots_claimed_next;
      reports_claimed <= reports_claimed_next;
      credits_due <= credits_due_next;
      open_chunks <= open_chunks_next;
    end
  end

  // stream outputs
  always_ff @(posedge clk) begin
    if (stream_reset) begin
      rx_tready <= 1'b0;
      rx_credit <= 1'b0;
    end else begin
      rx_tready <= tready_next;
      rx_credit <= credit_send;
    end
  end

  always_ff @(posedge clk) begin
    rx_credit_init <= stream_reset;
    sel400_ack_seen <= net_sel400_ack;
  end

  // rate switch
  kvx_sync u_rate_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (net_rate_sel),
    .q   (rate_sel_sync)
  );

  // A request that changed back within a few edges, as at the end of a net reset, can make the
  // running side drop a pulse about three edges later while the acknowledge still matches, so the
  // change state also waits four edges after the request was last written.
  always_ff @(posedge clk) begin
    if (rst_net | ((switch_state == SWITCH_HOLD) & hold_done)) begin
      request_age <= 3'd0;
    end else if (request_age != 3'd4) begin
      request_age <= request_age + 3'd1;
    end
  end

  // the new rate is fixed when the switch starts, whatever net_rate_sel does afterwards
  always_ff @(posedge clk) begin
    if (rst_net) begin
      switch_state <= SWITCH_CHANGE;
      hold_done <= 1'b0;
      net_sel400_req <= rate_sel_sync;
      rx_rate_ack <= rate_sel_sync;
    end else begin
      switch_state <= switch_state_next;
      hold_done <= (switch_state == SWITCH_HOLD) & ~hold_done;
      if ((switch_state == SWITCH_HOLD) & hold_done) begin
        net_sel400_req <= rx_rate_ack;
      end
      if (switch_start) begin
        rx_rate_ack <= rate_sel_sync;
      end
    end
  end

endmodule
