module kvx_readiness (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        response_valid,
  input  logic [1:0]  response_transfer,
  input  logic [6:0]  response_layer,
  input  logic        response_error,
  output logic        response_ready,

  input  logic        expect_valid,
  output logic        expect_ready,
  input  logic [1:0]  expect_transfer,
  input  logic [6:0]  expect_layer,
  input  logic [14:0] expect_count,

  input  logic        ready_clear_valid,
  input  logic [1:0]  ready_clear_transfer,
  output logic        ready_clear_done,

  output logic        written_valid,
  output logic [1:0]  written_transfer,
  output logic [3:0]  written_count,

  output logic        done_valid,
  output logic [1:0]  done_transfer,
  output logic [6:0]  done_layer,

  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [1:0]  evt_transfer,
  output logic [6:0]  evt_layer,
  output logic        evt_error,
  output logic        stat_event
);

  localparam int QUEUE = 4;
  localparam int MERGE_MAX = 4;
  localparam int EVENT_DEPTH = 8;

  // A word holds layers 2k and 2k+1 of one transfer. An update carries, for each half,
  // the number of responses merged into it and each one's error bit in arrival order,
  // or else one expected-count load.
  typedef struct packed {
    logic [7:0]      word;
    logic            load;
    logic            load_half;
    logic [14:0]     load_count;
    logic [1:0][2:0] responses;
    logic [1:0][3:0] errors;
  } update_t;

  typedef struct packed {
    logic        error;
    logic [14:0] expected;
    logic [14:0] committed;
  } entry_t;

  // lookup stage
  logic                    item_valid;
  logic                    item_load;
  logic [7:0]              item_word;
  logic                    item_half;
  update_t                 item_update;

  // queue, a ring so that entries never move, each on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  update_t                 queue [QUEUE];
  /* verilator lint_on MULTIDRIVEN */
  logic [QUEUE-1:0]        queue_valid;
  logic [QUEUE-1:0]        queue_youngest;
  logic [$clog2(QUEUE)-1:0] queue_head;
  logic [$clog2(QUEUE)-1:0] queue_tail;
  logic [$clog2(QUEUE):0]  queue_count;
  update_t                 queue_merged [QUEUE];
  update_t                 head_update;
  logic [QUEUE-1:0]        queue_match;
  logic [QUEUE-1:0]        queue_merge;
  logic                    queue_hit;
  logic                    queue_push;
  logic                    queue_pop;
  logic [$clog2(QUEUE):0]  queue_count_next;
  logic [QUEUE-1:0]        queue_clk;

  // pipeline: port (read in the macro), data (macro output), modify (read register)
  logic                    port_valid;
  update_t                 port_update;
  logic                    data_valid;
  update_t                 data_update;
  logic                    modify_valid;
  update_t                 modify_update;
  logic [63:0]             modify_word;

  logic                    merge_port;
  logic                    merge_data;
  logic                    port_match;
  logic                    data_match;
  logic                    modify_match;
  logic                    head_hazard;
  logic                    issue_allowed;
  logic                    issue_direct;
  logic                    issue_head;
  logic                    issue;
  update_t                 issue_update;
  logic [$clog2(EVENT_DEPTH):0] event_free;
  logic [2:0]              updates_in_flight;

  // macro port registers
  logic                    ram_enable;
  logic                    ram_write;
  logic [7:0]              ram_addr;
  logic [63:0]             ram_wdata;
  logic [63:0]             ram_rdata;
  logic                    ram_addr_clk;
  logic                    ram_wdata_clk;

  // clearing sweep
  logic                    sweep_active;
  logic                    sweep_clear;
  logic [7:0]              sweep_addr;
  logic [7:0]              sweep_last;
  logic                    clear_pending;
  logic [1:0]              clear_transfer;
  logic                    clear_conflict;
  logic                    sweep_write;
  logic                    sweep_addr_clk;
  logic                    sweep_last_clk;

  // modify results
  entry_t                  entry_old [2];
  entry_t                  entry_new [2];
  logic [1:0]              entry_event;
  logic [1:0]              entry_event_error;
  logic [63:0]             word_new;
  logic [1:0]              push_valid;
  logic [1:0][1:0]         push_transfer;
  logic [1:0][6:0]         push_layer;
  logic [1:0]              push_error;

  function automatic logic mergeable(input logic load, input logic [2:0] responses);
    return !load && responses < 3'(MERGE_MAX);
  endfunction

  function automatic update_t merge(input update_t update, input logic half, input logic error);
    update_t result;
    result = update;
    result.responses[half] = update.responses[half] + 1'b1;
    result.errors[half][update.responses[half][1:0]] = error;
    return result;
  endfunction

  // lookup stage: responses first, loads when no response is waiting
  assign expect_ready = !response_valid && queue_count < ($clog2(QUEUE) + 1)'(QUEUE) && !clear_pending;
  assign item_valid = response_valid || expect_valid && expect_ready;
  assign item_load = !response_valid;
  assign item_word = response_valid ? {response_transfer, response_layer[6:1]} : {expect_transfer, expect_layer[6:1]};
  assign item_half = response_valid ? response_layer[0] : expect_layer[0];

  always_comb begin
    item_update = '0;
    item_update.word = item_word;
    item_update.load = item_load;
    item_update.load_half = item_half;
    item_update.load_count = expect_count;
    if (!item_load) begin
      item_update.responses[item_half] = 3'd1;
      item_update.errors[item_half][0] = response_error;
    end
  end

  // Compare with every update still in the pipeline. A response merges only into the
  // youngest queued update of its word, which a flag per entry marks.
  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      queue_match[i] = queue_valid[i] && queue[i].word == item_word;
      queue_merge[i] = item_valid && !item_load && queue_match[i] && queue_youngest[i]
                       && mergeable(queue[i].load, queue[i].responses[item_half]);
    end
  end

  assign queue_hit = |queue_match;
  assign port_match = port_valid && port_update.word == item_word;
  assign data_match = data_valid && data_update.word == item_word;
  assign modify_match = modify_valid && modify_update.word == item_word;
  assign merge_port = item_valid && !queue_hit && port_match && !item_load
                      && mergeable(port_update.load, port_update.responses[item_half]);
  assign merge_data = item_valid && !queue_hit && !port_match && data_match && !item_load
                      && mergeable(data_update.load, data_update.responses[item_half]);

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      queue_merged[i] = queue_merge[i] ? merge(queue[i], item_half, response_error) : queue[i];
    end
  end

  assign head_update = queue_merged[queue_head];

  // Every update in flight may still raise two events, so a new one enters only while the
  // event FIFO has two places for it and two for each one ahead of it. Updates then never
  // stall after the macro read.
  assign updates_in_flight = 3'(port_valid) + 3'(data_valid) + 3'(modify_valid);
  assign issue_allowed = !modify_valid && !sweep_active
                         && event_free >= ($clog2(EVENT_DEPTH) + 1)'({updates_in_flight, 1'b0} + 4'd2);
  assign head_hazard = port_valid && port_update.word == queue[queue_head].word
                       || data_valid && data_update.word == queue[queue_head].word;
  assign issue_head = queue_count != '0 && issue_allowed && !head_hazard;
  assign issue_direct = item_valid && queue_count == '0 && issue_allowed
                        && !port_match && !data_match && !modify_match;
  assign issue = issue_head || issue_direct;
  assign issue_update = issue_head ? head_update : item_update;
  assign queue_pop = issue_head;
  assign queue_push = item_valid && !issue_direct && !merge_port && !merge_data
                      && !(|queue_merge);
  assign queue_count_next = queue_count + ($clog2(QUEUE) + 1)'(queue_push) - ($clog2(QUEUE) + 1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_youngest <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      response_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      // one place is kept for the response that may already sit in the input register
      response_ready <= queue_count_next <= ($clog2(QUEUE) + 1)'(QUEUE - 2);
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push) begin
        queue_youngest <= (queue_youngest & ~queue_match) | (QUEUE'(1) << queue_tail);
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 1'b1;
      end
    end
  end

  // An entry is written by a merge into the youngest update of a word or by a push at the
  // tail, and either needs a response or a load at the input.
  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      ((response_valid || expect_valid)
                    && (queue_youngest[e] || queue_tail == ($clog2(QUEUE))'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[e])
    );

    always_ff @(posedge queue_clk[e]) begin
      if (queue_merge[e]) begin
        {queue[e]} <= queue_merged[e];
      end
      if (queue_push && queue_tail == ($clog2(QUEUE))'(e)) begin
        {queue[e]} <= item_update;
      end
    end
  end

  // update pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      data_valid <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      port_valid <= issue;
      data_valid <= port_valid;
      modify_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_update <= issue_update;
    data_update <= merge_port ? merge(port_update, item_half, response_error) : port_update;
    modify_update <= merge_data ? merge(data_update, item_half, response_error) : data_update;
    modify_word <= ram_rdata;
  end

  // modify: count, compare with the expected count, clear on completion
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [15:0] distance;
      logic [2:0]  responses;
      logic [3:0]  before_mask;
      logic        in_reach;

      entry_old[h] = modify_word[32*h +: 31];
      responses = modify_update.responses[h];
      distance = {1'b0, entry_old[h].expected} - {1'b0, entry_old[h].committed};
      in_reach = distance[15:3] == '0 && distance[2:0] != '0 && distance[2:0] <= responses;
      before_mask = 4'((5'd1 << distance[2:0]) - 5'd1);
      entry_new[h] = entry_old[h];
      entry_event[h] = 1'b0;
      entry_event_error[h] = entry_old[h].error;

      if (modify_update.load) begin
        if (modify_update.load_half == 1'(h)) begin
          entry_new[h].expected = modify_update.load_count;
          if (modify_update.load_count != '0 && modify_update.load_count == entry_old[h].committed) begin
            entry_event[h] = 1'b1;
            entry_new[h] = '0;
          end
        end
      end else if (entry_old[h].expected != '0 && in_reach) begin
        // Responses merged past the completing one start the cleared entry again,
        // as they would have one at a time.
        entry_event[h] = 1'b1;
        entry_event_error[h] = entry_old[h].error || |(modify_update.errors[h] & before_mask);
        entry_new[h].error = |(modify_update.errors[h] & ~before_mask);
        entry_new[h].expected = '0;
        entry_new[h].committed = 15'(responses - distance[2:0]);
      end else begin
        entry_new[h].error = entry_old[h].error || |modify_update.errors[h];
        entry_new[h].committed = entry_old[h].committed + 15'(responses);
      end
    end
    word_new = {1'b0, entry_new[1], 1'b0, entry_new[0]};
  end

  // events in layer order within a word
  always_comb begin
    push_valid = '0;
    push_transfer = '0;
    push_layer = '0;
    push_error = '0;
    if (modify_valid) begin
      if (entry_event[0]) begin
        push_valid[0] = 1'b1;
        push_transfer[0] = modify_update.word[7:6];
        push_layer[0] = {modify_update.word[5:0], 1'b0};
        push_error[0] = entry_event_error[0];
        push_valid[1] = entry_event[1];
        push_transfer[1] = modify_update.word[7:6];
        push_layer[1] = {modify_update.word[5:0], 1'b1};
        push_error[1] = entry_event_error[1];
      end else if (entry_event[1]) begin
        push_valid[0] = 1'b1;
        push_transfer[0] = modify_update.word[7:6];
        push_layer[0] = {modify_update.word[5:0], 1'b1};
        push_error[0] = entry_event_error[1];
      end
    end
  end

  assign written_valid = modify_valid && !modify_update.load;
  assign written_transfer = modify_update.word[7:6];
  assign written_count = 4'(modify_update.responses[0]) + 4'(modify_update.responses[1]);

  // Clearing waits until no update of the transfer is queued or in flight, then writes
  // zeros whenever the modify stage leaves the port free. The reset sweep clears all words.
  always_comb begin
    clear_conflict = port_valid && port_update.word[7:6] == clear_transfer
                     || data_valid && data_update.word[7:6] == clear_transfer
                     || modify_valid && modify_update.word[7:6] == clear_transfer;
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_valid[i] && queue[i].word[7:6] == clear_transfer) begin
        clear_conflict = 1'b1;
      end
    end
  end

  assign sweep_write = sweep_active && !modify_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_clear <= 1'b0;
      clear_pending <= 1'b0;
      clear_transfer <= '0;
      ready_clear_done <= 1'b0;
    end else begin
      ready_clear_done <= sweep_write && sweep_addr == sweep_last && sweep_clear;
      if (ready_clear_valid) begin
        clear_pending <= 1'b1;
        clear_transfer <= ready_clear_transfer;
      end else if (clear_pending && !sweep_active && !clear_conflict) begin
        clear_pending <= 1'b0;
        sweep_active <= 1'b1;
        sweep_clear <= 1'b1;
      end else if (sweep_write) begin
        if (sweep_addr == sweep_last) begin
          sweep_active <= 1'b0;
          sweep_clear <= 1'b0;
        end
      end
    end
  end

  // sweep range
  kvx_clk_gate u_sweep_addr_gate (
    .clk         (clk),
    .enable      (rst || clear_pending || sweep_active),
    .test_enable (scan_en),
    .gated_clk   (sweep_addr_clk)
  );

  kvx_clk_gate u_sweep_last_gate (
    .clk         (clk),
    .enable      (rst || clear_pending),
    .test_enable (scan_en),
    .gated_clk   (sweep_last_clk)
  );

  always_ff @(posedge sweep_addr_clk) begin
    if (rst) begin
      sweep_addr <= '0;
    end else if (!ready_clear_valid) begin
      if (clear_pending && !sweep_active && !clear_conflict) begin
        sweep_addr <= {clear_transfer, 6'd0};
      end else if (sweep_write) begin
        sweep_addr <= sweep_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge sweep_last_clk) begin
    if (rst) begin
      sweep_last <= 8'hFF;
    end else if (!ready_clear_valid && clear_pending && !sweep_active && !clear_conflict) begin
      sweep_last <= {clear_transfer, 6'd63};
    end
  end

  // macro port: write of the modify stage, then a sweep write, then a read
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= modify_valid || sweep_active || issue;
      ram_write <= modify_valid || sweep_active;
    end
  end

  // The address gate opens on every source of a read, the queue head and the input,
  // rather than on the late issue decision.
  kvx_clk_gate u_ram_addr_gate (
    .clk         (clk),
    .enable      (rst || modify_valid || sweep_active
                  || queue_count != '0 || response_valid || expect_valid),
    .test_enable (scan_en),
    .gated_clk   (ram_addr_clk)
  );

  kvx_clk_gate u_ram_wdata_gate (
    .clk         (clk),
    .enable      (rst || modify_valid || sweep_active),
    .test_enable (scan_en),
    .gated_clk   (ram_wdata_clk)
  );

  always_ff @(posedge ram_addr_clk) begin
    if (rst) begin
      ram_addr <= '0;
    end else if (modify_valid) begin
      ram_addr <= modify_update.word;
    end else if (sweep_active) begin
      ram_addr <= sweep_addr;
    end else if (issue) begin
      ram_addr <= issue_update.word;
    end
  end

  always_ff @(posedge ram_wdata_clk) begin
    if (rst) begin
      ram_wdata <= '0;
    end else if (modify_valid) begin
      ram_wdata <= word_new;
    end else begin
      ram_wdata <= '0;
    end
  end

  kvx_ram_256x64 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  kvx_event_fifo #(
    .DEPTH (EVENT_DEPTH)
  ) u_event_fifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push_possible (modify_valid),
    .push_valid    (push_valid),
    .push_transfer (push_transfer),
    .push_layer    (push_layer),
    .push_error    (push_error),
    .free_places   (event_free),
    .done_valid    (done_valid),
    .done_transfer (done_transfer),
    .done_layer    (done_layer),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_transfer  (evt_transfer),
    .evt_layer     (evt_layer),
    .evt_error     (evt_error),
    .stat_event    (stat_event)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (queue_count_next <= ($clog2(QUEUE) + 1)'(QUEUE))
        else $error("readiness queue overflow");
      assert (!issue || !modify_valid && !sweep_active);
      // a read never overtakes the write of an older update to the same word
      assert (!issue || !(port_valid && port_update.word == issue_update.word)
                        && !(data_valid && data_update.word == issue_update.word))
        else $error("readiness read overtakes a pending write");
      assert (!port_valid || ram_enable && !ram_write);
      assert (!ready_clear_valid || !clear_pending && !sweep_clear)
        else $error("ready_clear while a clear is in progress");
      assert (!issue_direct || queue_valid == '0);
      assert (queue_count == ($clog2(QUEUE) + 1)'($countones(queue_valid)));
    end
  end
`endif

endmodule
