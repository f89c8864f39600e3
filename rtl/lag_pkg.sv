package lag_pkg;

  // sizing
  localparam int LANE_FIFO_DEPTH = 16;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int WINDOW = 64;

  // block format
  localparam int BLOCK_WORDS = 32;
  localparam int BLOCK_HALFWORDS = 68;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

endpackage
