// ----------------------------------------------------------------------------
// ffe_slot_map.sv    Output register in serializer slot order
// ----------------------------------------------------------------------------
module ffe_slot_map
  import ffe_pkg::*;
(
  input  logic                              clk,
  input  logic [TILES*TILE_SYMS*SLOT_W-1:0] dac_data,
  output logic [SYMBOLS*SLOT_W-1:0]         ser_data
);

  // Slot s carries symbol floor(s/8) of tile s mod 8
  logic [SYMBOLS*SLOT_W-1:0] slots;

  for (genvar slot = 0; slot < SYMBOLS; slot++) begin : g_slot
    localparam int TILE = slot % TILES;
    localparam int LANE = slot / TILES;

    assign slots[SLOT_W*slot +: SLOT_W] = dac_data[SLOT_W*(TILE_SYMS*TILE+LANE) +: SLOT_W];
  end

  always_ff @(posedge clk) begin
    ser_data <= slots;
  end

endmodule
