module kvx_crc32c #(
  parameter int WIDTH = 512
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  // reflected polynomial 0x1EDC6F41, bits taken in stream order, least significant bit of each byte first
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  always_comb begin
    crc_out = crc_in;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      crc_out = (crc_out >> 1) ^ (POLYNOMIAL & {32{crc_out[0] ^ data[bit_index]}});
    end
  end

endmodule
