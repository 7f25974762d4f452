// ----------------------------------------------------------------------------
// ffe_tile_select.sv    Term select by symbol level
// ----------------------------------------------------------------------------
module ffe_tile_select
  import ffe_pkg::*;
(
  input  logic [2*WINDOW-1:0]              window,
  input  logic [COEF_W-1:0]                taps,
  output logic [TILE_SYMS*TAPS*TERM_W-1:0] terms
);

  logic [TAPS-1:0][3:0][TERM_W-1:0]         table_in;
  logic [TILE_SYMS-1:0][TAPS-1:0][TERM_W-1:0] term;

  assign table_in = taps;
  assign terms    = term;

  for (genvar lane = 0; lane < TILE_SYMS; lane++) begin : g_lane
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int SYMBOL = lane - tap + TAPS - 1;

      logic [1:0] level;

      assign level           = window[2*SYMBOL +: 2];
      assign term[lane][tap] = table_in[tap][level];
    end
  end

endmodule
