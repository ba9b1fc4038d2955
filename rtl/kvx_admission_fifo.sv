module kvx_admission_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  // depth must be a power of two, because the pointers wrap by overflow
  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entries [DEPTH];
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
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entries[entry] <= '0;
      end
    end else if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> count < COUNT_W'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> head_valid);

endmodule
