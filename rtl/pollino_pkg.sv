package pollino_pkg;

  // every unit uses only a few of these
  /* verilator lint_off UNUSEDPARAM */

  // settings word
  localparam int SETTINGS_W = 176;

  localparam int INIT_X_LSB       = 0;
  localparam int INIT_X_W         = 24;
  localparam int INIT_Y_LSB       = 24;
  localparam int INIT_Y_W         = 24;
  localparam int INIT_HEADING_LSB = 48;
  localparam int INIT_HEADING_W   = 16;
  localparam int FAN_HALF_LSB     = 64;
  localparam int FAN_HALF_W       = 16;
  localparam int BEAM_SCALE_LSB   = 80;
  localparam int BEAM_SCALE_W     = 16;
  localparam int RANGE_SCALE_LSB  = 96;
  localparam int RANGE_SCALE_W    = 16;
  localparam int RANGE_MIN_LSB    = 112;
  localparam int RANGE_MIN_W      = 8;
  localparam int WINDOW_ANGLE_LSB = 120;
  localparam int WINDOW_ANGLE_W   = 16;
  localparam int WINDOW_RANGE_LSB = 136;
  localparam int WINDOW_RANGE_W   = 16;
  localparam int RANGE_MAX_LSB    = 152;
  localparam int RANGE_MAX_W      = 16;
  localparam int RESERVED_LSB     = 168;
  localparam int RESERVED_W       = 7;
  localparam int VALID_LSB        = 175;
  localparam int VALID_W          = 1;

  localparam int STATUS_W = 64;

  // sizing
  localparam int LANES = 4;

  // frame geometry
  localparam int BEAMS          = 128;
  localparam int RANGE_BINS     = 256;
  localparam int FRAME_BEATS    = 4096;
  localparam int BEATS_PER_BIN  = 16;
  localparam int BEAT_W         = 64;

  // frame banks
  localparam int BANKS       = 8;
  localparam int BANK_WORDS  = 512;
  localparam int BANK_ADDR_W = 9;
  localparam int BANK_DATA_W = 64;

  // correlation window
  localparam int WIN_COLS = 64;
  localparam int WIN_ROWS = 32;

  // map and tiles
  localparam int TILE_CELLS   = 32;
  localparam int TILE_WORDS   = 256;
  localparam int TILE_BEATS   = 128;
  localparam int TILE_SLOTS   = 8;
  localparam int TILE_COORD_W = 11;
  localparam int TILE_INDEX_W = 22;
  localparam int CELL_W       = 16;
  localparam int POSITION_W   = 24;
  localparam int ANGLE_W      = 16;

  // binary-angle arctangent table, round(atan(2^-i) * 65536 / (2 * pi))
  localparam logic [15:0] CORDIC_ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  /* verilator lint_on UNUSEDPARAM */

endpackage
