package kvx_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANDING_SLOTS = 32;
  localparam int CHUNK_BYTES = 256;

  // injected faults
  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_HEADER = 3'd1;
  localparam logic [2:0] FAULT_PAYLOAD = 3'd2;
  localparam logic [2:0] FAULT_SHORT = 3'd3;
  localparam logic [2:0] FAULT_LONG = 3'd4;

  // speed changes that the MAC model can be asked for
  localparam int SWITCH_BETWEEN_CHUNKS = 1;
  localparam int SWITCH_ON_BEAT = 2;
  localparam int SWITCH_WAITING_HEADER = 3;

  // report reasons
  localparam logic [2:0] RTX_PAYLOAD_CRC = 3'd0;
  localparam logic [2:0] RTX_HEADER_CRC = 3'd1;
  localparam logic [2:0] RTX_LENGTH = 3'd2;
  localparam logic [2:0] RTX_WINDOW = 3'd3;
  localparam logic [2:0] RTX_BUSY = 3'd4;
  localparam logic [2:0] RTX_LOOKUP = 3'd5;

  // chunk as the sender builds it
  typedef struct packed {
    logic [1:0]  transfer;
    logic        generation;
    logic [6:0]  layer;
    logic [9:0]  block;
    logic [7:0]  index;
    logic [15:0] seq;
    logic [31:0] key;
    logic [2:0]  fault;
    logic [11:0] fault_arg;
  } chunk_t;

  typedef struct packed {
    logic [2:0]  reason;
    logic [1:0]  transfer;
    logic [6:0]  layer;
    logic [15:0] seq;
    logic [15:0] base;
  } rtx_t;

  typedef struct packed {
    logic [1:0] transfer;
    logic [6:0] layer;
    logic       error;
  } evt_t;

  // run state shared by the bench modules
  int errors = 0;
  longint core_cycle = 0;
  bit checking = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string report_text(rtx_t report);
    return $sformatf("reason %0d transfer %0d layer %0d sequence %0d base %0d", report.reason,
                     report.transfer, report.layer, report.seq, report.base);
  endfunction

  // each field that differs, with the value expected
  function automatic string report_difference(rtx_t report, rtx_t expected);
    string text;
    text = "";
    if (report.reason !== expected.reason) begin
      text = {text, $sformatf(", reason %0d (expected %0d)", report.reason, expected.reason)};
    end
    if (report.transfer !== expected.transfer) begin
      text = {text, $sformatf(", transfer %0d (expected %0d)", report.transfer, expected.transfer)};
    end
    if (report.layer !== expected.layer) begin
      text = {text, $sformatf(", layer %0d (expected %0d)", report.layer, expected.layer)};
    end
    if (report.seq !== expected.seq) begin
      text = {text, $sformatf(", sequence 0x%h (expected 0x%h)", report.seq, expected.seq)};
    end
    if (report.base !== expected.base) begin
      text = {text, $sformatf(", base 0x%h (expected 0x%h)", report.base, expected.base)};
    end
    if (text.len() == 0) return "no field";
    return text.substr(2, text.len() - 1);
  endfunction

  function automatic string event_text(evt_t item);
    return $sformatf("transfer %0d layer %0d error %0d", item.transfer, item.layer, item.error);
  endfunction

  // CRC-32C, reflected polynomial 0x82F63B78
  logic [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_table_build();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] crc;
      crc = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
      end
      crc_table[value] = crc;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] data);
    if (!crc_table_ready) crc_table_build();
    return (crc >> 8) ^ crc_table[(crc[7:0] ^ data)];
  endfunction

  // running CRC over the bytes of a beat, byte 0 first
  function automatic logic [31:0] crc32c_beat(logic [31:0] crc, logic [511:0] beat, int bytes);
    for (int i = 0; i < bytes; i++) begin
      crc = crc32c_byte(crc, beat[8*i +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32c_string(string text);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc32c_byte(crc, text[i]);
    end
    return ~crc;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] chunk_key(logic [1:0] transfer, logic generation, logic [6:0] layer,
                                            logic [15:0] seq, logic [7:0] salt);
    logic [63:0] value;
    value = mix64({30'd0, salt, transfer, generation, layer, seq});
    return value[31:0];
  endfunction

  function automatic logic [511:0] payload_beat(logic [31:0] key, int beat);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = mix64({key, 16'd0, 8'(beat), 8'(word)});
    end
    return data;
  endfunction

  function automatic logic [31:0] payload_crc(logic [31:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 4; beat++) begin
      crc = crc32c_beat(crc, payload_beat(key, beat), 64);
    end
    return ~crc;
  endfunction

  // Bits that the parser ignores get values from the key, so that a chunk and its resend carry
  // the same beats and a parser that reads them is caught.
  function automatic logic [511:0] header_beat(chunk_t chunk);
    logic [511:0] header;
    logic [63:0] filler;
    filler = mix64({chunk.key, 32'h4845_4144});
    for (int word = 2; word < 8; word++) begin
      header[64*word +: 64] = mix64({chunk.key, 24'h0, 8'(word)});
    end
    header[63:0] = '0;
    header[15:0] = chunk.seq;
    header[23:16] = chunk.index;
    header[33:24] = chunk.block;
    header[39:34] = filler[5:0];
    header[46:40] = chunk.layer;
    header[47] = filler[6];
    header[49:48] = chunk.transfer;
    header[51:50] = filler[8:7];
    header[52] = chunk.generation;
    header[63:53] = filler[19:9];
    header[95:64] = ~crc32c_beat(32'hFFFFFFFF, header, 8);
    header[127:96] = payload_crc(chunk.key);
    return header;
  endfunction

  // beats of a chunk as they go on the stream, with its fault applied
  function automatic int chunk_beats(chunk_t chunk, output logic [511:0] beats [6], output logic lasts [6]);
    int count;
    int arg;
    count = 5;
    arg = int'(chunk.fault_arg);
    beats[0] = header_beat(chunk);
    for (int beat = 0; beat < 4; beat++) beats[beat + 1] = payload_beat(chunk.key, beat);
    beats[5] = {8{mix64({chunk.key, 32'h4C4F_4E47})}};
    case (chunk.fault)
      FAULT_HEADER: beats[0][arg % 96] = ~beats[0][arg % 96];
      FAULT_PAYLOAD: begin
        if (arg < 2048) beats[1 + arg / 512][arg % 512] = ~beats[1 + arg / 512][arg % 512];
        else beats[0][96 + arg % 32] = ~beats[0][96 + arg % 32];
      end
      FAULT_SHORT: count = (arg >= 1 && arg <= 4) ? arg : 1;
      FAULT_LONG: count = 6;
      default: ;
    endcase
    for (int beat = 0; beat < 6; beat++) lasts[beat] = (beat == count - 1);
    return count;
  endfunction

endpackage
