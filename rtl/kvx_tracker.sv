module kvx_tracker
  import kvx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // chunk issue
  // issue_valid can be set without issue and only opens the stage a gate
  input  logic                  issue_valid,
  input  logic                  issue,
  input  chunk_desc_t           issue_desc,
  input  logic [4:0]            issue_landing_slot,
  output logic                  issue_ready,
  output logic [2:0]            occupancy,

  // translator entry, valid while the chunk is in compute stage 1
  input  logic                  entry_valid,
  input  logic [30:0]           entry_frame,

  // outcome, valid while the chunk is in compute stage 3
  output logic                  result_valid,
  output logic                  result_accept,
  output logic                  result_duplicate,
  output logic                  result_report,
  output report_t               result_report_fields,
  output logic [4:0]            result_landing_slot,
  output logic [NOC_ADDR_W-1:0] result_addr,
  output logic [1:0]            result_transfer,
  output logic [6:0]            result_layer,

  // layer completion
  input  logic                  done_valid,
  input  logic [1:0]            done_transfer,
  input  logic [6:0]            done_layer,

  // transfer start
  input  logic                  start_clear,
  input  logic [1:0]            start_transfer,
  input  logic                  start_generation,

  // window status
  input  logic                  window_request,
  input  logic [1:0]            window_transfer,
  input  logic [6:0]            window_layer,
  output logic                  window_ack,
  output logic [18:0]           window_status
);

  // bitmap macro registers
  logic         ram_enable;
  logic         ram_write;
  logic [6:0]   ram_address;
  // the wide registers are written in 64-bit slices, each on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] ram_wdata;
  /* verilator lint_on MULTIDRIVEN */
  logic [63:0]  ram_rdata_low;
  logic [63:0]  ram_rdata_high;

  // last written row, which stays in the macro data register until the next write
  logic         last_valid;
  logic [6:0]   last_slot;

  // writeback from stage c3
  chunk_desc_t  c3_desc;
  logic         writeback;
  logic         writeback_early;
  logic [127:0] row_next;
  logic [15:0]  base_next;

  // stage a: bitmap read in the macro registers
  logic         a_valid;
  chunk_desc_t  a_desc;
  logic [4:0]   a_landing_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue;
    end
  end

  logic a_clk;

  kvx_clk_gate u_a_gate (
    .clk         (clk),
    .enable      (issue_valid && issue_ready),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (issue) begin
      a_desc <= issue_desc;
      a_landing_slot <= issue_landing_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= issue || writeback;
      ram_write <= writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback) begin
      ram_address <= {c3_desc.transfer, c3_desc.layer[4:0]};
    end else if (issue) begin
      ram_address <= {issue_desc.transfer, issue_desc.layer[4:0]};
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_wdata
    logic gated_clk;

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (writeback_early),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (writeback) begin
        ram_wdata[slice * 64 +: 64] <= row_next[slice * 64 +: 64];
      end
    end
  end

  // bit s mod 128 of a page sits in the low macro for s[6] = 0 and in the high macro for s[6] = 1
  kvx_ram_128x64 u_bitmap_low (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata[63:0]),
    .rdata (ram_rdata_low)
  );

  kvx_ram_128x64 u_bitmap_high (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata[127:64]),
    .rdata (ram_rdata_high)
  );

  // window requests
  logic       window_pending;
  logic [1:0] window_transfer_held;
  logic [6:0] window_layer_held;
  logic       serve_window;

  assign serve_window = window_pending && !a_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
    end else if (window_request) begin
      window_pending <= 1'b1;
    end else if (serve_window) begin
      window_pending <= 1'b0;
    end
  end

  logic window_clk;

  kvx_clk_gate u_window_gate (
    .clk         (clk),
    .enable      (window_request),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_transfer_held <= window_transfer;
    window_layer_held <= window_layer;
  end

  // read select for the slot table
  logic [6:0]   select_slot;
  logic [1:0]   select_tag;
  logic [127:0] select_bit;

  always_comb begin
    if (a_valid) begin
      select_slot = {a_desc.transfer, a_desc.layer[4:0]};
      select_tag = a_desc.layer[6:5];
    end else begin
      select_slot = {window_transfer_held, window_layer_held[4:0]};
      select_tag = window_layer_held[6:5];
    end
  end

  assign select_bit = 128'(1) << select_slot;

  // stage b: slot table read
  logic         b_valid;
  logic         b_window;
  chunk_desc_t  b_desc;
  logic [4:0]   b_landing_slot;
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] b_select;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   b_tag;
  logic         b_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_window <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_window <= serve_window;
    end
  end

  // a_valid || window_pending equals the load condition a_valid || serve_window, so the gate alone loads the stage
  kvx_clk_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid || window_pending),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_desc <= a_desc;
    b_landing_slot <= a_landing_slot;
    b_tag <= select_tag;
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_b_select
    logic gated_clk;

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (a_valid || window_pending),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      b_select[slice * 64 +: 64] <= select_bit[slice * 64 +: 64];
    end
  end

  logic        read_valid;
  logic [1:0]  read_tag;
  logic [15:0] read_base;
  logic [3:0]  read_done;
  logic [3:0]  generation;

  kvx_tracker_state u_state (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .read_select      (b_select),
    .read_valid       (read_valid),
    .read_tag         (read_tag),
    .read_base        (read_base),
    .read_done        (read_done),
    .generation       (generation),
    .update_early     (writeback_early),
    .update           (writeback),
    .update_slot      ({c3_desc.transfer, c3_desc.layer[4:0]}),
    .update_tag       (result_layer[6:5]),
    .update_base      (base_next),
    .done_valid       (done_valid),
    .done_transfer    (done_transfer),
    .done_layer       (done_layer),
    .start_clear      (start_clear),
    .start_transfer   (start_transfer),
    .start_generation (start_generation)
  );

  logic        b_holds;
  logic        b_busy;
  logic        b_done;
  logic        b_completed;
  logic [15:0] b_base;

  assign b_holds = read_valid && read_tag == b_tag;
  assign b_busy = read_valid && read_tag != b_tag;
  assign b_done = read_done[b_tag];
  // a claim starts the page at base 0
  assign b_base = b_holds ? read_base : 16'h0000;
  assign b_completed = done_valid && done_transfer == b_desc.transfer && done_layer == b_desc.layer;

  // window status
  logic status_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_ack <= 1'b0;
    end else begin
      window_ack <= b_window;
    end
  end

  kvx_clk_gate u_status_gate (
    .clk         (clk),
    .enable      (rst || b_window),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      window_status <= '0;
    end else begin
      window_status <= {b_busy, b_done, b_holds, b_base};
    end
  end

  // stage c1: bitmap row and slot state registered
  logic         c1_valid;
  chunk_desc_t  c1_desc;
  logic [4:0]   c1_landing_slot;
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] c1_row_read;
  /* verilator lint_on MULTIDRIVEN */
  logic         c1_holds;
  logic         c1_busy;
  logic         c1_stale;
  logic         c1_forward;
  logic [15:0]  c1_base;
  logic [127:0] row_read;
  logic         c1_desc_clk;
  logic         c1_state_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= b_valid;
    end
  end

  kvx_clk_gate u_c1_desc_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c1_desc_clk)
  );

  kvx_clk_gate u_c1_state_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c1_state_clk)
  );

  always_ff @(posedge c1_desc_clk) begin
    c1_desc <= b_desc;
    c1_landing_slot <= b_landing_slot;
  end

  always_ff @(posedge c1_state_clk) begin
    c1_holds <= b_holds;
    c1_busy <= b_busy;
    c1_stale <= generation[b_desc.transfer] != b_desc.generation || b_done || b_completed;
    c1_forward <= last_valid && last_slot == {b_desc.transfer, b_desc.layer[4:0]};
    c1_base <= b_base;
  end

  assign row_read = {ram_rdata_high, ram_rdata_low};

  for (genvar slice = 0; slice < 2; slice++) begin : g_c1_row
    logic gated_clk;

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (b_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      c1_row_read[slice * 64 +: 64] <= row_read[slice * 64 +: 64];
    end
  end

  // compute stage 1
  // the row read from the macros misses the previous chunk's write when both are on one slot
  logic [127:0] row_current;
  logic [127:0] sequence_bit;
  logic [127:0] row_marked;
  logic [127:0] rotate_step [8];
  logic [15:0]  distance;
  logic         c1_hit;
  logic         c1_completed;

  // a free slot reads as an empty map, because its macro row still holds the bits of the layer before
  always_comb begin
    if (!c1_holds) begin
      row_current = '0;
    end else if (c1_forward) begin
      row_current = ram_wdata;
    end else begin
      row_current = c1_row_read;
    end
  end

  assign sequence_bit = 128'(1) << c1_desc.seq[6:0];
  assign c1_hit = row_current[c1_desc.seq[6:0]];
  assign row_marked = row_current | sequence_bit;
  assign distance = c1_desc.seq - c1_base;
  assign c1_completed = done_valid && done_transfer == c1_desc.transfer && done_layer == c1_desc.layer;

  // rotate right by the base, so that step 7 bit i is the bit of sequence base + i
  assign rotate_step[0] = row_current;
  for (genvar level = 0; level < 7; level++) begin : g_rotate
    assign rotate_step[level + 1] = c1_base[level]
      ? {rotate_step[level][(2 ** level) - 1:0], rotate_step[level][127:2 ** level]}
      : rotate_step[level];
  end

  // stage c2
  logic         c2_valid;
  chunk_desc_t  c2_desc;
  logic [4:0]   c2_landing_slot;
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] c2_row_marked;
  /* verilator lint_on MULTIDRIVEN */
  logic [62:0]  c2_following;
  logic [15:0]  c2_base;
  logic         c2_stale;
  logic         c2_entry_valid;
  logic [30:0]  c2_frame;
  logic         c2_busy;
  logic         c2_hit;
  logic         c2_beyond;
  logic         c2_behind;
  logic         c2_at_base;
  logic         c2_desc_clk;
  logic         c2_check_clk;
  logic         c2_following_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  kvx_clk_gate u_c2_desc_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_desc_clk)
  );

  kvx_clk_gate u_c2_check_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_check_clk)
  );

  kvx_clk_gate u_c2_following_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_following_clk)
  );

  always_ff @(posedge c2_desc_clk) begin
    c2_desc <= c1_desc;
    c2_landing_slot <= c1_landing_slot;
  end

  always_ff @(posedge c2_following_clk) begin
    c2_following <= rotate_step[7][63:1];
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_c2_row
    logic gated_clk;

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (c1_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      c2_row_marked[slice * 64 +: 64] <= row_marked[slice * 64 +: 64];
    end
  end

  always_ff @(posedge c2_check_clk) begin
    c2_base <= c1_base;
    c2_stale <= c1_stale || c1_completed;
    c2_entry_valid <= entry_valid;
    c2_frame <= entry_frame;
    c2_busy <= c1_busy;
    c2_hit <= c1_hit;
    c2_beyond <= !distance[15] && distance[14:6] != '0;
    c2_behind <= distance[15];
    c2_at_base <= distance == '0;
  end

  // compute stage 2
  // count the received sequences that follow the base without a gap, with a parallel prefix
  logic [63:0] run_prefix;
  logic [63:0] run_end;
  logic [5:0]  run_length;

  // bit 63 stands for base + 64, which lies outside the window and is never set
  always_comb begin
    run_prefix = {1'b0, c2_following};
    for (int level = 0; level < 6; level++) begin
      for (int index = 63; index >= 0; index--) begin
        if (index >= (1 << level)) begin
          run_prefix[index] = run_prefix[index] & run_prefix[index - (1 << level)];
        end
      end
    end
  end

  assign run_end = ~run_prefix & {run_prefix[62:0], 1'b1};

  always_comb begin
    run_length = '0;
    for (int index = 0; index < 64; index++) begin
      run_length = run_length | ({6{run_end[index]}} & 6'(index));
    end
  end

  // decision in the order of the checks
  logic       c2_completed;
  logic       c2_accept;
  logic       c2_duplicate;
  logic       c2_report;
  logic [2:0] c2_reason;

  assign c2_completed = done_valid && done_transfer == c2_desc.transfer && done_layer == c2_desc.layer;

  always_comb begin
    c2_accept = 1'b0;
    c2_duplicate = 1'b0;
    c2_report = 1'b0;
    c2_reason = REASON_LOOKUP;
    if (!c2_stale && !c2_completed) begin
      if (!c2_entry_valid) begin
        c2_report = 1'b1;
      end else if (c2_busy) begin
        c2_report = 1'b1;
        c2_reason = REASON_BUSY;
      end else if (c2_beyond) begin
        c2_report = 1'b1;
        c2_reason = REASON_WINDOW;
      end else if (c2_behind || c2_hit) begin
        c2_duplicate = 1'b1;
      end else begin
        c2_accept = 1'b1;
      end
    end
  end

  // stage c3
  logic         c3_valid;
  logic [4:0]   c3_landing_slot;
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] c3_row_marked;
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0]  c3_base;
  logic [5:0]   c3_run_length;
  logic [30:0]  c3_frame;
  logic         c3_accept;
  logic         c3_duplicate;
  logic         c3_report;
  logic [2:0]   c3_reason;
  logic         c3_advance;
  logic         c3_desc_clk;
  logic         c3_outcome_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  kvx_clk_gate u_c3_desc_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (c3_desc_clk)
  );

  kvx_clk_gate u_c3_outcome_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (c3_outcome_clk)
  );

  always_ff @(posedge c3_desc_clk) begin
    c3_desc <= c2_desc;
    c3_landing_slot <= c2_landing_slot;
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_c3_row
    logic gated_clk;

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (c2_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      c3_row_marked[slice * 64 +: 64] <= c2_row_marked[slice * 64 +: 64];
    end
  end

  always_ff @(posedge c3_outcome_clk) begin
    c3_base <= c2_base;
    c3_run_length <= run_length;
    c3_frame <= c2_frame;
    c3_accept <= c2_accept;
    c3_duplicate <= c2_duplicate;
    c3_report <= c2_report;
    c3_reason <= c2_reason;
    c3_advance <= c2_accept && c2_at_base;
  end

  // compute stage 3
  // the base moves past the chunk itself and the run behind it, and every bit it passes is cleared
  logic         c3_completed;
  logic [15:0]  base_advanced;
  logic [7:0]   position_advanced;
  logic [127:0] passed_low;
  logic [127:0] passed_high;
  logic [127:0] passed;

  assign c3_completed = done_valid && done_transfer == c3_desc.transfer && done_layer == c3_desc.layer;
  assign base_advanced = c3_base + 16'(c3_run_length) + 16'd1;
  assign position_advanced = {1'b0, c3_base[6:0]} + 8'(c3_run_length) + 8'd1;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      passed_low[index] = 7'(index) >= c3_base[6:0];
      passed_high[index] = 7'(index) < position_advanced[6:0];
    end
  end

  assign passed = position_advanced[7] ? passed_low | passed_high : passed_low & passed_high;
  assign row_next = c3_advance ? c3_row_marked & ~passed : c3_row_marked;
  assign base_next = c3_advance ? base_advanced : c3_base;
  assign writeback = c3_valid && c3_accept && !c3_completed;
  // the writeback gates ignore a completion in the same cycle, to keep the comparison off their enable
  assign writeback_early = c3_valid && c3_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (writeback) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback) begin
      last_slot <= {c3_desc.transfer, c3_desc.layer[4:0]};
    end
  end

  // outcome
  assign result_valid = c3_valid;
  assign result_accept = writeback;
  assign result_duplicate = c3_valid && c3_duplicate && !c3_completed;
  assign result_report = c3_valid && c3_report && !c3_completed;
  assign result_report_fields.reason = c3_reason;
  assign result_report_fields.transfer = c3_desc.transfer;
  assign result_report_fields.layer = c3_desc.layer;
  assign result_report_fields.seq = c3_desc.seq;
  assign result_report_fields.base = c3_reason == REASON_WINDOW ? c3_base : 16'h0000;
  assign result_landing_slot = c3_landing_slot;
  assign result_addr = {c3_frame, c3_desc.index, 8'h00};
  assign result_transfer = c3_desc.transfer;
  assign result_layer = c3_desc.layer;

  // issue spacing
  // a chunk may enter when the one ahead is in stage c2, so that its slot table read follows that
  // chunk's writeback, and never while stage c3 holds a chunk whose write would take the macro port
  assign issue_ready = !a_valid && !b_valid && !c1_valid && !c3_valid;
  assign occupancy = 3'(a_valid) + 3'(b_valid) + 3'(c1_valid) + 3'(c2_valid) + 3'(c3_valid);

  // checks
  function automatic logic [127:0] window_bits(input logic [6:0] base);
    logic [127:0] bits;
    for (int index = 0; index < 128; index++) begin
      bits[index] = 7'(7'(index) - base) < 7'd64;
    end
    return bits;
  endfunction

  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue |-> issue_ready);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue && writeback));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (b_valid || b_window) |-> $onehot(b_select));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) window_request |-> !window_pending);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start_clear |-> occupancy == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) c1_valid && c1_holds |-> !row_current[c1_base[6:0]]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    c1_valid && c1_holds |-> (row_current & ~window_bits(c1_base[6:0])) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) writeback |-> !row_next[base_next[6:0]]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    writeback |-> (row_next & ~window_bits(base_next[6:0])) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) c3_valid && c3_advance |-> 7'(c3_run_length) < 7'd64);

`ifndef SYNTHESIS
  // a chunk in stage c3 whose layer completes in the same cycle
  c3_meets_completion: cover property (
    @(posedge clk) disable iff (rst !== 1'b0)
    c3_valid && c3_completed
  );
`endif

endmodule
