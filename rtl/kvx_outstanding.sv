module kvx_outstanding
  import kvx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  alloc_valid,
  input  logic [1:0]            alloc_transfer,
  input  logic [6:0]            alloc_layer,
  output logic                  alloc_available,
  output logic [OT_INDEX_W-1:0] alloc_index,

  input  logic                  noc_bvalid,
  input  logic                  noc_bready,
  // IDs above the table and the OKAY or EXOKAY distinction are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NOC_ID_W-1:0]   noc_bid,
  input  logic [1:0]            noc_bresp,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  response_valid,
  output logic [1:0]            response_transfer,
  output logic [6:0]            response_layer,
  output logic                  response_error,
  output logic                  stat_noc_error
);

  logic [OUTSTANDING-1:0]  busy;
  logic [OUTSTANDING-1:0]  busy_next;
  // every entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0]              table_transfer [OUTSTANDING];
  logic [6:0]              table_layer [OUTSTANDING];
  /* verilator lint_on MULTIDRIVEN */
  logic                    free_valid;
  logic [OT_INDEX_W-1:0]   free_index;
  logic [OUTSTANDING-1:0]  busy_freed;
  logic [OUTSTANDING-1:0]  busy_taken;
  logic                    freed_valid;
  logic [OT_INDEX_W-1:0]   freed_index;
  logic                    taken_valid;
  logic [OT_INDEX_W-1:0]   taken_index;
  logic                    second_valid;
  logic [OT_INDEX_W-1:0]   second_index;
  logic                    free_valid_next;
  logic [OT_INDEX_W-1:0]   free_index_next;
  logic                    response_taken;
  logic [OT_INDEX_W-1:0]   response_index;
  logic [OUTSTANDING-1:0]  response_select;
  logic                    response_failed;
  logic                    response_select_clk;
  logic                    response_index_clk;
  logic [OUTSTANDING-1:0]  entry_clk;

  // response input register, SLVERR and DECERR both set bit 1
  always_ff @(posedge clk) begin
    if (rst) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= noc_bvalid && noc_bready;
    end
  end

  // BVALID arrives late from the NoC, and is kept off the gate enables.
  kvx_clk_gate u_response_select_gate (
    .clk         (clk),
    .enable      (noc_bready),
    .test_enable (scan_en),
    .gated_clk   (response_select_clk)
  );

  kvx_clk_gate u_response_index_gate (
    .clk         (clk),
    .enable      (noc_bready),
    .test_enable (scan_en),
    .gated_clk   (response_index_clk)
  );

  always_ff @(posedge response_select_clk) begin
    if (noc_bvalid && noc_bready) begin
      response_select <= OUTSTANDING'(1) << noc_bid[OT_INDEX_W-1:0];
    end
  end

  always_ff @(posedge response_index_clk) begin
    if (noc_bvalid && noc_bready) begin
      response_index <= noc_bid[OT_INDEX_W-1:0];
      response_failed <= noc_bresp[1];
    end
  end

  // Lookup, in the stage that also addresses the readiness macro. The entry is selected by a
  // one-hot copy of the ID, so that the table read is a shallow AND-OR and no index bit drives
  // the selects of the whole table.
  always_comb begin
    response_transfer = '0;
    response_layer = '0;
    for (int i = 0; i < OUTSTANDING; i++) begin
      response_transfer |= table_transfer[i] & {2{response_select[i]}};
      response_layer |= table_layer[i] & {7{response_select[i]}};
    end
  end

  assign response_valid = response_taken;
  assign response_error = response_failed;
  assign stat_noc_error = response_taken && response_failed;

  // A response frees its entry for an allocation in the same cycle, which keeps the entry's
  // busy time to the write latency plus two cycles when no other entry is free.
  assign alloc_available = free_valid || response_taken;
  assign alloc_index = free_valid ? free_index : response_index;

  // Both outcomes of the allocation are computed from registered state, so that the AW
  // handshake, which arrives late from the NoC, only selects between them at the flops.
  always_comb begin
    busy_freed = busy & ~({OUTSTANDING{response_taken}} & response_select);
    busy_taken = busy_freed;
    busy_taken[alloc_index] = 1'b1;
  end

  // The register holds the lowest free entry, so a response only competes with it, and an
  // allocation takes it and leaves the next free entry above it. Only that search spans the
  // table, and it reads the busy register alone.
  always_comb begin
    second_valid = 1'b0;
    second_index = '0;
    for (int i = OUTSTANDING - 1; i >= 0; i--) begin
      if (!busy[i] && OT_INDEX_W'(i) != free_index) begin
        second_valid = 1'b1;
        second_index = OT_INDEX_W'(i);
      end
    end
  end

  assign freed_valid = free_valid || response_taken;
  assign freed_index = (!free_valid || response_taken && response_index < free_index) ? response_index : free_index;
  assign taken_valid = free_valid && (second_valid || response_taken);
  assign taken_index = (!second_valid || response_taken && response_index < second_index) ? response_index : second_index;

  assign busy_next = alloc_valid ? busy_taken : busy_freed;
  assign free_valid_next = alloc_valid ? taken_valid : freed_valid;
  assign free_index_next = alloc_valid ? taken_index : freed_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      free_valid <= 1'b1;
      free_index <= '0;
    end else begin
      busy <= busy_next;
      free_valid <= free_valid_next;
      free_index <= free_index_next;
    end
  end

  // An allocation takes either the free entry or the entry that its response frees. Each
  // entry's gate follows those two registers, which keeps the late AW handshake off it.
  for (genvar e = 0; e < OUTSTANDING; e++) begin : g_entry
    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (free_valid && free_index == OT_INDEX_W'(e)
                    || response_taken && response_index == OT_INDEX_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (alloc_valid && alloc_index == OT_INDEX_W'(e)) begin
        {table_transfer[e]} <= alloc_transfer;
        {table_layer[e]} <= alloc_layer;
      end
    end
  end

`ifndef SYNTHESIS
  logic                  lowest_valid;
  logic [OT_INDEX_W-1:0] lowest_index;
  logic                  reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    lowest_valid = 1'b0;
    lowest_index = '0;
    for (int i = OUTSTANDING - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        lowest_valid = 1'b1;
        lowest_index = OT_INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!reset_seen || free_valid == lowest_valid && (!lowest_valid || free_index == lowest_index))
        else $error("free index register differs from the lowest free entry");
      if (noc_bvalid && noc_bready) begin
        assert (noc_bid < NOC_ID_W'(OUTSTANDING))
          else $error("write response with an ID beyond the outstanding table");
      end
      if (response_taken) begin
        assert (busy[response_index])
          else $error("write response for an idle entry");
      end
      if (alloc_valid) begin
        assert (alloc_available);
        assert (!free_valid || !busy[alloc_index]);
      end
    end
  end
`endif

endmodule
