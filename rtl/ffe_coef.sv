// ----------------------------------------------------------------------------
// ffe_coef.sv    Pending tap set, limits, commit and broadcast
// ----------------------------------------------------------------------------
module ffe_coef
  import ffe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // Commit requests
  input  logic                                  frame_commit_e1,
  input  logic                                  ring_commit,

  // Writes from the training engine and the ring
  input  logic                                  trained_load,
  input  logic [8*TRAINED-1:0]                  trained_taps,
  input  logic                                  apply_load,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8*TAPS-1:0]                     shadow_taps,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SWING_W-1:0]                    shadow_swing_max,
  input  logic [EYE_W-1:0]                      shadow_eye_min,

  // Sets and limits
  output logic [8*TAPS-1:0]                     pending_taps,
  output logic [8*TAPS-1:0]                     active_taps,
  output logic [SWING_W-1:0]                    swing_max,
  output logic [EYE_W-1:0]                      eye_min,
  output logic [ROOM_W-1:0]                     swing_room,
  output logic [ROOM_W-1:0]                     eye_room,

  // Commit strobe and broadcast to the north and south tile rows
  output logic                                  commit_e2,
  output logic                                  coef_commit_north,
  output logic [COEF_W-1:0]                     coef_data_north,
  output logic                                  coef_commit_south,
  output logic [COEF_W-1:0]                     coef_data_south
);

  localparam int TAP_W = 4 * TERM_W;

  // Terms of one tap, ordered -3c, -c, +c, +3c
  function automatic logic [TAP_W-1:0] tap_terms(logic signed [7:0] tap);
    logic signed [TERM_W-1:0] value;
    logic signed [TERM_W-1:0] triple;
    value  = TERM_W'(tap);
    triple = value + (value <<< 1);
    return {triple, value, -value, -triple};
  endfunction

  // ---------------------------------------------------------------------------
  // Pending set and limits in force
  // ---------------------------------------------------------------------------
  logic [SWING_W-1:0] swing_max_q;
  logic [EYE_W-1:0]   eye_min_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_pending
    logic [7:0] tap_q;

    if (tap >= TRAIN_FIRST && tap <= TRAIN_LAST) begin : g_trained
      always_ff @(posedge clk) begin
        if (rst)
          tap_q <= preset_tap(tap);
        else if (trained_load)
          tap_q <= trained_taps[8*(tap-TRAIN_FIRST) +: 8];
      end
    end
    else begin : g_ring
      always_ff @(posedge clk) begin
        if (rst)
          tap_q <= preset_tap(tap);
        else if (apply_load)
          tap_q <= shadow_taps[8*tap +: 8];
      end
    end

    assign pending_taps[8*tap +: 8] = tap_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swing_max_q <= SWING_MAX_RESET;
      eye_min_q   <= EYE_MIN_RESET;
    end
    else if (apply_load) begin
      swing_max_q <= shadow_swing_max;
      eye_min_q   <= shadow_eye_min;
    end
  end

  assign swing_max = swing_max_q;
  assign eye_min   = eye_min_q;

  // ---------------------------------------------------------------------------
  // Limit rooms of the ring taps
  // ---------------------------------------------------------------------------
  // With R the sum of |c| over the ring taps, the training checks take
  // SWING_MAX - R and EYE_MIN + 3R. Both are formed from the shadow over
  // four free-running stages and loaded with the ring taps on APPLY. A
  // shadow write and the APPLY that follows it are separate ring accesses,
  // tens of cycles apart, so the stages have settled by then.
  function automatic logic [7:0] magnitude(logic signed [7:0] tap);
    return tap[7] ? 8'(-tap) : 8'(tap);
  endfunction

  localparam int HALF = TAPS / 2;

  logic [7:0]         shadow_magnitude_q [TAPS];
  logic [SWING_W-1:0] shadow_low;
  logic [SWING_W-1:0] shadow_high;
  logic [SWING_W-1:0] shadow_low_q;
  logic [SWING_W-1:0] shadow_high_q;
  logic [SWING_W-1:0] shadow_sum_q;
  logic [ROOM_W-1:0]  shadow_swing_room_q;
  logic [ROOM_W-1:0]  shadow_eye_room_q;
  logic [ROOM_W-1:0]  swing_room_q;
  logic [ROOM_W-1:0]  eye_room_q;

  // Magnitudes and two partial sums
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++)
      if (tap < TRAIN_FIRST || tap > TRAIN_LAST)
        shadow_magnitude_q[tap] <= magnitude(shadow_taps[8*tap +: 8]);
      else
        shadow_magnitude_q[tap] <= 8'd0;
  end

  always_comb begin
    shadow_low  = '0;
    shadow_high = '0;
    for (int tap = 0; tap < HALF; tap++)
      shadow_low = shadow_low + SWING_W'(shadow_magnitude_q[tap]);
    for (int tap = HALF; tap < TAPS; tap++)
      shadow_high = shadow_high + SWING_W'(shadow_magnitude_q[tap]);
  end

  // Sum and rooms
  always_ff @(posedge clk) begin
    shadow_low_q        <= shadow_low;
    shadow_high_q       <= shadow_high;
    shadow_sum_q        <= shadow_low_q + shadow_high_q;
    shadow_swing_room_q <= ROOM_W'(shadow_swing_max) - ROOM_W'(shadow_sum_q);
    shadow_eye_room_q   <= ROOM_W'(signed'(shadow_eye_min)) + ROOM_W'(shadow_sum_q) + ROOM_W'({shadow_sum_q, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swing_room_q <= ROOM_W'(SWING_MAX_RESET);
      eye_room_q   <= ROOM_W'(signed'(EYE_MIN_RESET));
    end
    else if (apply_load) begin
      swing_room_q <= shadow_swing_room_q;
      eye_room_q   <= shadow_eye_room_q;
    end
  end

  assign swing_room = swing_room_q;
  assign eye_room   = eye_room_q;

  // ---------------------------------------------------------------------------
  // Commit strobe (edge 2)
  // ---------------------------------------------------------------------------
  logic coef_commit_q;

  always_ff @(posedge clk) begin
    if (rst)
      coef_commit_q <= 1'b0;
    else
      coef_commit_q <= frame_commit_e1 | ring_commit;
  end

  assign commit_e2 = coef_commit_q;

  // ---------------------------------------------------------------------------
  // Committed set and strobe copies (edge 3)
  // ---------------------------------------------------------------------------
  // The north copies feed tiles 0, 2, 4 and 6 and the south copies, placed
  // in the south band, feed tiles 1, 3, 5 and 7. Only the taps and the
  // strobe cross the array, and each band forms its own terms. Synthesis
  // keeps the copies apart by name.
  logic [8*TAPS-1:0] committed_north_q;
  logic [8*TAPS-1:0] committed_south_q;
  logic              commit_north_q;
  logic              commit_south_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        committed_north_q[8*tap +: 8] <= preset_tap(tap);
        committed_south_q[8*tap +: 8] <= preset_tap(tap);
      end
      commit_north_q <= 1'b0;
      commit_south_q <= 1'b0;
    end
    else begin
      if (coef_commit_q) begin
        committed_north_q <= pending_taps;
        committed_south_q <= pending_taps;
      end
      commit_north_q <= coef_commit_q;
      commit_south_q <= coef_commit_q;
    end
  end

  assign coef_commit_north = commit_north_q;
  assign coef_commit_south = commit_south_q;
  assign active_taps       = committed_north_q;

  // ---------------------------------------------------------------------------
  // Broadcast registers (edge 4)
  // ---------------------------------------------------------------------------
  logic load_north;
  logic load_south;

  assign load_north = commit_north_q | rst;
  assign load_south = commit_south_q | rst;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_broadcast
    logic             tap_north_clk;
    logic             tap_south_clk;
    logic [TAP_W-1:0] terms_north_q;
    logic [TAP_W-1:0] terms_south_q;

    ffe_clock_gate u_gate_north (
      .clk         (clk),
      .enable      (load_north),
      .test_enable (scan_en),
      .gated_clk   (tap_north_clk)
    );

    ffe_clock_gate u_gate_south (
      .clk         (clk),
      .enable      (load_south),
      .test_enable (scan_en),
      .gated_clk   (tap_south_clk)
    );

    always_ff @(posedge tap_north_clk) begin
      if (rst)
        terms_north_q <= tap_terms(preset_tap(tap));
      else
        terms_north_q <= tap_terms(committed_north_q[8*tap +: 8]);
    end

    always_ff @(posedge tap_south_clk) begin
      if (rst)
        terms_south_q <= tap_terms(preset_tap(tap));
      else
        terms_south_q <= tap_terms(committed_south_q[8*tap +: 8]);
    end

    assign coef_data_north[TAP_W*tap +: TAP_W] = terms_north_q;
    assign coef_data_south[TAP_W*tap +: TAP_W] = terms_south_q;
  end

endmodule
