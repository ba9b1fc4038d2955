// behavioural views of the kit cells that the RTL instantiates, for the cover build and the parser proof

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

module ICGx4_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

module OR2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule
