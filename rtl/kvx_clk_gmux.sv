module kvx_clk_gmux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  input  logic clear1,
  output logic clk_out,
  output logic clk1_active
);

  logic [1:0] sync0;
  logic [1:0] sync1;
  logic stopped0_n;
  logic stopped1_n;
  logic gated0;
  logic gated1;

  // select synchronizers, each side waits for the other to stop
  always_ff @(posedge clk0) begin
    sync0 <= {sync0[0], ~select & ~stopped1_n};
  end

  // clear1 turns the second side off without its clock, which may be parked at power-up
  always_ff @(posedge clk1 or posedge clear1) begin
    if (clear1) begin
      sync1 <= 2'b00;
    end else begin
      sync1 <= {sync1[0], select & ~stopped0_n};
    end
  end

  // these follow the gate latches, so the feedback shows a gated clock as stopped only after its last pulse has ended
  always_ff @(negedge clk0) begin
    stopped0_n <= sync0[1];
  end

  always_ff @(negedge clk1 or posedge clear1) begin
    if (clear1) begin
      stopped1_n <= 1'b0;
    end else begin
      stopped1_n <= sync1[1];
    end
  end

  ICGx1_ASAP7_75t_R u_gate0 (
    .ENA  (sync0[1]),
    .SE   (1'b0),
    .CLK  (clk0),
    .GCLK (gated0)
  );

  ICGx1_ASAP7_75t_R u_gate1 (
    .ENA  (sync1[1]),
    .SE   (1'b0),
    .CLK  (clk1),
    .GCLK (gated1)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (gated0),
    .B (gated1),
    .Y (clk_out)
  );

  assign clk1_active = stopped1_n;

endmodule
