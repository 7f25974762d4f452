// ----------------------------------------------------------------------------
// ffe_top.sv    Transmit FFE and link-training controller
// ----------------------------------------------------------------------------
module ffe_top
  import ffe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // PCS and serializer
  input  logic [191:0]  pcs_data,
  input  logic          pcs_frame,
  output logic [1151:0] ser_data,

  // Training partner
  input  logic          trn_req_valid,
  input  logic [11:0]   trn_req_data,
  output logic          trn_req_ready,
  output logic          trn_sts_valid,
  output logic [11:0]   trn_sts_data,

  // Register ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_in_ready,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  input  logic          ring_out_ready,

  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst_port;
  logic rst_core;
  logic ring_rst_port;
  logic ring_rst_core;

  ffe_reset_sync u_reset_main (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_port  (rst_port),
    .rst_core  (rst_core)
  );

  ffe_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_port  (ring_rst_port),
    .rst_core  (ring_rst_core)
  );

  // ---------------------------------------------------------------------------
  // Symbol sources and windows
  // ---------------------------------------------------------------------------
  logic [1:0]                  cfg_source;
  logic                        cfg_precode;
  logic                        cfg_frame_commit;
  logic [7:0]                  cfg_pat_len;
  logic [2*SYMBOLS-1:0]        pattern_word;
  logic                        frame_commit_e1;
  logic [TILES*2*WINDOW-1:0]   win_data;

  ffe_feeder u_feeder (
    .clk              (clk),
    .rst              (rst_core),
    .pcs_data         (pcs_data),
    .pcs_frame        (pcs_frame),
    .cfg_source       (cfg_source),
    .cfg_precode      (cfg_precode),
    .cfg_frame_commit (cfg_frame_commit),
    .pattern_word     (pattern_word),
    .frame_commit_e1  (frame_commit_e1),
    .win_data         (win_data)
  );

  logic                        pat_wr_valid;
  logic [1:0]                  pat_wr_mem;
  logic [7:0]                  pat_wr_addr;
  logic [63:0]                 pat_wr_data;

  ffe_pattern u_pattern (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .cfg_source   (cfg_source),
    .cfg_pat_len  (cfg_pat_len),
    .pattern_word (pattern_word),
    .pat_wr_valid (pat_wr_valid),
    .pat_wr_mem   (pat_wr_mem),
    .pat_wr_addr  (pat_wr_addr),
    .pat_wr_data  (pat_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Tap sets and training
  // ---------------------------------------------------------------------------
  logic                        ring_commit;
  logic                        trained_load;
  logic [8*TRAINED-1:0]        trained_taps;
  logic                        apply_load;
  logic [8*TAPS-1:0]           shadow_taps;
  logic [SWING_W-1:0]          shadow_swing_max;
  logic [EYE_W-1:0]            shadow_eye_min;
  logic [8*TAPS-1:0]           pending_taps;
  logic [8*TAPS-1:0]           active_taps;
  logic [SWING_W-1:0]          swing_max;
  logic [EYE_W-1:0]            eye_min;
  logic [ROOM_W-1:0]           swing_room;
  logic [ROOM_W-1:0]           eye_room;
  logic                        commit_e2;
  logic                        coef_commit_north;
  logic [COEF_W-1:0]           coef_data_north;
  logic                        coef_commit_south;
  logic [COEF_W-1:0]           coef_data_south;

  ffe_coef u_coef (
    .clk               (clk),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .frame_commit_e1   (frame_commit_e1),
    .ring_commit       (ring_commit),
    .trained_load      (trained_load),
    .trained_taps      (trained_taps),
    .apply_load        (apply_load),
    .shadow_taps       (shadow_taps),
    .shadow_swing_max  (shadow_swing_max),
    .shadow_eye_min    (shadow_eye_min),
    .pending_taps      (pending_taps),
    .active_taps       (active_taps),
    .swing_max         (swing_max),
    .eye_min           (eye_min),
    .swing_room        (swing_room),
    .eye_room          (eye_room),
    .commit_e2         (commit_e2),
    .coef_commit_north (coef_commit_north),
    .coef_data_north   (coef_data_north),
    .coef_commit_south (coef_commit_south),
    .coef_data_south   (coef_data_south)
  );

  logic                        ring_apply;
  logic                        ring_preset;
  logic                        ring_done;
  logic                        engine_busy;
  logic [15:0]                 accepted_count;
  logic [15:0]                 refused_count;

  ffe_training u_training (
    .clk            (clk),
    .rst            (rst_core),
    .rst_port       (rst_port),
    .trn_req_valid  (trn_req_valid),
    .trn_req_data   (trn_req_data),
    .trn_req_ready  (trn_req_ready),
    .trn_sts_valid  (trn_sts_valid),
    .trn_sts_data   (trn_sts_data),
    .pending_taps   (pending_taps),
    .swing_room     (swing_room),
    .eye_room       (eye_room),
    .ring_apply     (ring_apply),
    .ring_preset    (ring_preset),
    .ring_done      (ring_done),
    .trained_load   (trained_load),
    .trained_taps   (trained_taps),
    .apply_load     (apply_load),
    .engine_busy    (engine_busy),
    .accepted_count (accepted_count),
    .refused_count  (refused_count)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  logic [TILES*TILE_SYMS*SLOT_W-1:0] dac_data;

  ffe_tile u_tile_0 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[0*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_north),
    .coef_commit (coef_commit_north),
    .dac_data    (dac_data[0*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  ffe_tile u_tile_1 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[1*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_south),
    .coef_commit (coef_commit_south),
    .dac_data    (dac_data[1*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  ffe_tile u_tile_2 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[2*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_north),
    .coef_commit (coef_commit_north),
    .dac_data    (dac_data[2*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  ffe_tile u_tile_3 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[3*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_south),
    .coef_commit (coef_commit_south),
    .dac_data    (dac_data[3*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  ffe_tile u_tile_4 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[4*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_north),
    .coef_commit (coef_commit_north),
    .dac_data    (dac_data[4*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  ffe_tile u_tile_5 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[5*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_south),
    .coef_commit (coef_commit_south),
    .dac_data    (dac_data[5*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  ffe_tile u_tile_6 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[6*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_north),
    .coef_commit (coef_commit_north),
    .dac_data    (dac_data[6*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  ffe_tile u_tile_7 (
    .clk         (clk),
    .rst         (rst_core),
    .win_data    (win_data[7*2*WINDOW +: 2*WINDOW]),
    .coef_data   (coef_data_south),
    .coef_commit (coef_commit_south),
    .dac_data    (dac_data[7*TILE_SYMS*SLOT_W +: TILE_SYMS*SLOT_W]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  assign scan_out[16] = 1'b0;

  // ---------------------------------------------------------------------------
  // Output and capture
  // ---------------------------------------------------------------------------
  ffe_slot_map u_slot_map (
    .clk      (clk),
    .dac_data (dac_data),
    .ser_data (ser_data)
  );

  logic [1:0]                  cap_state;
  logic                        cap_now;
  logic                        cap_at_commit;
  logic                        cap_rd_req;
  logic [7:0]                  cap_rd_word;
  logic [4:0]                  cap_rd_lane;
  logic                        cap_rd_ack;
  logic [31:0]                 cap_rd_data;

  ffe_capture u_capture (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .ser_data      (ser_data),
    .commit_e2     (commit_e2),
    .cap_now       (cap_now),
    .cap_at_commit (cap_at_commit),
    .cap_state     (cap_state),
    .cap_rd_req    (cap_rd_req),
    .cap_rd_word   (cap_rd_word),
    .cap_rd_lane   (cap_rd_lane),
    .cap_rd_ack    (cap_rd_ack),
    .cap_rd_data   (cap_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic                        access_valid;
  logic                        access_write;
  logic [15:0]                 access_address;
  logic [31:0]                 access_data;
  logic                        access_ready;
  logic                        response_valid;
  logic [1:0]                  response_status;
  logic [31:0]                 response_data;

  ffe_ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst_core),
    .ring_rst_port   (ring_rst_port),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_ready  (ring_out_ready),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_ready    (access_ready),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  // The main side of the bridge is in reset together with the registers
  // behind it, so no access completes across the edges where either changes.
  logic                        command_valid;
  logic                        command_write;
  logic [15:0]                 command_address;
  logic [31:0]                 command_data;
  logic                        command_done;
  logic [1:0]                  command_status;
  logic [31:0]                 command_result;

  ffe_ring_bridge u_bridge (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst_core),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_ready    (access_ready),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data),
    .clk             (clk),
    .main_reset      (rst_core),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_done    (command_done),
    .command_status  (command_status),
    .command_result  (command_result)
  );

  ffe_regs u_regs (
    .clk              (clk),
    .rst              (rst_core),
    .command_valid    (command_valid),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_done     (command_done),
    .command_status   (command_status),
    .command_result   (command_result),
    .cfg_source       (cfg_source),
    .cfg_precode      (cfg_precode),
    .cfg_frame_commit (cfg_frame_commit),
    .cfg_pat_len      (cfg_pat_len),
    .shadow_taps      (shadow_taps),
    .shadow_swing_max (shadow_swing_max),
    .shadow_eye_min   (shadow_eye_min),
    .ring_apply       (ring_apply),
    .ring_preset      (ring_preset),
    .ring_done        (ring_done),
    .ring_commit      (ring_commit),
    .pending_taps     (pending_taps),
    .active_taps      (active_taps),
    .swing_max        (swing_max),
    .eye_min          (eye_min),
    .engine_busy      (engine_busy),
    .accepted_count   (accepted_count),
    .refused_count    (refused_count),
    .pat_wr_valid     (pat_wr_valid),
    .pat_wr_mem       (pat_wr_mem),
    .pat_wr_addr      (pat_wr_addr),
    .pat_wr_data      (pat_wr_data),
    .cap_state        (cap_state),
    .cap_now          (cap_now),
    .cap_at_commit    (cap_at_commit),
    .cap_rd_req       (cap_rd_req),
    .cap_rd_word      (cap_rd_word),
    .cap_rd_lane      (cap_rd_lane),
    .cap_rd_ack       (cap_rd_ack),
    .cap_rd_data      (cap_rd_data)
  );

endmodule
