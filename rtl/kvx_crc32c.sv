module kvx_crc32c #(
  parameter int WIDTH = 512
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  // reflected polynomial 0x1EDC6F41, bits taken in stream order, least significant bit of each byte first
  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;
  localparam int TERMS = WIDTH + 32;

  typedef logic [TERMS-1:0] term_mask_t;

  // the serial update run on masks gives each output bit as the xor of a fixed set of inputs,
  // so every bit becomes one balanced xor tree instead of a chain of WIDTH steps
  function automatic term_mask_t [31:0] update_matrix();
    term_mask_t [31:0] state;
    term_mask_t feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = term_mask_t'(1) << (WIDTH + i);
    end
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      feedback = state[0] ^ (term_mask_t'(1) << bit_index);
      for (int i = 0; i < 31; i++) begin
        state[i] = state[i + 1] ^ (POLYNOMIAL[i] ? feedback : '0);
      end
      state[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    return state;
  endfunction

  localparam term_mask_t [31:0] MATRIX = update_matrix();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_out[i] = ^({crc_in, data} & MATRIX[i]);
    end
  end

endmodule
