module kvx_report_fifo
  import kvx_pkg::*;
(
  input  logic       clk_net,
  input  logic       rst_core_net,
  input  logic       scan_en,
  input  logic       decide,
  input  logic       push,
  input  report_t    push_report,
  output logic [2:0] write_ptr,
  output logic [2:0] read_ptr_net,

  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       net_ready,
  output logic       report_valid,
  input  logic       report_ready,
  output report_t    report
);

  localparam int DEPTH = 4;

  // only the net-side reasons are stored, and they carry no base
  typedef struct packed {
    logic [1:0]  reason;
    logic [1:0]  transfer;
    logic [6:0]  layer;
    logic [15:0] seq;
  } entry_t;

  // each entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  entry_t     storage [DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0] write_gray;
  logic [2:0] write_next;
  logic [2:0] read_gray_net;
  logic [2:0] write_gray_core;
  logic [2:0] write_ptr_core;
  logic [2:0] read_ptr;
  logic [2:0] read_next;
  logic [2:0] read_gray;
  logic       available;
  logic       load;
  entry_t     head;
  logic       report_clk;
  logic       unused_reason_msb;
  logic [15:0] unused_base;

  // net side
  assign write_next = write_ptr + 3'd1;

  // push is a failed chunk check, so each entry gate opens on the decision cycle
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = decide & (write_ptr[1:0] == 2'(entry));

    kvx_clk_gate u_gate (
      .clk         (clk_net),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The braces keep the array out of memory inference, which takes write ports on one clock only.
    always_ff @(posedge entry_clk) begin
      if (push && write_ptr[1:0] == 2'(entry)) begin
        {storage[entry]} <= entry_t'{reason: push_report.reason[1:0], transfer: push_report.transfer,
                                     layer: push_report.layer, seq: push_report.seq};
      end
    end
  end

  always_ff @(posedge clk_net) begin
    if (rst_core_net) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  assign unused_reason_msb = push_report.reason[2];
  assign unused_base = push_report.base;

  kvx_sync #(.WIDTH(3)) u_read_sync (
    .clk (clk_net),
    .rst (rst_core_net),
    .d   (read_gray),
    .q   (read_gray_net)
  );

  assign read_ptr_net = {read_gray_net[2], read_gray_net[2] ^ read_gray_net[1], ^read_gray_net};

  // core side
  kvx_sync #(.WIDTH(3)) u_write_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign write_ptr_core = {write_gray_core[2], write_gray_core[2] ^ write_gray_core[1], ^write_gray_core};
  assign available = net_ready & (read_ptr != write_ptr_core);
  assign load = available & (~report_valid | report_ready);
  assign read_next = read_ptr + 3'd1;
  assign head = storage[read_ptr[1:0]];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_ptr <= '0;
      read_gray <= '0;
      report_valid <= 1'b0;
    end else begin
      if (load) begin
        read_ptr <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      if (load) begin
        report_valid <= 1'b1;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  // open whenever a report waits, since report_ready only selects the load
  kvx_clk_gate u_report_gate (
    .clk         (clk_core),
    .enable      (available),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (load) begin
      report <= '{reason: {1'b0, head.reason}, transfer: head.transfer, layer: head.layer, seq: head.seq, base: 16'd0};
    end
  end

  // gray pointers move by one bit at a time
  assert property (@(posedge clk_net) disable iff (rst_core_net !== 1'b0) $past(rst_core_net) === 1'b0 |-> $onehot0(write_gray ^ $past(write_gray)));
  assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) $past(rst_core) === 1'b0 |-> $onehot0(read_gray ^ $past(read_gray)));

endmodule
