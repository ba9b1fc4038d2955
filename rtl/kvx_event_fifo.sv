module kvx_event_fifo #(
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // high in every cycle that may push, ahead of push_valid
  input  logic                 push_possible,
  input  logic [1:0]           push_valid,
  input  logic [1:0][1:0]      push_transfer,
  input  logic [1:0][6:0]      push_layer,
  input  logic [1:0]           push_error,
  output logic [$clog2(DEPTH):0] free_places,

  output logic                 done_valid,
  output logic [1:0]           done_transfer,
  output logic [6:0]           done_layer,

  output logic                 evt_valid,
  input  logic                 evt_ready,
  output logic [1:0]           evt_transfer,
  output logic [6:0]           evt_layer,
  output logic                 evt_error,
  output logic                 stat_event
);

  localparam int INDEX_W = $clog2(DEPTH);

  typedef struct packed {
    logic [1:0] transfer;
    logic [6:0] layer;
    logic       error;
  } event_t;

  // every entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  event_t             storage [DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [INDEX_W:0]   write_pointer;
  logic [INDEX_W:0]   read_pointer;
  logic [INDEX_W:0]   done_pointer;
  logic [INDEX_W:0]   write_pointer_next;
  logic [INDEX_W:0]   read_pointer_next;
  logic [INDEX_W:0]   push_count;
  logic               head_load;
  logic               load_if_ready;
  logic               load_if_waiting;
  event_t             head_event;
  logic               stored_any;
  logic               done_any;
  event_t             push_event [2];
  logic [DEPTH-1:0]   storage_clk;
  logic               done_clk;
  logic               head_clk;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      push_event[i].transfer = push_transfer[i];
      push_event[i].layer = push_layer[i];
      push_event[i].error = push_error[i];
    end
  end

  assign push_count = (INDEX_W + 1)'(push_valid[0]) + (INDEX_W + 1)'(push_valid[1]);
  assign stored_any = write_pointer != read_pointer;
  assign done_any = write_pointer != done_pointer;
  // evt_ready comes from across the die, so both of its outcomes are prepared from registers
  // and the input only selects between them
  assign load_if_ready = stored_any;
  assign load_if_waiting = stored_any && !evt_valid;
  assign head_load = evt_ready ? load_if_ready : load_if_waiting;
  assign head_event = storage[read_pointer[INDEX_W-1:0]];
  assign write_pointer_next = write_pointer + push_count;
  assign read_pointer_next = evt_ready ? read_pointer + (INDEX_W + 1)'(load_if_ready)
                                       : read_pointer + (INDEX_W + 1)'(load_if_waiting);

  // storage writes, in push order, to the two entries at the write pointer
  for (genvar e = 0; e < DEPTH; e++) begin : g_storage
    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (push_possible
                    && (write_pointer[INDEX_W-1:0] == INDEX_W'(e)
                        || INDEX_W'(write_pointer[INDEX_W-1:0] + 1'b1) == INDEX_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (storage_clk[e])
    );

    always_ff @(posedge storage_clk[e]) begin
      if (push_valid[0] && write_pointer[INDEX_W-1:0] == INDEX_W'(e)) begin
        {storage[e]} <= push_event[0];
      end
      if (push_valid[1] && INDEX_W'(write_pointer[INDEX_W-1:0] + 1'b1) == INDEX_W'(e)) begin
        {storage[e]} <= push_event[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_places <= (INDEX_W + 1)'(DEPTH);
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      // a pop frees its place a cycle late, to keep evt_ready off this path
      free_places <= (INDEX_W + 1)'(DEPTH) - (write_pointer_next - read_pointer);
    end
  end

  // completion strobe, one per cycle from the written entries
  always_ff @(posedge clk) begin
    if (rst) begin
      done_pointer <= '0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_any;
      if (done_any) begin
        done_pointer <= done_pointer + 1'b1;
      end
    end
  end

  kvx_clk_gate u_done_gate (
    .clk         (clk),
    .enable      (rst || done_any),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      done_transfer <= '0;
      done_layer <= '0;
    end else begin
      done_transfer <= storage[done_pointer[INDEX_W-1:0]].transfer;
      done_layer <= storage[done_pointer[INDEX_W-1:0]].layer;
    end
  end

  // head register drives the event port
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
    end else if (evt_ready) begin
      evt_valid <= load_if_ready;
    end else begin
      evt_valid <= evt_valid || load_if_waiting;
    end
  end

  // head register, open whenever an event is stored
  kvx_clk_gate u_head_gate (
    .clk         (clk),
    .enable      (rst || stored_any),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      evt_transfer <= '0;
      evt_layer <= '0;
      evt_error <= 1'b0;
    end else if (head_load) begin
      evt_transfer <= head_event.transfer;
      evt_layer <= head_event.layer;
      evt_error <= head_event.error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_event <= 1'b0;
    end else begin
      stat_event <= evt_valid && evt_ready;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (push_count <= free_places)
        else $error("event FIFO overflow");
      assert (push_valid[1] -> push_valid[0]);
      // the head never passes an entry whose completion strobe is still due
      assert ((INDEX_W + 1)'(done_pointer - read_pointer) <= (INDEX_W + 1)'(write_pointer - read_pointer));
    end
  end
`endif

endmodule
