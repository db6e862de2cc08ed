// Constants shared by the heavy-hitter detector units.
package hhd_pkg;

  // SLOT OPERATIONS
  localparam logic [1:0] OP_PACKET = 2'd0;
  localparam logic [1:0] OP_SWEEP = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // DESCRIPTOR FIELDS
  localparam int SOURCE_LSB = 0;
  localparam int LENGTH_LSB = 32;
  localparam int DSCP_LSB = 50;

  // COUNTER WORD
  localparam int PACKET_BITS = 26;
  localparam int BYTE_BITS = 32;
  localparam int TAG_BITS = 2;
  localparam int BYTE_LSB = PACKET_BITS;
  localparam int TAG_LSB = BYTE_LSB + BYTE_BITS;
  localparam int WORD_BITS = TAG_LSB + TAG_BITS;  // stored bits, the rest are written 0

  // REGISTER MAP
  localparam logic [31:0] BLOCK_ID = 32'h4844_0100;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_EPOCH_LENGTH = 16'h0008;
  localparam logic [15:0] ADDRESS_LIMITS = 16'h0100;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0010_0000;
  localparam logic [31:0] EPOCH_LENGTH_FLOOR = 32'h0001_0000;

  // AXI RESPONSES
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

endpackage
