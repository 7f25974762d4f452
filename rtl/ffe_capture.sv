// ----------------------------------------------------------------------------
// ffe_capture.sv    Capture control, code encoder and read-back
// ----------------------------------------------------------------------------
module ffe_capture
  import ffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [SYMBOLS*SLOT_W-1:0] ser_data,
  input  logic                      commit_e2,
  input  logic                      cap_now,
  input  logic                      cap_at_commit,
  output logic [1:0]                cap_state,
  input  logic                      cap_rd_req,
  input  logic [7:0]                cap_rd_word,
  input  logic [4:0]                cap_rd_lane,
  output logic                      cap_rd_ack,
  output logic [31:0]               cap_rd_data
);

  localparam int MEMORIES = 3;
  localparam int CODE_W   = 8;
  localparam int MEMORY_W = SYMBOLS * CODE_W / MEMORIES;

  // The commit strobe of word j is seen on edge 3 and word j is in ser_data
  // after edge 9, so the wait counts edges 4 to 8.
  localparam logic [2:0] COMMIT_WAIT = 3'd5;

  // The low two bits are STATUS.CAPTURE
  typedef enum logic [2:0] {
    IDLE     = {1'b0, CAPTURE_IDLE},
    ARMED    = {1'b0, CAPTURE_ARMED},
    RUNNING  = {1'b0, CAPTURE_RUNNING},
    DONE     = {1'b0, CAPTURE_DONE},
    WAITING  = {1'b1, CAPTURE_ARMED},
    FLUSHING = {1'b1, CAPTURE_RUNNING}
  } state_t;

  // ---------------------------------------------------------------------------
  // Code encoder
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] line_count(logic [6:0] lines);
    logic [2:0] count;
    count = 3'd0;
    for (int line = 0; line < 7; line++)
      count = count + 3'(lines[line]);
    return count;
  endfunction

  logic [SYMBOLS*CODE_W-1:0] codes;

  for (genvar slot = 0; slot < SYMBOLS; slot++) begin : g_slot
    logic [SLOT_W-1:0] value;

    assign value                        = ser_data[SLOT_W*slot +: SLOT_W];
    assign codes[CODE_W*slot +: CODE_W] = {line_count(value[11:5]), value[4:0]};
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  state_t     state_q;
  logic [2:0] wait_q;
  logic [7:0] count_q;
  logic       take;

  assign take      = state_q == RUNNING;
  assign cap_state = state_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      wait_q  <= 3'd0;
      count_q <= 8'd0;
    end
    else begin
      case (state_q)
        IDLE, DONE: begin
          if (cap_now)
            state_q <= RUNNING;
          else if (cap_at_commit)
            state_q <= ARMED;
        end
        ARMED: begin
          if (commit_e2) begin
            state_q <= WAITING;
            wait_q  <= COMMIT_WAIT;
          end
        end
        WAITING: begin
          if (wait_q == 3'd0)
            state_q <= RUNNING;
          else
            wait_q <= wait_q - 3'd1;
        end
        RUNNING: begin
          count_q <= count_q + 8'd1;
          if (count_q == 8'd255)
            state_q <= FLUSHING;
        end
        default: begin
          state_q <= DONE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write and read pipeline
  // ---------------------------------------------------------------------------
  // Codes are registered before the write so that the path from the south
  // band to the memories starts at a register.
  logic                      data_clk;
  logic [SYMBOLS*CODE_W-1:0] data_q;
  logic [7:0]                write_word_q;

  ffe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q       <= codes;
    write_word_q <= count_q;
  end

  logic [MEMORIES-1:0] access_q;
  logic                write_q;
  logic                read_q;
  logic                fetch_q;
  logic [7:0]          read_word_q;
  logic [4:0]          read_lane_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q   <= '0;
      write_q    <= 1'b0;
      read_q     <= 1'b0;
      fetch_q    <= 1'b0;
      cap_rd_ack <= 1'b0;
    end
    else begin
      for (int memory = 0; memory < MEMORIES; memory++)
        access_q[memory] <= take || (cap_rd_req && cap_rd_lane[4:3] == 2'(memory));
      write_q    <= take;
      read_q     <= cap_rd_req;
      fetch_q    <= read_q;
      cap_rd_ack <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_rd_req) begin
      read_word_q <= cap_rd_word;
      read_lane_q <= cap_rd_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  logic [MEMORIES-1:0][MEMORY_W-1:0] read_data;
  logic [7:0]                        address;

  assign address = write_q ? write_word_q : read_word_q;

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    ffe_sram_capture u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .access     (access_q[memory]),
      .write      (write_q),
      .address    (address),
      .write_data (data_q[MEMORY_W*memory +: MEMORY_W]),
      .read_data  (read_data[memory])
    );
  end

  // Lane l is 32 bits of memory l / 8
  logic [MEMORY_W-1:0] row;
  logic [31:0]         lane_data;

  always_comb begin
    case (read_lane_q[4:3])
      2'd0:    row = read_data[0];
      2'd1:    row = read_data[1];
      2'd2:    row = read_data[2];
      default: row = '0;
    endcase
    lane_data = row[32*read_lane_q[2:0] +: 32];
  end

  always_ff @(posedge clk) begin
    if (fetch_q)
      cap_rd_data <= lane_data;
  end

endmodule
