module kvx_clk_gmux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  input  logic clear1,
  output logic clk_out,
  output logic clk1_active
);

  logic claim0_next;
  logic claim0;
  logic confirm0;
  logic enable0;
  logic busy0;
  logic claim1_next;
  logic claim1;
  logic confirm1;
  logic enable1;
  logic busy1;
  logic running1;
  logic gated0;
  logic gated1;

  // A side claims the output only while the other side is not busy. Busy is one flop that is set
  // with the claim and cleared a cycle after the gate has closed, so a claim still on its way to
  // the gate is seen, and a select that changes back in mid-switch cannot open both gates. Two
  // claims made at nearly the same edge, or a busy flop that resolves apart from its claim flop,
  // are caught by a second look one edge after the claim, in which a side gives way.
  assign claim0_next = ~select & ~busy1;

  always_ff @(posedge clk0) begin
    claim0 <= claim0_next;
    confirm0 <= claim0 & ~busy1;
    enable0 <= confirm0;
    busy0 <= claim0_next | claim0 | confirm0 | enable0;
  end

  // clear1 turns the second side off without its clock, which may be parked at power-up
  assign claim1_next = select & ~busy0;

  always_ff @(posedge clk1 or posedge clear1) begin
    if (clear1) begin
      claim1 <= 1'b0;
      confirm1 <= 1'b0;
      enable1 <= 1'b0;
      busy1 <= 1'b0;
    end else begin
      claim1 <= claim1_next;
      confirm1 <= claim1 & ~busy0;
      enable1 <= confirm1;
      busy1 <= claim1_next | claim1 | confirm1 | enable1;
    end
  end

  // follows the gate latch, so the second clock counts as running from its first whole pulse
  always_ff @(negedge clk1 or posedge clear1) begin
    if (clear1) begin
      running1 <= 1'b0;
    end else begin
      running1 <= enable1;
    end
  end

  ICGx1_ASAP7_75t_R u_gate0 (
    .ENA  (enable0),
    .SE   (1'b0),
    .CLK  (clk0),
    .GCLK (gated0)
  );

  ICGx1_ASAP7_75t_R u_gate1 (
    .ENA  (enable1),
    .SE   (1'b0),
    .CLK  (clk1),
    .GCLK (gated1)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (gated0),
    .B (gated1),
    .Y (clk_out)
  );

  assign clk1_active = running1;

endmodule
