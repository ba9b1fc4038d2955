module kvx_beat_buffer #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [511:0] push_data,
  input  logic         push_last,

  output logic         noc_wvalid,
  input  logic         noc_wready,
  // written slice by slice, each on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  output logic [511:0] noc_wdata,
  /* verilator lint_on MULTIDRIVEN */
  output logic         noc_wlast
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int SLICES = 512 / 64;

  // written slice by slice, each on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [511:0]         entry_data [DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [DEPTH-1:0]     entry_last;
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W-1:0]   read_index;
  logic [INDEX_W:0]     stored;
  logic                 output_load;
  logic [DEPTH-1:0]     entry_write;
  logic [SLICES-1:0]    entry_clk [DEPTH];
  logic [SLICES-1:0]    output_clk;

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Every beat passes one entry here between the read register and the output register,
  // so that the wide path across the die has a full cycle of its own.
  assign output_load = stored != '0 && (!noc_wvalid || noc_wready);

  // entries, one gate per 64-bit slice
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = push_valid && write_index == INDEX_W'(e);

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      kvx_clk_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e][s])
      );

      always_ff @(posedge entry_clk[e][s]) begin
        {entry_data[e][64*s +: 64]} <= push_data[64*s +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_last[write_index] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      if (push_valid) begin
        write_index <= advance(write_index);
      end
      if (output_load) begin
        read_index <= advance(read_index);
      end
      stored <= stored + (INDEX_W + 1)'(push_valid) - (INDEX_W + 1)'(output_load);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      noc_wvalid <= 1'b0;
      noc_wlast <= 1'b0;
    end else if (output_load) begin
      noc_wvalid <= 1'b1;
      noc_wlast <= entry_last[read_index];
    end else if (noc_wready) begin
      noc_wvalid <= 1'b0;
    end
  end

  // output slices, open whenever a beat is stored
  for (genvar s = 0; s < SLICES; s++) begin : g_output
    kvx_clk_gate u_gate (
      .clk         (clk),
      .enable      (stored != '0),
      .test_enable (scan_en),
      .gated_clk   (output_clk[s])
    );

    always_ff @(posedge output_clk[s]) begin
      if (output_load) begin
        noc_wdata[64*s +: 64] <= entry_data[read_index][64*s +: 64];
      end
    end
  end

`ifndef SYNTHESIS
  logic         stalled;
  logic [511:0] stalled_data;
  logic         stalled_last;

  always_ff @(posedge clk) begin
    stalled <= !rst && noc_wvalid && !noc_wready;
    stalled_data <= noc_wdata;
    stalled_last <= noc_wlast;
    if (!rst) begin
      assert (!push_valid || stored < (INDEX_W + 1)'(DEPTH) || output_load)
        else $error("W beat buffer overflow");
      assert (!stalled || noc_wvalid && noc_wdata == stalled_data && noc_wlast == stalled_last)
        else $error("W beat changed while stalled");
    end
  end
`endif

endmodule
