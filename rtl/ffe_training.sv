// ----------------------------------------------------------------------------
// ffe_training.sv    Training request check, status and arbitration
// ----------------------------------------------------------------------------
module ffe_training
  import ffe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_port,

  // Request and status ports
  input  logic                     trn_req_valid,
  input  logic [11:0]              trn_req_data,
  output logic                     trn_req_ready,
  output logic                     trn_sts_valid,
  output logic [11:0]              trn_sts_data,

  // Pending set and limit rooms of the ring taps
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8*TAPS-1:0]        pending_taps,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ROOM_W-1:0]        swing_room,
  input  logic [ROOM_W-1:0]        eye_room,

  // Ring APPLY and PRESET
  input  logic                     ring_apply,
  input  logic                     ring_preset,
  output logic                     ring_done,

  // Writes of the pending set
  output logic                     trained_load,
  output logic [8*TRAINED-1:0]     trained_taps,
  output logic                     apply_load,

  // Status register fields
  output logic                     engine_busy,
  output logic [15:0]              accepted_count,
  output logic [15:0]              refused_count
);

  function automatic logic [7:0] magnitude(logic signed [7:0] tap);
    return tap[7] ? 8'(-tap) : 8'(tap);
  endfunction

  // ---------------------------------------------------------------------------
  // Request register and stage valids (edge a)
  // ---------------------------------------------------------------------------
  logic        take;
  logic [11:0] request_q;
  logic        stage0_q;
  logic        stage1_q;
  logic        stage2_q;

  assign take = trn_req_valid & trn_req_ready;

  always_ff @(posedge clk) begin
    request_q <= trn_req_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_q <= 1'b0;
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end
    else begin
      stage0_q <= take;
      stage1_q <= stage0_q;
      stage2_q <= stage1_q;
    end
  end

  assign engine_busy = stage0_q | stage1_q | stage2_q;

  // ---------------------------------------------------------------------------
  // Ring APPLY and PRESET
  // ---------------------------------------------------------------------------
  // A waiting action holds the request port closed and acts in the first
  // cycle with no request in flight.
  logic apply_wait_q;
  logic preset_wait_q;
  logic grant;
  logic apply_wait_next;
  logic preset_wait_next;

  assign grant            = (apply_wait_q | preset_wait_q) & ~engine_busy;
  assign apply_wait_next  = ~rst & (ring_apply | (apply_wait_q & ~grant));
  assign preset_wait_next = ~rst & (ring_preset | (preset_wait_q & ~grant));

  always_ff @(posedge clk) begin
    apply_wait_q  <= apply_wait_next;
    preset_wait_q <= preset_wait_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ring_done <= 1'b0;
    else
      ring_done <= grant;
  end

  // ---------------------------------------------------------------------------
  // Request port
  // ---------------------------------------------------------------------------
  // Closed from edge a to the status edge, while a ring action waits, and
  // from the reset synchronizer output until the engine is out of reset.
  logic busy_next;

  assign busy_next = ~rst & (take | stage0_q | stage1_q);

  always_ff @(posedge clk) begin
    if (rst_port)
      trn_req_ready <= 1'b0;
    else
      trn_req_ready <= ~(busy_next | apply_wait_next | preset_wait_next);
  end

  // ---------------------------------------------------------------------------
  // Figures of the pending set
  // ---------------------------------------------------------------------------
  // Three free-running stages form S - SWING_MAX and E - EYE_MIN of the
  // pending set. The set and the limits change only on a write of this
  // engine or an APPLY or PRESET, each at least one edge before the next
  // request is taken, so both differences are current from edge a+2 on.
  logic [8*TRAINED-1:0] pending_magnitude_q;
  logic signed [7:0]    pending_main_q;
  logic [ROOM_W-1:0]    outer;
  logic [ROOM_W-1:0]    outer_q;
  logic [ROOM_W-1:0]    main_magnitude_q;
  logic signed [7:0]    main_q;
  logic [ROOM_W-1:0]    swing_excess_q;
  logic [ROOM_W-1:0]    eye_margin_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < TRAINED; index++)
      pending_magnitude_q[8*index +: 8] <= magnitude(pending_taps[8*(TRAIN_FIRST+index) +: 8]);
    pending_main_q <= pending_taps[8*MAIN_TAP +: 8];
  end

  always_comb begin
    outer = '0;
    for (int index = 0; index < TRAINED; index++)
      if (TRAIN_FIRST + index != MAIN_TAP)
        outer = outer + ROOM_W'(pending_magnitude_q[8*index +: 8]);
  end

  always_ff @(posedge clk) begin
    outer_q          <= outer;
    main_magnitude_q <= ROOM_W'(pending_magnitude_q[8*(MAIN_TAP-TRAIN_FIRST) +: 8]);
    main_q           <= pending_main_q;
    swing_excess_q   <= outer_q + main_magnitude_q - swing_room;
    eye_margin_q     <= ROOM_W'(main_q) - outer_q - {outer_q[ROOM_W-2:0], 1'b0} - eye_room;
  end

  // Figures of a preset, current with those of the set. Its S and E are
  // fixed, so each check needs only a sign here.
  function automatic int preset_magnitude(int j);
    return (preset_tap(j) < 0) ? -int'(preset_tap(j)) : int'(preset_tap(j));
  endfunction

  function automatic int preset_swing();
    int sum;
    sum = 0;
    for (int index = 0; index < TRAINED; index++)
      sum = sum + preset_magnitude(TRAIN_FIRST + index);
    return sum;
  endfunction

  function automatic int preset_eye();
    int eye;
    eye = int'(preset_tap(MAIN_TAP));
    for (int index = 0; index < TRAINED; index++)
      if (TRAIN_FIRST + index != MAIN_TAP)
        eye = eye - 3 * preset_magnitude(TRAIN_FIRST + index);
    return eye;
  endfunction

  localparam logic signed [ROOM_W-1:0] PRESET_SWING = ROOM_W'(preset_swing());
  localparam logic signed [ROOM_W-1:0] PRESET_EYE   = ROOM_W'(preset_eye());

  logic signed [ROOM_W-1:0] preset_swing_after;
  logic signed [ROOM_W-1:0] preset_eye_after;
  logic signed [ROOM_W-1:0] swing_now;
  logic signed [ROOM_W-1:0] eye_now;
  logic                     preset_swing_over_q;
  logic                     preset_eye_under_q;
  logic                     preset_swing_up_q;
  logic                     preset_eye_down_q;

  assign preset_swing_after = PRESET_SWING - swing_room;
  assign preset_eye_after   = PRESET_EYE - eye_room;
  assign swing_now          = outer_q + main_magnitude_q;
  assign eye_now            = ROOM_W'(main_q) - outer_q - {outer_q[ROOM_W-2:0], 1'b0};

  always_ff @(posedge clk) begin
    preset_swing_over_q <= preset_swing_after > 0;
    preset_eye_under_q  <= preset_eye_after < 0;
    preset_swing_up_q   <= swing_now < PRESET_SWING;
    preset_eye_down_q   <= eye_now > PRESET_EYE;
  end

  // ---------------------------------------------------------------------------
  // Candidate and steps of |c| (edge a+1)
  // ---------------------------------------------------------------------------
  // A step moves |c| by one: up for an increment from c >= 0 or a decrement
  // from c <= 0, down otherwise. A preset ignores the commands.
  logic                  preset;
  logic [TRAINED-1:0]    reserved_mask;
  logic [TRAINED-1:0]    outside_mask;
  logic [TRAINED-1:0]    changed_mask;
  logic [TRAINED-1:0]    grow_mask;
  logic [TRAINED-1:0]    shrink_mask;
  logic [8*TRAINED-1:0]  candidate;

  assign preset = request_q[10];

  always_comb begin
    for (int index = 0; index < TRAINED; index++) begin
      logic [1:0]        command;
      logic signed [7:0] current;
      logic signed [7:0] next;
      logic              increment;
      logic              decrement;

      command   = request_q[2*index +: 2];
      current   = pending_taps[8*(TRAIN_FIRST+index) +: 8];
      increment = command == COMMAND_INCREMENT;
      decrement = command == COMMAND_DECREMENT;

      // Step or preset
      if (preset)
        next = preset_tap(TRAIN_FIRST + index);
      else if (increment)
        next = current + 8'sd1;
      else if (decrement)
        next = current - 8'sd1;
      else
        next = current;

      // Masks
      reserved_mask[index] = !preset && command == COMMAND_RESERVED;
      outside_mask[index]  = !preset && ((increment && current == 8'sd127) || (decrement && current == -8'sd128));
      changed_mask[index]  = preset ? next != current : command != COMMAND_HOLD;
      grow_mask[index]     = (increment && current >= 8'sd0) || (decrement && current <= 8'sd0);
      shrink_mask[index]   = (increment && current < 8'sd0) || (decrement && current > 8'sd0);

      candidate[8*index +: 8] = next;
    end
  end

  logic                  preset_q;
  logic [TRAINED-1:0]    reserved_q;
  logic [TRAINED-1:0]    outside_q;
  logic [TRAINED-1:0]    changed_q;
  logic [TRAINED-1:0]    grow_q;
  logic [TRAINED-1:0]    shrink_q;
  logic                  main_up_q;
  logic                  main_down_q;
  logic [8*TRAINED-1:0]  candidate_q;
  logic                  tag_q;

  always_ff @(posedge clk) begin
    if (stage0_q) begin
      preset_q    <= preset;
      reserved_q  <= reserved_mask;
      outside_q   <= outside_mask;
      changed_q   <= changed_mask;
      grow_q      <= grow_mask;
      shrink_q    <= shrink_mask;
      main_up_q   <= request_q[2*(MAIN_TAP-TRAIN_FIRST) +: 2] == COMMAND_INCREMENT;
      main_down_q <= request_q[2*(MAIN_TAP-TRAIN_FIRST) +: 2] == COMMAND_DECREMENT;
      candidate_q <= candidate;
      tag_q       <= request_q[11];
    end
  end

  // ---------------------------------------------------------------------------
  // Changes of S and E (edge a+2)
  // ---------------------------------------------------------------------------
  localparam int STEP_W = 6;

  logic [STEP_W-1:0] swing_step;
  logic [STEP_W-1:0] eye_step;

  always_comb begin
    swing_step = '0;
    eye_step   = '0;
    for (int index = 0; index < TRAINED; index++) begin
      swing_step = swing_step + STEP_W'(grow_q[index]) - STEP_W'(shrink_q[index]);
      if (TRAIN_FIRST + index != MAIN_TAP)
        eye_step = eye_step - STEP_W'(3 * grow_q[index]) + STEP_W'(3 * shrink_q[index]);
    end
    eye_step = eye_step + STEP_W'(main_up_q) - STEP_W'(main_down_q);
  end

  logic                 preset_step_q;
  logic [TRAINED-1:0]   reserved_step_q;
  logic [TRAINED-1:0]   outside_step_q;
  logic [TRAINED-1:0]   changed_step_q;
  logic [8*TRAINED-1:0] candidate_step_q;
  logic                 tag_step_q;
  logic [STEP_W-1:0]    swing_step_q;
  logic [STEP_W-1:0]    eye_step_q;

  always_ff @(posedge clk) begin
    if (stage1_q) begin
      preset_step_q    <= preset_q;
      reserved_step_q  <= reserved_q;
      outside_step_q   <= outside_q;
      changed_step_q   <= changed_q;
      candidate_step_q <= candidate_q;
      tag_step_q       <= tag_q;
      swing_step_q     <= swing_step;
      eye_step_q       <= eye_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks, pending set write and status (edge a+3)
  // ---------------------------------------------------------------------------
  // With X = S - SWING_MAX and Y = E - EYE_MIN of the current set and dS, dE
  // the changes: SWING when X <= 0 < X + dS, or X > 0 and dS > 0; EYE when
  // Y + dE < 0 <= Y, or Y < 0 and dE < 0. A preset takes its own figures.
  logic signed [ROOM_W-1:0] swing_excess;
  logic signed [ROOM_W-1:0] eye_margin;
  logic signed [ROOM_W-1:0] swing_after;
  logic signed [ROOM_W-1:0] eye_after;
  logic signed [STEP_W-1:0] swing_change;
  logic signed [STEP_W-1:0] eye_change;
  logic                     swing_refused;
  logic                     eye_refused;

  assign swing_excess  = swing_excess_q;
  assign eye_margin    = eye_margin_q;
  assign swing_change  = swing_step_q;
  assign eye_change    = eye_step_q;
  assign swing_after   = swing_excess + ROOM_W'(swing_change);
  assign eye_after     = eye_margin + ROOM_W'(eye_change);

  logic step_swing_refused;
  logic step_eye_refused;
  logic preset_swing_refused;
  logic preset_eye_refused;

  assign step_swing_refused   = (swing_excess <= 0) ? swing_after > 0 : swing_change > 0;
  assign step_eye_refused     = (eye_margin >= 0) ? eye_after < 0 : eye_change < 0;
  assign preset_swing_refused = (swing_excess <= 0) ? preset_swing_over_q : preset_swing_up_q;
  assign preset_eye_refused   = (eye_margin >= 0) ? preset_eye_under_q : preset_eye_down_q;
  assign swing_refused        = preset_step_q ? preset_swing_refused : step_swing_refused;
  assign eye_refused          = preset_step_q ? preset_eye_refused : step_eye_refused;

  // The first check that fails gives the result
  logic [2:0]         result;
  logic [TRAINED-1:0] mask;
  logic               accept;

  always_comb begin
    accept = 1'b0;
    if (|reserved_step_q) begin
      result = RESULT_RESERVED;
      mask   = reserved_step_q;
    end
    else if (|outside_step_q) begin
      result = RESULT_RANGE;
      mask   = outside_step_q;
    end
    else if (swing_refused) begin
      result = RESULT_SWING;
      mask   = changed_step_q;
    end
    else if (eye_refused) begin
      result = RESULT_EYE;
      mask   = changed_step_q;
    end
    else begin
      result = preset_step_q ? RESULT_PRESET : RESULT_UPDATED;
      mask   = changed_step_q;
      accept = 1'b1;
    end
  end

  logic [8*TRAINED-1:0] preset_taps;

  always_comb begin
    for (int index = 0; index < TRAINED; index++)
      preset_taps[8*index +: 8] = preset_tap(TRAIN_FIRST + index);
  end

  assign trained_load = (stage2_q & accept) | (grant & preset_wait_q);
  assign trained_taps = stage2_q ? candidate_step_q : preset_taps;
  assign apply_load   = grant & apply_wait_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      trn_sts_valid <= 1'b0;
      trn_sts_data  <= '0;
    end
    else begin
      trn_sts_valid <= stage2_q;
      if (stage2_q)
        trn_sts_data <= {tag_step_q, 3'b000, mask, result};
    end
  end

  // Request counters, saturating: the carry out of the increment marks a
  // full counter
  logic [16:0] accepted_next;
  logic [16:0] refused_next;

  assign accepted_next = {1'b0, accepted_count} + 17'd1;
  assign refused_next  = {1'b0, refused_count} + 17'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count <= '0;
      refused_count  <= '0;
    end
    else if (stage2_q) begin
      if (accept && !accepted_next[16])
        accepted_count <= accepted_next[15:0];
      if (!accept && !refused_next[16])
        refused_count <= refused_next[15:0];
    end
  end

endmodule
