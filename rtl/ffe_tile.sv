// ----------------------------------------------------------------------------
// ffe_tile.sv    Twelve output symbols of the FFE
// ----------------------------------------------------------------------------
module ffe_tile
  import ffe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [2*WINDOW-1:0]         win_data,
  input  logic [COEF_W-1:0]           coef_data,
  input  logic                        coef_commit,
  output logic [TILE_SYMS*SLOT_W-1:0] dac_data,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                  scan_out
);

  localparam int TAP_W = 4 * TERM_W;

  // Preset terms, ordered -3c, -c, +c, +3c
  function automatic logic [COEF_W-1:0] preset_terms();
    logic [COEF_W-1:0]        terms;
    logic signed [TERM_W-1:0] value;
    for (int tap = 0; tap < TAPS; tap++) begin
      value = TERM_W'(preset_tap(tap));
      terms[tap*TAP_W +: TAP_W] = {TERM_W'(3 * value), value, TERM_W'(-value), TERM_W'(-3 * value)};
    end
    return terms;
  endfunction

  localparam logic [COEF_W-1:0] PRESET_TERMS = preset_terms();

  // Input registers
  logic                rst_q;
  logic                commit_q;
  logic [2*WINDOW-1:0] win_q;

  always_ff @(posedge clk) begin
    rst_q    <= rst;
    commit_q <= coef_commit;
    win_q    <= win_data;
  end

  // Test takes the reset straight from the port
  logic rst_used;

  assign rst_used = scan_mode ? rst : rst_q;

  // Active tap set
  logic              load;
  logic [COEF_W-1:0] active;

  assign load = commit_q | rst_used;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_active
    logic             tap_clk;
    logic [TAP_W-1:0] terms_q;

    ffe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rst_used)
        terms_q <= PRESET_TERMS[tap*TAP_W +: TAP_W];
      else
        terms_q <= coef_data[tap*TAP_W +: TAP_W];
    end

    assign active[tap*TAP_W +: TAP_W] = terms_q;
  end

  // Datapath
  logic [TILE_SYMS*TAPS*TERM_W-1:0] terms;
  logic [TILE_SYMS*SUM_W-1:0]       sums;

  ffe_tile_select u_select (
    .window (win_q),
    .taps   (active),
    .terms  (terms)
  );

  ffe_tile_sum u_sum (
    .clk   (clk),
    .terms (terms),
    .sums  (sums)
  );

  ffe_tile_quant u_quant (
    .clk   (clk),
    .sums  (sums),
    .slots (dac_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
