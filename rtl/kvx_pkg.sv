package kvx_pkg;

  // sizing
  localparam int OUTSTANDING = 64;
  localparam int OT_INDEX_W = $clog2(OUTSTANDING);
  localparam int SLOTS = 32;
  localparam int NOC_ADDR_W = 47;
  localparam int NOC_ID_W = 8;

  // header beat fields (rx_tdata of the first beat)
  localparam int HDR_SEQ_LSB = 0;
  localparam int HDR_INDEX_LSB = 16;
  localparam int HDR_BLOCK_LSB = 24;
  localparam int HDR_LAYER_LSB = 40;
  localparam int HDR_TRANSFER_LSB = 48;
  localparam int HDR_GENERATION_BIT = 52;
  localparam int HDR_CRC_LSB = 64;
  localparam int PAYLOAD_CRC_LSB = 96;

  typedef struct packed {
    logic [1:0]  transfer;
    logic        generation;
    logic [6:0]  layer;
    logic [9:0]  block;
    logic [7:0]  index;
    logic [15:0] seq;
  } chunk_desc_t;

  // retransmit report reasons
  localparam logic [2:0] REASON_PAYLOAD_CRC = 3'd0;
  localparam logic [2:0] REASON_HEADER_CRC = 3'd1;
  localparam logic [2:0] REASON_LENGTH = 3'd2;
  localparam logic [2:0] REASON_WINDOW = 3'd3;
  localparam logic [2:0] REASON_BUSY = 3'd4;
  localparam logic [2:0] REASON_LOOKUP = 3'd5;

  typedef struct packed {
    logic [2:0]  reason;
    logic [1:0]  transfer;
    logic [6:0]  layer;
    logic [15:0] seq;
    logic [15:0] base;
  } report_t;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_XFER_START = 12'h010;
  localparam logic [11:0] REG_XLAT_INDEX = 12'h020;
  localparam logic [11:0] REG_XLAT_ENTRY0 = 12'h024;
  localparam logic [11:0] REG_XLAT_ENTRY1 = 12'h028;
  localparam logic [11:0] REG_XLAT_COMMIT = 12'h02C;
  localparam logic [11:0] REG_EXPECT = 12'h030;
  localparam logic [11:0] REG_WINDOW_SELECT = 12'h040;
  localparam logic [11:0] REG_WINDOW_STATUS = 12'h044;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h050;
  localparam logic [11:0] REG_CNT_DUPLICATE = 12'h054;
  localparam logic [11:0] REG_CNT_REPORTED = 12'h058;
  localparam logic [11:0] REG_CNT_EVENTS = 12'h05C;
  localparam logic [11:0] REG_CNT_NOC_ERRORS = 12'h060;

  // STATUS[7:4], the definition of CNT_DUPLICATE in force
  localparam logic [3:0] STATUS_REVISION = 4'd1;

  localparam logic [31:0] BLOCK_ID = 32'h4B56_5831;

endpackage
