// ----------------------------------------------------------------------------
// ffe_pkg.sv    Shared sizes, presets and register map
// ----------------------------------------------------------------------------
package ffe_pkg;

  // Sizing
  localparam int TAPS        = 16;
  localparam int PRE         = 4;
  localparam int POST        = TAPS - PRE - 1;
  localparam int SYMBOLS     = 96;
  localparam int TILES       = 8;
  localparam int TILE_SYMS   = 12;
  localparam int WINDOW      = TAPS + TILE_SYMS - 1;
  localparam int TERM_W      = 10;
  localparam int COEF_W      = 4 * TERM_W * TAPS;
  localparam int SUM_W       = 14;
  localparam int SLOT_W      = 12;
  localparam int SWING_W     = 13;
  localparam int EYE_W       = 14;

  // Tap index j = k + PRE holds c(k); trained taps are c(-3) to c(+1)
  localparam int MAIN_TAP    = PRE;
  localparam int TRAIN_FIRST = 1;
  localparam int TRAIN_LAST  = 5;

  // Preset of the trained taps, loaded by reset, by a preset request and by the ring
  localparam logic signed [7:0] PRESET_MAIN = 8'sd96;

  function automatic logic signed [7:0] preset_tap(int j);
    return (j == MAIN_TAP) ? PRESET_MAIN : 8'sd0;
  endfunction

  // CTRL.SOURCE codes
  localparam logic [1:0] SOURCE_PCS     = 2'd0;
  localparam logic [1:0] SOURCE_PRBS13  = 2'd1;
  localparam logic [1:0] SOURCE_PRBS31  = 2'd2;
  localparam logic [1:0] SOURCE_PATTERN = 2'd3;

  // STATUS.CAPTURE codes
  localparam logic [1:0] CAPTURE_IDLE    = 2'd0;
  localparam logic [1:0] CAPTURE_ARMED   = 2'd1;
  localparam logic [1:0] CAPTURE_RUNNING = 2'd2;
  localparam logic [1:0] CAPTURE_DONE    = 2'd3;

  // Training requests and status
  localparam int TRAINED = TRAIN_LAST - TRAIN_FIRST + 1;

  localparam logic [1:0] COMMAND_HOLD      = 2'd0;
  localparam logic [1:0] COMMAND_INCREMENT = 2'd1;
  localparam logic [1:0] COMMAND_DECREMENT = 2'd2;
  localparam logic [1:0] COMMAND_RESERVED  = 2'd3;

  localparam logic [2:0] RESULT_UPDATED  = 3'd0;
  localparam logic [2:0] RESULT_PRESET   = 3'd1;
  localparam logic [2:0] RESULT_RANGE    = 3'd2;
  localparam logic [2:0] RESULT_SWING    = 3'd3;
  localparam logic [2:0] RESULT_EYE      = 3'd4;
  localparam logic [2:0] RESULT_RESERVED = 3'd5;

  // Limits at reset
  localparam logic [SWING_W-1:0] SWING_MAX_RESET = 13'h1FFF;
  localparam logic [EYE_W-1:0]   EYE_MIN_RESET   = 14'h2000;

  // Width of the limit differences that the training checks use
  localparam int ROOM_W = 16;

  // Ring header codes
  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_WRITE      = 2'd1;
  localparam logic [1:0] OP_RESPONSE   = 2'd2;
  localparam logic [1:0] OP_RESERVED   = 2'd3;

  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_ERROR  = 2'd1;
  localparam logic [1:0] STATUS_BUSY   = 2'd2;
  localparam logic [1:0] STATUS_RESET  = 2'd3;

  // Register addresses; tap registers add the tap index j
  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_CTRL             = 16'h0001;
  localparam logic [15:0] ADDR_COMMAND          = 16'h0002;
  localparam logic [15:0] ADDR_STATUS           = 16'h0003;
  localparam logic [15:0] ADDR_TRN_COUNT        = 16'h0004;
  localparam logic [15:0] ADDR_SWING_MAX        = 16'h0005;
  localparam logic [15:0] ADDR_EYE_MIN          = 16'h0006;
  localparam logic [15:0] ADDR_SWING_MAX_ACTIVE = 16'h0007;
  localparam logic [15:0] ADDR_EYE_MIN_ACTIVE   = 16'h0008;
  localparam logic [15:0] ADDR_PAT_LEN          = 16'h0009;
  localparam logic [15:0] ADDR_PAT_ADDR         = 16'h000A;
  localparam logic [15:0] ADDR_PAT_DATA_LO      = 16'h000B;
  localparam logic [15:0] ADDR_PAT_DATA_HI      = 16'h000C;
  localparam logic [15:0] ADDR_CAP_ADDR         = 16'h000D;
  localparam logic [15:0] ADDR_CAP_DATA         = 16'h000E;
  localparam logic [15:0] ADDR_SHADOW_TAP       = 16'h0010;
  localparam logic [15:0] ADDR_PENDING_TAP      = 16'h0020;
  localparam logic [15:0] ADDR_ACTIVE_TAP       = 16'h0030;

  // COMMAND bits
  localparam int COMMAND_APPLY             = 0;
  localparam int COMMAND_PRESET            = 1;
  localparam int COMMAND_COMMIT            = 2;
  localparam int COMMAND_CAPTURE_NOW       = 3;
  localparam int COMMAND_CAPTURE_AT_COMMIT = 4;

  // Identification
  localparam logic [7:0] REVISION = 8'h01;

endpackage
