module kvx_tracker_state (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // read port, one-hot slot select
  input  logic [127:0] read_select,
  output logic         read_valid,
  output logic [1:0]   read_tag,
  output logic [15:0]  read_base,
  output logic [3:0]   read_done,
  output logic [3:0]   generation,

  // window update
  // update_early can be set without update and only opens the slot gates
  input  logic         update_early,
  input  logic         update,
  input  logic [6:0]   update_slot,
  input  logic [1:0]   update_tag,
  input  logic [15:0]  update_base,

  // layer completion
  input  logic         done_valid,
  input  logic [1:0]   done_transfer,
  input  logic [6:0]   done_layer,

  // transfer start
  input  logic         start_clear,
  input  logic [1:0]   start_transfer,
  input  logic         start_generation
);

  logic [127:0] slot_valid;
  // every slot is written on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0]   slot_tag [128];
  logic [15:0]  slot_base [128];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]   layer_done [128];

  // per slot
  // tag and base are not reset, because every read of them is qualified by the valid bit
  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic written;
    logic completed;
    logic released;
    logic cleared;
    logic gated_clk;

    assign written = update && update_slot == 7'(slot);
    assign completed = done_valid && {done_transfer, done_layer[4:0]} == 7'(slot);
    assign released = completed && slot_valid[slot] && slot_tag[slot] == done_layer[6:5];
    assign cleared = start_clear && start_transfer == 2'(slot >> 5);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[slot] <= 1'b0;
      end else if (released || cleared) begin
        slot_valid[slot] <= 1'b0;
      end else if (written) begin
        slot_valid[slot] <= 1'b1;
      end
    end

    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (update_early && update_slot == 7'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (written) begin
        {slot_tag[slot]} <= update_tag;
        {slot_base[slot]} <= update_base;
      end
    end

    // the start command wins over an event of the same transfer, which belongs to the old generation
    always_ff @(posedge clk) begin
      if (rst || cleared) begin
        layer_done[slot] <= '0;
      end else if (completed) begin
        layer_done[slot][done_layer[6:5]] <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(written && released));
  end

  // read port
  always_comb begin
    read_valid = 1'b0;
    read_tag = '0;
    read_base = '0;
    read_done = '0;
    for (int slot = 0; slot < 128; slot++) begin
      read_valid = read_valid | (read_select[slot] & slot_valid[slot]);
      read_tag = read_tag | ({2{read_select[slot]}} & slot_tag[slot]);
      read_base = read_base | ({16{read_select[slot]}} & slot_base[slot]);
      read_done = read_done | ({4{read_select[slot]}} & layer_done[slot]);
    end
  end

  // generations
  always_ff @(posedge clk) begin
    if (rst) begin
      generation <= '0;
    end else if (start_clear) begin
      generation[start_transfer] <= start_generation;
    end
  end

endmodule
