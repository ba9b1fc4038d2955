module kvx_write_master
  import kvx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  decision_valid,
  output logic                  decision_ready,
  input  logic                  decision_accept,
  input  logic [4:0]            decision_slot,
  input  logic [NOC_ADDR_W-1:0] decision_addr,
  input  logic [1:0]            decision_transfer,
  input  logic [6:0]            decision_layer,
  output logic                  accept_valid,

  input  logic                  alloc_available,
  input  logic [OT_INDEX_W-1:0] alloc_index,
  output logic                  alloc_valid,
  output logic [1:0]            alloc_transfer,
  output logic [6:0]            alloc_layer,

  output logic                  landing_read_enable,
  output logic [6:0]            landing_read_row,
  input  logic [511:0]          landing_read_data,
  output logic                  landing_release,

  output logic                  noc_awvalid,
  input  logic                  noc_awready,
  output logic [NOC_ID_W-1:0]   noc_awid,
  output logic [NOC_ADDR_W-1:0] noc_awaddr,
  output logic                  noc_wvalid,
  input  logic                  noc_wready,
  output logic [511:0]          noc_wdata,
  output logic                  noc_wlast
);

  localparam int AW_QUEUE = 2;
  localparam int AW_RING = 4;
  localparam int READ_QUEUE = 4;
  localparam int RELEASE_QUEUE = 16;
  localparam int BEAT_ENTRIES = 5;

  // A beat holds its credit from the read decision until the cycle after its W handshake,
  // six cycles in all, so six credits keep one beat a cycle. The output register and the
  // buffer hold all six when WREADY stays low.
  localparam int BEAT_CREDITS = BEAT_ENTRIES + 1;

  typedef struct packed {
    logic [1:0]            transfer;
    logic [6:0]            layer;
    logic [NOC_ADDR_W-1:0] addr;
  } address_t;

  logic                              take;
  logic                              take_accept;
  address_t                          take_address;

  logic [$clog2(AW_QUEUE + 1):0]     aw_count;
  // every entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  address_t                          aw_ring [AW_RING];
  /* verilator lint_on MULTIDRIVEN */
  logic [$clog2(AW_RING)-1:0]        aw_write;
  logic [$clog2(AW_RING)-1:0]        aw_read;
  logic                              aw_waiting;
  logic                              aw_output_free;
  logic                              aw_load;
  logic [AW_RING-1:0]                aw_ring_clk;
  logic                              aw_output_clk;

  logic [4:0]                        read_slot [READ_QUEUE];
  logic [$clog2(READ_QUEUE)-1:0]     read_head;
  logic [$clog2(READ_QUEUE)-1:0]     read_tail;
  logic [$clog2(READ_QUEUE):0]       read_count;
  logic [1:0]                        read_beat;
  logic                              read_issue;
  logic                              read_pop;
  logic [$clog2(BEAT_CREDITS):0]     beats_in_flight;
  logic                              read_last;
  logic                              macro_valid;
  logic                              macro_last;
  logic                              beat_valid;
  logic                              beat_last;
  logic [511:0]                      beat_data;
  logic                              read_row_clk;

  logic [RELEASE_QUEUE-1:0]          release_accept;
  logic [$clog2(RELEASE_QUEUE)-1:0]  release_head;
  logic [$clog2(RELEASE_QUEUE)-1:0]  release_tail;
  logic [$clog2(RELEASE_QUEUE):0]    release_count;
  logic [$clog2(RELEASE_QUEUE):0]    bursts_written;
  logic                              release_now;
  logic                              burst_end;

  // decision intake
  assign decision_ready = release_count < ($clog2(RELEASE_QUEUE) + 1)'(RELEASE_QUEUE)
                          && (!decision_accept
                              || (read_count < ($clog2(READ_QUEUE) + 1)'(READ_QUEUE)
                                  && aw_count < ($clog2(AW_QUEUE + 1) + 1)'(AW_QUEUE + 1)));
  assign take = decision_valid && decision_ready;
  assign take_accept = take && decision_accept;
  assign accept_valid = take_accept;
  assign take_address.transfer = decision_transfer;
  assign take_address.layer = decision_layer;
  assign take_address.addr = decision_addr;

  // Address channel. Every address is written into a ring, and the output register takes
  // the oldest one with an outstanding entry. A chunk is taken, and its W beats read, before
  // an entry is free, so the W stream runs on while the first entry of the table is reused.
  assign aw_output_free = !noc_awvalid || noc_awready;
  assign aw_waiting = aw_write != aw_read;
  assign aw_load = aw_output_free && aw_waiting && alloc_available;
  assign alloc_valid = aw_load;
  assign alloc_transfer = aw_ring[aw_read].transfer;
  assign alloc_layer = aw_ring[aw_read].layer;

  // ring entries, open for any decision at the write position
  for (genvar e = 0; e < AW_RING; e++) begin : g_aw_ring
    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (decision_valid && aw_write == ($clog2(AW_RING))'(e)),
      .test_enable (scan_en),
      .gated_clk   (aw_ring_clk[e])
    );

    always_ff @(posedge aw_ring_clk[e]) begin
      if (take_accept && aw_write == ($clog2(AW_RING))'(e)) begin
        {aw_ring[e]} <= take_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_awvalid <= 1'b0;
      aw_write <= '0;
      aw_read <= '0;
      aw_count <= '0;
    end else begin
      aw_count <= aw_count + ($clog2(AW_QUEUE + 1) + 1)'(take_accept)
                  - ($clog2(AW_QUEUE + 1) + 1)'(noc_awvalid && noc_awready);
      if (take_accept) begin
        aw_write <= aw_write + 1'b1;
      end
      if (aw_load) begin
        noc_awvalid <= 1'b1;
        aw_read <= aw_read + 1'b1;
      end else if (aw_output_free) begin
        noc_awvalid <= 1'b0;
      end
    end
  end

  // address register, open while an address waits for an entry
  kvx_clk_gate u_aw_output_gate (
    .clk         (clk),
    .enable      (rst || aw_waiting && alloc_available),
    .test_enable (scan_en),
    .gated_clk   (aw_output_clk)
  );

  always_ff @(posedge aw_output_clk) begin
    if (rst) begin
      noc_awid <= '0;
      noc_awaddr <= '0;
    end else if (aw_load) begin
      noc_awid <= NOC_ID_W'(alloc_index);
      noc_awaddr <= aw_ring[aw_read].addr;
    end
  end

  // landing reads, one row a cycle while credits last
  assign read_issue = read_count != '0 && beats_in_flight < ($clog2(BEAT_CREDITS) + 1)'(BEAT_CREDITS);
  assign read_pop = read_issue && read_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_beat <= '0;
      read_head <= '0;
      read_tail <= '0;
    end else begin
      if (read_issue) begin
        read_beat <= read_beat + 1'b1;
      end
      if (read_pop) begin
        read_head <= read_head + 1'b1;
      end
      if (take_accept) begin
        read_tail <= read_tail + 1'b1;
      end
      read_count <= read_count + ($clog2(READ_QUEUE) + 1)'(take_accept)
                    - ($clog2(READ_QUEUE) + 1)'(read_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (take_accept) begin
      read_slot[read_tail] <= decision_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_in_flight <= '0;
    end else begin
      beats_in_flight <= beats_in_flight + ($clog2(BEAT_CREDITS) + 1)'(read_issue)
                         - ($clog2(BEAT_CREDITS) + 1)'(noc_wvalid && noc_wready);
    end
  end

  // enable and row drive the landing macros directly
  always_ff @(posedge clk) begin
    if (rst) begin
      landing_read_enable <= 1'b0;
    end else begin
      landing_read_enable <= read_issue;
    end
  end

  kvx_clk_gate u_read_row_gate (
    .clk         (clk),
    .enable      (rst || read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_row_clk)
  );

  always_ff @(posedge read_row_clk) begin
    if (rst) begin
      landing_read_row <= '0;
      read_last <= 1'b0;
    end else begin
      landing_read_row <= {read_slot[read_head], read_beat};
      read_last <= read_beat == 2'd3;
    end
  end

  // read register
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      macro_last <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      macro_valid <= landing_read_enable;
      macro_last <= read_last;
      beat_valid <= macro_valid;
      beat_last <= macro_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= landing_read_data;
  end

  kvx_beat_buffer #(
    .DEPTH (BEAT_ENTRIES)
  ) u_beat_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (beat_valid),
    .push_data  (beat_data),
    .push_last  (beat_last),
    .noc_wvalid (noc_wvalid),
    .noc_wready (noc_wready),
    .noc_wdata  (noc_wdata),
    .noc_wlast  (noc_wlast)
  );

  // landing slots are freed in decision order
  assign burst_end = noc_wvalid && noc_wready && noc_wlast;
  assign release_now = release_count != '0 && (!release_accept[release_head] || bursts_written != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= '0;
      release_head <= '0;
      release_tail <= '0;
      bursts_written <= '0;
      landing_release <= 1'b0;
    end else begin
      landing_release <= release_now;
      if (release_now) begin
        release_head <= release_head + 1'b1;
      end
      if (take) begin
        release_tail <= release_tail + 1'b1;
      end
      release_count <= release_count + ($clog2(RELEASE_QUEUE) + 1)'(take)
                       - ($clog2(RELEASE_QUEUE) + 1)'(release_now);
      bursts_written <= bursts_written + ($clog2(RELEASE_QUEUE) + 1)'(burst_end)
                        - ($clog2(RELEASE_QUEUE) + 1)'(release_now && release_accept[release_head]);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      release_accept[release_tail] <= decision_accept;
    end
  end

`ifndef SYNTHESIS
  logic                       aw_stalled;
  logic [NOC_ID_W+NOC_ADDR_W-1:0] aw_stalled_address;
  logic [$clog2(AW_RING)-1:0] aw_stored;

  assign aw_stored = aw_write - aw_read;

  always_ff @(posedge clk) begin
    aw_stalled <= !rst && noc_awvalid && !noc_awready;
    aw_stalled_address <= {noc_awid, noc_awaddr};
    if (!rst) begin
      assert (!aw_stalled || noc_awvalid && {noc_awid, noc_awaddr} == aw_stalled_address)
        else $error("AW changed while stalled");
      assert (beats_in_flight <= ($clog2(BEAT_CREDITS) + 1)'(BEAT_CREDITS));
      assert (aw_count == ($clog2(AW_QUEUE + 1) + 1)'(noc_awvalid) + ($clog2(AW_QUEUE + 1) + 1)'(aw_stored));
      assert (aw_count <= ($clog2(AW_QUEUE + 1) + 1)'(AW_QUEUE + 1));
      assert (bursts_written <= release_count);
    end
  end
`endif

endmodule
