module kvx_outstanding
  import kvx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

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
  logic [1:0]              table_transfer [OUTSTANDING];
  logic [6:0]              table_layer [OUTSTANDING];
  logic                    free_valid;
  logic [OT_INDEX_W-1:0]   free_index;
  logic                    free_valid_next;
  logic [OT_INDEX_W-1:0]   free_index_next;
  logic                    response_taken;
  logic [OT_INDEX_W-1:0]   response_index;
  logic                    response_failed;

  // response input register, SLVERR and DECERR both set bit 1
  always_ff @(posedge clk) begin
    if (rst) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= noc_bvalid && noc_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (noc_bvalid && noc_bready) begin
      response_index <= noc_bid[OT_INDEX_W-1:0];
      response_failed <= noc_bresp[1];
    end
  end

  // lookup, in the stage that also addresses the readiness macro
  assign response_valid = response_taken;
  assign response_transfer = table_transfer[response_index];
  assign response_layer = table_layer[response_index];
  assign response_error = response_failed;
  assign stat_noc_error = response_taken && response_failed;

  // A response frees its entry for an allocation in the same cycle, which keeps the entry's
  // busy time to the write latency plus two cycles when no other entry is free.
  assign alloc_available = free_valid || response_taken;
  assign alloc_index = free_valid ? free_index : response_index;

  always_comb begin
    busy_next = busy;
    if (response_taken) begin
      busy_next[response_index] = 1'b0;
    end
    if (alloc_valid) begin
      busy_next[alloc_index] = 1'b1;
    end
  end

  always_comb begin
    free_valid_next = 1'b0;
    free_index_next = '0;
    for (int i = OUTSTANDING - 1; i >= 0; i--) begin
      if (!busy_next[i]) begin
        free_valid_next = 1'b1;
        free_index_next = OT_INDEX_W'(i);
      end
    end
  end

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

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      table_transfer[alloc_index] <= alloc_transfer;
      table_layer[alloc_index] <= alloc_layer;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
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
