module kvx_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_async,
  output logic rst
);

  logic sync_meta;
  logic sync_out;
  logic [1:0] delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b1;
      sync_out <= 1'b1;
    end else begin
      sync_meta <= 1'b0;
      sync_out <= sync_meta;
    end
  end

  // plain flops so that assertion is timed like release
  always_ff @(posedge clk) begin
    delay <= {delay[0], sync_out};
  end

  assign rst_async = sync_out;
  assign rst = delay[1];

endmodule
