// Daloa-RXPCS constants
package rxpcs_pkg;

  // channels and bus widths
  localparam int CHANNELS = 8;
  localparam int SERDES_WIDTH = 32;
  localparam int WORD_WIDTH = 128;
  localparam int BEAT_WIDTH = 256;

  // codeword format
  localparam int BLOCKS = 56;
  localparam int BLOCK_BITS = 257;
  localparam int CRC_BITS = 40;
  localparam int PARITY_WORDS = 21;
  localparam int CODEWORD_BITS = 17120;
  localparam int CODEWORD_WORDS = 134;
  localparam int CODEWORD_BEATS = 67;
  localparam int PAYLOAD_ROWS = 57;
  localparam int PAYLOAD_WORDS = 113;

  // line order of the words: blocks, then word 0 and 1, then parity words 1 to 20
  localparam int FIRST_LINE_WORD = 2;
  localparam int LAST_LINE_WORD = 133;

  // burst delimiters, bit 0 first on the line
  localparam logic [63:0] START_DELIMITER = 64'h804C_25D6_4AFF_DCD1;
  localparam logic [63:0] END_DELIMITER = 64'h0321_97DF_17D7_B260;

  // CRC-40: x^40 + x^26 + x^23 + x^17 + x^3 + 1
  localparam logic [39:0] CRC_POLY = 40'h00_0482_0009;

  // crossing FIFO depth, 4 to 12
  localparam int FIFO_DEPTH = 12;

  // clock periods in ps, the MAC clock 1% slow for its tolerance
  localparam int CORE_PERIOD_PS = 1000;
  localparam int MAC_SLOW_PS_25G = (2560 * 101 + 99) / 100;
  localparam int MAC_SLOW_PS_10G = (6400 * 101 + 99) / 100;

  // Shadow load in core cycles, the longer of two spans less the two cycles from a grant to its
  // shadow load. Grants one payload's MAC time apart (four MAC words a block) keep the MAC from
  // falling behind. The last row span runs from a payload's landing to the end of the SRAM's last
  // read of it, on the reader's side with the egress FIFO full.
  localparam int GRANT_CYCLES = 2;
  localparam int PAYLOAD_PS_25G = 4 * BLOCKS * MAC_SLOW_PS_25G;
  localparam int PAYLOAD_PS_10G = 4 * BLOCKS * MAC_SLOW_PS_10G;

  // landing to release: rows after the first, reads paused for pair writes, CRC and release
  localparam int READ_PAUSES = 7;
  localparam int RELEASE_CYCLES = PAYLOAD_ROWS - 1 + READ_PAUSES + 2;

  // release to the FIFO write pointer: row register, SRAM, output, north-edge and pointer registers
  localparam int EGRESS_WRITE_CYCLES = 5;

  // Pointer into the MAC domain: first capture, second flop and empty flag. Then two MAC cycles for
  // each word after the header, up to the one that frees room for the last word.
  localparam int EGRESS_SYNC_MAC_CYCLES = 3;
  localparam int FREED_WORD_MAC_CYCLES = 2 * (PAYLOAD_WORDS - 1 - FIFO_DEPTH);

  // pointer back into the core: first capture, second flop, ready register and the last row's read
  localparam int LAST_READ_CYCLES = 4;

  localparam int LAST_ROW_CORE_CYCLES = RELEASE_CYCLES + EGRESS_WRITE_CYCLES + LAST_READ_CYCLES;
  localparam int LAST_ROW_MAC_CYCLES = EGRESS_SYNC_MAC_CYCLES + FREED_WORD_MAC_CYCLES;
  localparam int LAST_ROW_PS_25G = LAST_ROW_CORE_CYCLES * CORE_PERIOD_PS + LAST_ROW_MAC_CYCLES * MAC_SLOW_PS_25G;
  localparam int LAST_ROW_PS_10G = LAST_ROW_CORE_CYCLES * CORE_PERIOD_PS + LAST_ROW_MAC_CYCLES * MAC_SLOW_PS_10G;
  localparam int DRAIN_PS_25G = PAYLOAD_PS_25G > LAST_ROW_PS_25G ? PAYLOAD_PS_25G : LAST_ROW_PS_25G;
  localparam int DRAIN_PS_10G = PAYLOAD_PS_10G > LAST_ROW_PS_10G ? PAYLOAD_PS_10G : LAST_ROW_PS_10G;
  localparam int DRAIN_CYCLES_25G = (DRAIN_PS_25G + CORE_PERIOD_PS - 1) / CORE_PERIOD_PS - GRANT_CYCLES;
  localparam int DRAIN_CYCLES_10G = (DRAIN_PS_10G + CORE_PERIOD_PS - 1) / CORE_PERIOD_PS - GRANT_CYCLES;
  localparam int MAX_IN_FLIGHT = 15;

  // XGMII characters
  localparam logic [7:0] XGMII_IDLE = 8'h07;
  localparam logic [7:0] XGMII_START = 8'hFB;
  localparam logic [7:0] XGMII_TERMINATE = 8'hFD;
  localparam logic [7:0] XGMII_ERROR = 8'hFE;
  localparam logic [7:0] XGMII_SEQUENCE = 8'h9C;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IN_FLIGHT = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam logic [11:0] REG_CHANNEL_BASE = 12'h100;
  localparam int REG_CHANNEL_STRIDE = 'h40;
  localparam logic [5:0] REG_CH_CTRL = 6'h00;
  localparam logic [5:0] REG_CH_DELIMITERS = 6'h04;
  localparam logic [5:0] REG_CH_BURST_ENDS = 6'h08;
  localparam logic [5:0] REG_CH_CODEWORDS = 6'h0C;
  localparam logic [5:0] REG_CH_CW_DROPPED = 6'h10;
  localparam logic [5:0] REG_CH_CRC_ERRORS = 6'h14;
  localparam logic [5:0] REG_CH_RET_DROPPED = 6'h18;
  localparam logic [5:0] REG_CH_PAYLOADS = 6'h1C;
  localparam logic [5:0] REG_CH_OVERFLOWS = 6'h20;
  localparam logic [5:0] REG_CH_RET_MALFORMED = 6'h24;
  localparam logic [31:0] ID_VALUE = 32'h5258_5043;
  localparam logic [3:0] THRESHOLD_RESET = 4'd4;

endpackage
