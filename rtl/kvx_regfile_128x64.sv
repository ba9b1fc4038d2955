module kvx_regfile_128x64 (
  input  logic        wclk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        rclk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic macro_wclk;
  logic macro_rclk;

  // each side of the macro sees only the edges of its own accesses, in its own clock domain
  kvx_clk_gate u_write_gate (
    .clk         (wclk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_wclk)
  );

  kvx_clk_gate u_read_gate (
    .clk         (rclk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
