package fau_pkg;

  // stream geometry
  localparam int LANES = 8;
  localparam int SYMBOL_WIDTH = 16;
  localparam int SYMBOLS_PER_WORD = 8;
  localparam int WORD_WIDTH = SYMBOL_WIDTH * SYMBOLS_PER_WORD;
  localparam int OFFSET_WIDTH = 3;
  localparam int BLOCK_WORDS = 64;
  localparam int COUNT_WIDTH = 14;

  // marker and token
  localparam int SYNC_WIDTH = 40;
  localparam int TOKEN_WIDTH = 24;
  localparam int TYPE_WIDTH = 4;
  localparam int DESCRIPTOR_WIDTH = 11;
  localparam int SEQ_WIDTH = 8;
  localparam int LANE_WIDTH = 3;
  localparam int CRC_WIDTH = 5;

  localparam logic [SYNC_WIDTH-1:0] SYNC_WORD = 40'hF6_28D3_A15C;

  localparam logic [TYPE_WIDTH-1:0] TYPE_BLOCK = 4'h1;
  localparam logic [TYPE_WIDTH-1:0] TYPE_FRAME = 4'h9;

  localparam logic [CRC_WIDTH-1:0] CRC_PRESET = 5'b11111;
  localparam logic [CRC_WIDTH-1:0] CRC_POLY = 5'b00101;

  // pilot correlator
  localparam int PILOT_PERIOD = 64;
  localparam int PHASE_WIDTH = 6;
  localparam int SCORE_WIDTH = 8;
  localparam logic [SYMBOL_WIDTH-1:0] PILOT_SYMBOL_DEFAULT = 16'h5A5A;
  localparam logic [SCORE_WIDTH-1:0] PILOT_THRESHOLD_DEFAULT = 8'd96;

  // final crc register, descriptor bit 0 first
  function automatic logic [CRC_WIDTH-1:0] crc5_register(input logic [DESCRIPTOR_WIDTH-1:0] descriptor);
    logic [CRC_WIDTH-1:0] crc;
    logic feedback;
    crc = CRC_PRESET;
    for (int i = 0; i < DESCRIPTOR_WIDTH; i++) begin
      feedback = crc[CRC_WIDTH-1] ^ descriptor[i];
      crc = {crc[CRC_WIDTH-2:0], 1'b0} ^ (feedback ? CRC_POLY : '0);
    end
    return crc;
  endfunction

  // crc field as placed in token bits 23:19 (complemented, msb first in time)
  function automatic logic [CRC_WIDTH-1:0] crc5_field(input logic [DESCRIPTOR_WIDTH-1:0] descriptor);
    logic [CRC_WIDTH-1:0] crc;
    logic [CRC_WIDTH-1:0] field;
    crc = crc5_register(descriptor);
    for (int i = 0; i < CRC_WIDTH; i++) begin
      field[i] = ~crc[CRC_WIDTH-1-i];
    end
    return field;
  endfunction

endpackage
