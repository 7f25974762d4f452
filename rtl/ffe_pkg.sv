// ----------------------------------------------------------------------------
// ffe_pkg.sv    Shared sizes, presets and register map
// ----------------------------------------------------------------------------
package ffe_pkg;

  // Sizing
  localparam int TAPS        = 12;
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

endpackage
