module kvx_admission_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  // depth must be a power of two, because the pointers wrap by overflow
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int SLICE_W = 64;
  localparam int SLICES = (WIDTH + SLICE_W - 1) / SLICE_W;

  // each entry is written on gated clocks of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [WIDTH-1:0]     entries [DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  // entries are reset so that the head never shows unknown fields
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic written;

    assign written = push && write_pointer == POINTER_W'(entry);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW = slice * SLICE_W;
      localparam int HIGH = (LOW + SLICE_W < WIDTH ? LOW + SLICE_W : WIDTH) - 1;

      logic gated_clk;

      kvx_clk_gate u_gate (
        .clk         (clk),
        .enable      (rst || written),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          {entries[entry][HIGH:LOW]} <= '0;
        end else begin
          {entries[entry][HIGH:LOW]} <= push_data[HIGH:LOW];
        end
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> count < COUNT_W'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);

endmodule
