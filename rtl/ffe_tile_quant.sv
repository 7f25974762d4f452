// ----------------------------------------------------------------------------
// ffe_tile_quant.sv    Round, saturate and encode the DAC slots
// ----------------------------------------------------------------------------
module ffe_tile_quant
  import ffe_pkg::*;
(
  input  logic                        clk,
  input  logic [TILE_SYMS*SUM_W-1:0]  sums,
  output logic [TILE_SYMS*SLOT_W-1:0] slots
);

  localparam int                    LEVEL_W = SUM_W - 3;
  localparam logic signed [SUM_W:0] HALF    = 8;

  logic [TILE_SYMS-1:0][SUM_W-1:0]  sum;
  logic [TILE_SYMS-1:0][SLOT_W-1:0] slot_q;

  assign sum   = sums;
  assign slots = slot_q;

  for (genvar lane = 0; lane < TILE_SYMS; lane++) begin : g_lane
    logic signed [SUM_W-1:0]   value;
    logic signed [LEVEL_W-1:0] level;
    logic signed [7:0]         clipped;
    logic [7:0]                code;
    logic [6:0]                therm;

    assign value = sum[lane];

    // Round half up
    assign level = LEVEL_W'((value + HALF) >>> 4);

    // Saturate
    always_comb begin
      if (level > 127)
        clipped = 8'sd127;
      else if (level < -128)
        clipped = -8'sd128;
      else
        clipped = level[7:0];
    end

    // Offset binary
    assign code = clipped + 8'd128;

    // Thermometer from the upper three bits
    for (genvar line = 0; line < 7; line++) begin : g_therm
      assign therm[line] = code[7:5] > 3'(line);
    end

    always_ff @(posedge clk) begin
      slot_q[lane] <= {therm, code[4:0]};
    end
  end

endmodule
