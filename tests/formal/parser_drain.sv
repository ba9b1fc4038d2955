module kvx_parser_drain (
  input logic       clk,
  input logic       rst_net,
  input logic       stream_reset,
  input logic [1:0] switch_state,
  input logic       accept,
  input logic       rx_tlast,
  input logic [2:0] beat_count,
  input logic [1:0] open_chunks,
  input logic       decide
);

  logic [2:0] open_with_header;
  logic       started = 1'b0;
  logic       in_scope;

  assign open_with_header = {1'b0, open_chunks} + {2'b0, beat_count == 3'd0};

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst_net);
    end
  end

  // the reset case is kept only to show the check failing on the state that the mutant can reach
`ifdef WITH_RESET
  assign in_scope = 1'b1;
`else
  assign in_scope = !stream_reset;
`endif

  // In the drain state of a rate switch, the outcome for a last beat counts at most one open chunk, or two
  // in the cycle in which the older one is decided. A core reset masks that decision in its first cycle.
  always @(posedge clk) begin
    if (started && in_scope && !rst_net && switch_state == 2'd1 && accept && rx_tlast) begin
      assert (open_with_header < 3'd2 || open_with_header == 3'd2 && decide);
    end
  end

endmodule

bind kvx_parser kvx_parser_drain u_drain (
  .clk          (clk),
  .rst_net      (rst_net),
  .stream_reset (stream_reset),
  .switch_state (switch_state),
  .accept       (accept),
  .rx_tlast     (rx_tlast),
  .beat_count   (beat_count),
  .open_chunks  (open_chunks),
  .decide       (decide)
);
