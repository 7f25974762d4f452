// ----------------------------------------------------------------------------
// ffe_regs.sv    Configuration and status registers of the ring
// ----------------------------------------------------------------------------
module ffe_regs
  import ffe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Accesses from the bridge
  input  logic                 command_valid,
  input  logic                 command_write,
  input  logic [15:0]          command_address,
  input  logic [31:0]          command_data,
  output logic                 command_done,
  output logic [1:0]           command_status,
  output logic [31:0]          command_result,

  // Configuration
  output logic [1:0]           cfg_source,
  output logic                 cfg_precode,
  output logic                 cfg_frame_commit,
  output logic [7:0]           cfg_pat_len,

  // Shadow set and commands
  output logic [8*TAPS-1:0]    shadow_taps,
  output logic [SWING_W-1:0]   shadow_swing_max,
  output logic [EYE_W-1:0]     shadow_eye_min,
  output logic                 ring_apply,
  output logic                 ring_preset,
  input  logic                 ring_done,
  output logic                 ring_commit,

  // Read-only state
  input  logic [8*TAPS-1:0]    pending_taps,
  input  logic [8*TAPS-1:0]    active_taps,
  input  logic [SWING_W-1:0]   swing_max,
  input  logic [EYE_W-1:0]     eye_min,
  input  logic                 engine_busy,
  input  logic [15:0]          accepted_count,
  input  logic [15:0]          refused_count,

  // Pattern writes
  output logic                 pat_wr_valid,
  output logic [1:0]           pat_wr_mem,
  output logic [7:0]           pat_wr_addr,
  output logic [63:0]          pat_wr_data,

  // Capture control and read-back
  input  logic [1:0]           cap_state,
  output logic                 cap_now,
  output logic                 cap_at_commit,
  output logic                 cap_rd_req,
  output logic [7:0]           cap_rd_word,
  output logic [4:0]           cap_rd_lane,
  input  logic                 cap_rd_ack,
  input  logic [31:0]          cap_rd_data
);

  localparam logic [4:0] LAST_LANE = 5'd23;

  typedef enum logic [1:0] {
    IDLE,
    ENGINE,
    READ_BACK
  } state_t;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [3:0]         ctrl_q;
  logic [SWING_W-1:0] swing_max_q;
  logic [EYE_W-1:0]   eye_min_q;
  logic [7:0]         pat_len_q;
  logic [9:0]         pat_addr_q;
  logic [31:0]        pat_data_low_q;
  logic [12:0]        cap_addr_q;
  logic [7:0]         shadow_q [TAPS];
  logic               shadow_write;
  state_t             state;
  logic [2:0]         later_q;

  assign cfg_source       = ctrl_q[1:0];
  assign cfg_precode      = ctrl_q[2];
  assign cfg_frame_commit = ctrl_q[3];
  assign cfg_pat_len      = pat_len_q;
  assign shadow_swing_max = swing_max_q;
  assign shadow_eye_min   = eye_min_q;
  assign cap_rd_word      = cap_addr_q[7:0];
  assign cap_rd_lane      = cap_addr_q[12:8];

  // Tap index of a tap register access
  logic [3:0] tap_index;

  assign tap_index = command_address[3:0];

  // Shadow taps exist for the ring taps only
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_shadow
    if (tap < TRAIN_FIRST || tap > TRAIN_LAST) begin : g_ring
      always_ff @(posedge clk) begin
        if (rst)
          shadow_q[tap] <= '0;
        else if (shadow_write && tap_index == 4'(tap))
          shadow_q[tap] <= command_data[7:0];
      end
    end
    else begin : g_trained
      assign shadow_q[tap] = '0;
    end

    assign shadow_taps[8*tap +: 8] = shadow_q[tap];
  end

  // ---------------------------------------------------------------------------
  // Address decode and read data
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] signed_tap(logic [7:0] tap);
    return {{24{tap[7]}}, tap};
  endfunction

  logic        tap_exists;
  logic        ring_tap;
  logic        known;
  logic        readable;
  logic        writable;
  logic [31:0] read_value;

  assign tap_exists = {1'b0, tap_index} < 5'(TAPS);
  assign ring_tap   = tap_index < 4'(TRAIN_FIRST) || tap_index > 4'(TRAIN_LAST);

  always_comb begin
    known      = 1'b1;
    readable   = 1'b1;
    writable   = 1'b0;
    read_value = '0;
    case (command_address)
      ADDR_ID: begin
        read_value = {16'hFFE0, REVISION, 8'(TAPS)};
      end
      ADDR_CTRL: begin
        writable   = 1'b1;
        read_value = {28'd0, ctrl_q};
      end
      ADDR_COMMAND: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {29'd0, engine_busy, cap_state};
      end
      ADDR_TRN_COUNT: begin
        read_value = {refused_count, accepted_count};
      end
      ADDR_SWING_MAX: begin
        writable   = 1'b1;
        read_value = 32'(swing_max_q);
      end
      ADDR_EYE_MIN: begin
        writable   = 1'b1;
        read_value = {{(32-EYE_W){eye_min_q[EYE_W-1]}}, eye_min_q};
      end
      ADDR_SWING_MAX_ACTIVE: begin
        read_value = 32'(swing_max);
      end
      ADDR_EYE_MIN_ACTIVE: begin
        read_value = {{(32-EYE_W){eye_min[EYE_W-1]}}, eye_min};
      end
      ADDR_PAT_LEN: begin
        writable   = 1'b1;
        read_value = {24'd0, pat_len_q};
      end
      ADDR_PAT_ADDR: begin
        writable   = 1'b1;
        read_value = {22'd0, pat_addr_q};
      end
      ADDR_PAT_DATA_LO: begin
        writable   = 1'b1;
        read_value = pat_data_low_q;
      end
      ADDR_PAT_DATA_HI: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      ADDR_CAP_ADDR: begin
        writable   = 1'b1;
        read_value = {19'd0, cap_addr_q};
      end
      ADDR_CAP_DATA: begin
      end
      default: begin
        known = 1'b0;
        if (tap_exists) begin
          case (command_address[15:4])
            ADDR_SHADOW_TAP[15:4]: begin
              known      = ring_tap;
              writable   = 1'b1;
              read_value = signed_tap(shadow_q[tap_index]);
            end
            ADDR_PENDING_TAP[15:4]: begin
              known      = 1'b1;
              read_value = signed_tap(pending_taps[8*tap_index +: 8]);
            end
            ADDR_ACTIVE_TAP[15:4]: begin
              known      = 1'b1;
              read_value = signed_tap(active_taps[8*tap_index +: 8]);
            end
            default: begin
            end
          endcase
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access checks
  // ---------------------------------------------------------------------------
  logic refused;
  logic capture_busy;
  logic capture_start;
  logic capture_both;
  logic engine_action;

  assign refused       = ~known | (command_write ? ~writable : ~readable);
  assign capture_busy  = cap_state == CAPTURE_ARMED || cap_state == CAPTURE_RUNNING;
  assign capture_start = command_data[COMMAND_CAPTURE_NOW] | command_data[COMMAND_CAPTURE_AT_COMMIT];
  assign capture_both  = command_data[COMMAND_CAPTURE_NOW] & command_data[COMMAND_CAPTURE_AT_COMMIT];
  assign engine_action = command_data[COMMAND_APPLY] | command_data[COMMAND_PRESET];

  // Every other write that passes the decode is a shadow tap
  assign shadow_write = state == IDLE && command_valid && command_write && !refused &&
                        command_address[15:4] == ADDR_SHADOW_TAP[15:4];

  // ---------------------------------------------------------------------------
  // Access sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      later_q        <= '0;
      command_done   <= 1'b0;
      command_status <= STATUS_OK;
      command_result <= '0;
      ctrl_q         <= 4'b1000;
      swing_max_q    <= SWING_MAX_RESET;
      eye_min_q      <= EYE_MIN_RESET;
      pat_len_q      <= '0;
      pat_addr_q     <= '0;
      pat_data_low_q <= '0;
      cap_addr_q     <= '0;
      pat_wr_mem     <= '0;
      pat_wr_addr    <= '0;
      pat_wr_data    <= '0;
      ring_apply     <= 1'b0;
      ring_preset    <= 1'b0;
      ring_commit    <= 1'b0;
      cap_now        <= 1'b0;
      cap_at_commit  <= 1'b0;
      cap_rd_req     <= 1'b0;
      pat_wr_valid   <= 1'b0;
    end
    else begin
      // Strobes
      command_done  <= 1'b0;
      ring_apply    <= 1'b0;
      ring_preset   <= 1'b0;
      ring_commit   <= 1'b0;
      cap_now       <= 1'b0;
      cap_at_commit <= 1'b0;
      cap_rd_req    <= 1'b0;
      pat_wr_valid  <= 1'b0;

      case (state)
        IDLE: begin
          if (command_valid) begin
            command_done   <= 1'b1;
            command_status <= STATUS_OK;
            command_result <= '0;

            if (refused) begin
              command_status <= STATUS_ERROR;
            end

            // Reads
            else if (!command_write) begin
              if (command_address == ADDR_CAP_DATA) begin
                if (cap_addr_q[12:8] > LAST_LANE) begin
                  command_status <= STATUS_ERROR;
                end
                else if (capture_busy) begin
                  command_status <= STATUS_BUSY;
                end
                else begin
                  command_done <= 1'b0;
                  cap_rd_req   <= 1'b1;
                  state        <= READ_BACK;
                end
              end
              else begin
                command_result <= read_value;
              end
            end

            // Writes
            else begin
              case (command_address)
                ADDR_CTRL: begin
                  ctrl_q <= command_data[3:0];
                end
                ADDR_COMMAND: begin
                  if (capture_both) begin
                    command_status <= STATUS_ERROR;
                  end
                  else if (capture_start && capture_busy) begin
                    command_status <= STATUS_BUSY;
                  end
                  else if (engine_action) begin
                    command_done <= 1'b0;
                    ring_apply   <= command_data[COMMAND_APPLY];
                    ring_preset  <= command_data[COMMAND_PRESET];
                    later_q      <= command_data[COMMAND_CAPTURE_AT_COMMIT:COMMAND_COMMIT];
                    state        <= ENGINE;
                  end
                  else begin
                    ring_commit   <= command_data[COMMAND_COMMIT];
                    cap_now       <= command_data[COMMAND_CAPTURE_NOW];
                    cap_at_commit <= command_data[COMMAND_CAPTURE_AT_COMMIT];
                  end
                end
                ADDR_SWING_MAX: begin
                  swing_max_q <= command_data[SWING_W-1:0];
                end
                ADDR_EYE_MIN: begin
                  eye_min_q <= command_data[EYE_W-1:0];
                end
                ADDR_PAT_LEN: begin
                  if (cfg_source == SOURCE_PATTERN) begin
                    command_status <= STATUS_BUSY;
                  end
                  else begin
                    pat_len_q <= command_data[7:0];
                  end
                end
                ADDR_PAT_ADDR: begin
                  pat_addr_q <= command_data[9:0];
                end
                ADDR_PAT_DATA_LO: begin
                  pat_data_low_q <= command_data;
                end
                ADDR_PAT_DATA_HI: begin
                  if (pat_addr_q[9:8] == 2'd3) begin
                    command_status <= STATUS_ERROR;
                  end
                  else if (cfg_source == SOURCE_PATTERN) begin
                    command_status <= STATUS_BUSY;
                  end
                  else begin
                    pat_wr_valid    <= 1'b1;
                    pat_wr_mem      <= pat_addr_q[9:8];
                    pat_wr_addr     <= pat_addr_q[7:0];
                    pat_wr_data     <= {command_data, pat_data_low_q};
                    pat_addr_q[7:0] <= pat_addr_q[7:0] + 8'd1;
                  end
                end
                ADDR_CAP_ADDR: begin
                  cap_addr_q <= command_data[12:0];
                end
                default: begin
                end
              endcase
            end
          end
        end

        // COMMIT and capture follow the APPLY or PRESET
        ENGINE: begin
          if (ring_done) begin
            ring_commit    <= later_q[0];
            cap_now        <= later_q[1];
            cap_at_commit  <= later_q[2];
            command_done   <= 1'b1;
            command_status <= STATUS_OK;
            command_result <= '0;
            state          <= IDLE;
          end
        end

        READ_BACK: begin
          if (cap_rd_ack) begin
            command_done   <= 1'b1;
            command_status <= STATUS_OK;
            command_result <= cap_rd_data;
            if (cap_addr_q[12:8] == LAST_LANE) begin
              cap_addr_q[12:8] <= '0;
              cap_addr_q[7:0]  <= cap_addr_q[7:0] + 8'd1;
            end
            else begin
              cap_addr_q[12:8] <= cap_addr_q[12:8] + 5'd1;
            end
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
