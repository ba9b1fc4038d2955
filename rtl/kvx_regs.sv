module kvx_regs
  import kvx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        cross_error,

  output logic        xlat_write_valid,
  output logic [8:0]  xlat_write_index,
  output logic [63:0] xlat_write_data,
  input  logic        xlat_write_done,

  output logic        window_request,
  output logic [1:0]  window_transfer,
  output logic [6:0]  window_layer,
  input  logic        window_ack,
  input  logic [18:0] window_status,

  output logic        start_hold,
  input  logic        start_empty,
  output logic        start_clear,
  output logic [1:0]  start_transfer,
  output logic        start_generation,

  output logic        expect_valid,
  input  logic        expect_ready,
  output logic [1:0]  expect_transfer,
  output logic [6:0]  expect_layer,
  output logic [14:0] expect_count,

  output logic        ready_clear_valid,
  output logic [1:0]  ready_clear_transfer,
  input  logic        ready_clear_done,
  input  logic [3:0]  transfer_idle,

  input  logic        stat_accepted,
  input  logic        stat_duplicate,
  input  logic        stat_reported,
  input  logic        stat_event,
  input  logic        stat_noc_error
);

  localparam logic [9:0] WORD_XFER_START = REG_XFER_START[11:2];
  localparam logic [9:0] WORD_XLAT_INDEX = REG_XLAT_INDEX[11:2];
  localparam logic [9:0] WORD_XLAT_ENTRY0 = REG_XLAT_ENTRY0[11:2];
  localparam logic [9:0] WORD_XLAT_ENTRY1 = REG_XLAT_ENTRY1[11:2];
  localparam logic [9:0] WORD_XLAT_COMMIT = REG_XLAT_COMMIT[11:2];
  localparam logic [9:0] WORD_EXPECT = REG_EXPECT[11:2];
  localparam logic [9:0] WORD_WINDOW_SELECT = REG_WINDOW_SELECT[11:2];
  localparam logic [9:0] WORD_WINDOW_STATUS = REG_WINDOW_STATUS[11:2];
  localparam logic [9:0] WORD_CNT_ACCEPTED = REG_CNT_ACCEPTED[11:2];
  localparam logic [9:0] WORD_CNT_DUPLICATE = REG_CNT_DUPLICATE[11:2];
  localparam logic [9:0] WORD_CNT_REPORTED = REG_CNT_REPORTED[11:2];
  localparam logic [9:0] WORD_CNT_EVENTS = REG_CNT_EVENTS[11:2];
  localparam logic [9:0] WORD_CNT_NOC_ERRORS = REG_CNT_NOC_ERRORS[11:2];

  localparam int COUNTERS = 5;

  typedef enum logic [3:0] {
    REGS_SETTLE,
    REGS_IDLE,
    REGS_DECODE,
    REGS_XLAT,
    REGS_EXPECT,
    REGS_WINDOW,
    REGS_START_DRAIN,
    REGS_START_CLEAR,
    REGS_FINISH,
    REGS_ACK
  } regs_state_t;

  regs_state_t          state;
  logic                 request_sync;
  logic [4:0]           settle_count;
  logic                 settled;
  logic                 aborted;
  logic                 access_write;
  logic [9:0]           access_word;
  logic [31:0]          access_data;
  logic [8:0]           xlat_index;
  logic [31:0]          xlat_entry0;
  logic [31:0]          xlat_entry1;
  logic [31:0]          read_data;
  logic                 decode_error;
  logic                 load_result;
  logic [31:0]          result_data;
  logic                 drained;
  logic [1:0]           drain_count;
  logic [COUNTERS-1:0]  stat_pulse;
  logic [COUNTERS-1:0]  stat_clear;
  // each counter is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0]          stat_count [COUNTERS];
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]           unused_byte_select;
  logic                 access_load;
  logic                 access_clk;
  logic                 result_open;
  logic                 result_clk;
  logic                 staging_load;
  logic                 entry_clk;
  logic                 select_clk;

  assign unused_byte_select = cross_addr[1:0];

  // request synchronizer
  kvx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (cross_request),
    .q   (request_sync)
  );

  // The acknowledge stays high for 31 cycles after reset, longer than the
  // three pclk periods that the pclk side needs to see it. A request raised
  // before it was seen is then still up at the end of the wait, so it is
  // refused and ends with an error instead of running after a short reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = &settle_count;

  // access capture
  assign access_load = rst || (state == REGS_IDLE && request_sync);

  kvx_clk_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_word <= '0;
      access_data <= '0;
    end else begin
      access_write <= cross_write;
      access_word <= cross_addr[11:2];
      access_data <= cross_wdata;
    end
  end

  // read mux and access errors
  always_comb begin
    read_data = '0;
    decode_error = 1'b0;
    case (access_word)
      WORD_XFER_START,
      WORD_XLAT_COMMIT,
      WORD_EXPECT: decode_error = !access_write;
      WORD_XLAT_INDEX: read_data = {23'b0, xlat_index};
      WORD_XLAT_ENTRY0: read_data = xlat_entry0;
      WORD_XLAT_ENTRY1: read_data = xlat_entry1;
      WORD_WINDOW_SELECT: read_data = {22'b0, window_transfer, 1'b0, window_layer};
      WORD_WINDOW_STATUS: decode_error = access_write;
      WORD_CNT_ACCEPTED: begin
        read_data = stat_count[0];
        decode_error = access_write && !stat_clear[0];
      end
      WORD_CNT_DUPLICATE: begin
        read_data = stat_count[1];
        decode_error = access_write && !stat_clear[1];
      end
      WORD_CNT_REPORTED: begin
        read_data = stat_count[2];
        decode_error = access_write && !stat_clear[2];
      end
      WORD_CNT_EVENTS: begin
        read_data = stat_count[3];
        decode_error = access_write && !stat_clear[3];
      end
      WORD_CNT_NOC_ERRORS: begin
        read_data = stat_count[4];
        decode_error = access_write && !stat_clear[4];
      end
      default: decode_error = 1'b1;
    endcase
    if (access_write || decode_error) begin
      read_data = '0;
    end
  end

  // transfer start drain
  assign drained = start_empty && transfer_idle[access_data[1:0]];

  // access sequencer
  always_ff @(posedge clk) begin
    // The acknowledge is held high through reset and until the request has
    // been seen low. The pclk side therefore starts no request before this
    // side is ready, and one that a reset meets ends with an error.
    if (rst) begin
      state <= REGS_SETTLE;
      aborted <= 1'b0;
      cross_ack <= 1'b1;
      drain_count <= '0;
    end else begin
      if (state == REGS_IDLE) begin
        aborted <= 1'b0;
      end else if (!request_sync) begin
        aborted <= 1'b1;
      end

      case (state)
        REGS_SETTLE: begin
          if (settled && !request_sync) begin
            cross_ack <= 1'b0;
            state <= REGS_IDLE;
          end
        end

        REGS_IDLE: begin
          if (request_sync) begin
            state <= REGS_DECODE;
          end
        end

        REGS_DECODE: begin
          state <= REGS_FINISH;
          if (!decode_error && access_write) begin
            case (access_word)
              WORD_XLAT_COMMIT: state <= REGS_XLAT;
              WORD_EXPECT: state <= REGS_EXPECT;
              WORD_XFER_START: state <= REGS_START_DRAIN;
              default: state <= REGS_FINISH;
            endcase
          end else if (!decode_error && access_word == WORD_WINDOW_STATUS) begin
            state <= REGS_WINDOW;
          end
        end

        REGS_XLAT: begin
          if (xlat_write_done) begin
            state <= REGS_FINISH;
          end
        end

        REGS_EXPECT: begin
          if (expect_ready) begin
            state <= REGS_FINISH;
          end
        end

        REGS_WINDOW: begin
          if (window_ack) begin
            state <= REGS_FINISH;
          end
        end

        // The drained condition must hold for four cycles in a row. This covers
        // the cycles that admission takes to see the hold and egress to count
        // a decision that was in flight when it was raised.
        REGS_START_DRAIN: begin
          if (!drained) begin
            drain_count <= '0;
          end else if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
          end else begin
            drain_count <= '0;
            state <= REGS_START_CLEAR;
          end
        end

        REGS_START_CLEAR: begin
          if (ready_clear_done) begin
            state <= REGS_FINISH;
          end
        end

        // An access whose request was seen low has lost its requester to a pclk
        // reset, so it ends without an acknowledge.
        REGS_FINISH: begin
          if (aborted || !request_sync) begin
            state <= REGS_IDLE;
          end else begin
            cross_ack <= 1'b1;
            state <= REGS_ACK;
          end
        end

        REGS_ACK: begin
          if (!request_sync) begin
            cross_ack <= 1'b0;
            state <= REGS_IDLE;
          end
        end

        default: begin
          cross_ack <= 1'b0;
          state <= REGS_IDLE;
        end
      endcase
    end
  end

  // access result
  always_comb begin
    load_result = 1'b0;
    result_data = read_data;
    if (state == REGS_DECODE) begin
      load_result = 1'b1;
    end else if (state == REGS_WINDOW && window_ack) begin
      load_result = 1'b1;
      result_data = {13'b0, window_status};
    end
  end

  // The pclk side may be sampling the result when a core reset comes, so the
  // result changes only while the acknowledge is low. A reset sets the error
  // only if the acknowledge is low, and rises with it.
  assign result_open = rst || state == REGS_DECODE || state == REGS_WINDOW;

  kvx_clk_gate u_result_gate (
    .clk         (clk),
    .enable      (result_open),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      if (!cross_ack) begin
        cross_error <= 1'b1;
      end
    end else if (load_result) begin
      cross_rdata <= result_data;
      cross_error <= decode_error;
    end
  end

  // staging registers
  assign staging_load = rst || (state == REGS_DECODE && access_write);

  kvx_clk_gate u_entry_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst) begin
      xlat_entry0 <= '0;
      xlat_entry1 <= '0;
    end else if (state == REGS_DECODE && access_write) begin
      case (access_word)
        WORD_XLAT_ENTRY0: xlat_entry0 <= access_data;
        WORD_XLAT_ENTRY1: xlat_entry1 <= access_data;
        default: ;
      endcase
    end
  end

  kvx_clk_gate u_select_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      xlat_index <= '0;
      window_transfer <= '0;
      window_layer <= '0;
    end else if (state == REGS_DECODE && access_write) begin
      case (access_word)
        WORD_XLAT_INDEX: xlat_index <= access_data[8:0];
        WORD_WINDOW_SELECT: begin
          window_layer <= access_data[6:0];
          window_transfer <= access_data[9:8];
        end
        default: ;
      endcase
    end
  end

  // command strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      xlat_write_valid <= 1'b0;
      window_request <= 1'b0;
      expect_valid <= 1'b0;
      start_hold <= 1'b0;
      start_clear <= 1'b0;
      ready_clear_valid <= 1'b0;
    end else begin
      xlat_write_valid <= state == REGS_DECODE && access_write && access_word == WORD_XLAT_COMMIT;
      window_request <= state == REGS_DECODE && !access_write && access_word == WORD_WINDOW_STATUS;
      start_clear <= state == REGS_START_DRAIN && drained && drain_count == 2'd3;
      ready_clear_valid <= state == REGS_START_DRAIN && drained && drain_count == 2'd3;

      if (state == REGS_DECODE && access_write && access_word == WORD_EXPECT) begin
        expect_valid <= 1'b1;
      end else if (expect_ready) begin
        expect_valid <= 1'b0;
      end

      if (state == REGS_DECODE && access_write && access_word == WORD_XFER_START) begin
        start_hold <= 1'b1;
      end else if (state == REGS_START_CLEAR && ready_clear_done) begin
        start_hold <= 1'b0;
      end
    end
  end

  // command payloads
  assign xlat_write_index = xlat_index;
  assign xlat_write_data = {xlat_entry1, xlat_entry0};
  assign start_transfer = access_data[1:0];
  assign start_generation = access_data[8];
  assign ready_clear_transfer = access_data[1:0];
  assign expect_count = access_data[14:0];
  assign expect_layer = access_data[22:16];
  assign expect_transfer = access_data[25:24];

  // A write to a counter clears it in the decode cycle. A count pulse in the
  // same cycle is counted after the clear, so no event is lost.
  assign stat_clear[0] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_ACCEPTED;
  assign stat_clear[1] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_DUPLICATE;
  assign stat_clear[2] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_REPORTED;
  assign stat_clear[3] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_EVENTS;
  assign stat_clear[4] = !rst && state == REGS_DECODE && access_write && access_word == WORD_CNT_NOC_ERRORS;

  // statistics counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_pulse <= '0;
    end else begin
      stat_pulse <= {stat_noc_error, stat_event, stat_reported, stat_duplicate, stat_accepted};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic count_enable;
    logic count_clk;

    assign count_enable = rst || stat_pulse[i] || stat_clear[i];

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // The braces keep the array out of memory inference, which takes write ports on one clock only.
    always_ff @(posedge count_clk) begin
      if (rst) begin
        {stat_count[i]} <= '0;
      end else if (stat_clear[i]) begin
        {stat_count[i]} <= {31'd0, stat_pulse[i]};
      end else begin
        {stat_count[i]} <= stat_count[i] + 32'd1;
      end
    end

`ifndef SYNTHESIS
    // the same-cycle rule, which the ports cannot show
    clear_counts_pulse: assert property (
      @(posedge clk) disable iff (rst !== 1'b0)
      stat_clear[i] |=> stat_count[i] == {31'd0, $past(stat_pulse[i])}
    );

    clear_meets_pulse: cover property (
      @(posedge clk) disable iff (rst !== 1'b0)
      stat_clear[i] && stat_pulse[i]
    );
`endif
  end

`ifndef SYNTHESIS
  // handshake order
  ack_rises_on_request: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    $rose(cross_ack) |-> $past(request_sync || rst)
  );

  ack_falls_after_request: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    $fell(cross_ack) |-> $past(!request_sync)
  );

  result_stable: assert property (
    @(posedge clk)
    cross_ack && $past(cross_ack) |-> $stable({cross_rdata, cross_error})
  );

  error_with_reset_ack: assert property (
    @(posedge clk)
    $past(rst) && cross_ack && !$past(cross_ack) |-> cross_error
  );

  // command ports
  expect_held: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    expect_valid && !expect_ready |=> expect_valid && $stable({expect_transfer, expect_layer, expect_count})
  );

  clear_under_hold: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    start_clear |-> start_hold
  );

  clear_single_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    |stat_clear |=> !stat_clear
  );

  strobes_single_cycle: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    xlat_write_valid || window_request || start_clear |=> !xlat_write_valid && !window_request && !start_clear
  );
`endif

endmodule
