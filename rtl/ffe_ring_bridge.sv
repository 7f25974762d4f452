// ----------------------------------------------------------------------------
// ffe_ring_bridge.sv    Toggle handshake from the ring into the main clock
// ----------------------------------------------------------------------------
module ffe_ring_bridge
  import ffe_pkg::*;
(
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        access_ready,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  // Main side
  input  logic        clk,
  input  logic        main_reset,
  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  input  logic        command_done,
  input  logic [1:0]  command_status,
  input  logic [31:0] command_result
);

  logic request_toggle;
  logic request_sync;
  logic acknowledge_toggle;
  logic acknowledge_sync;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------
  // The request toggle and the held access have no reset. A ring reset must
  // not create or repeat a transfer, and an access already raised must stay
  // stable until the main side has answered it.
  logic        issue;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;

  assign access_ready = request_toggle == acknowledge_sync;
  assign issue        = access_valid & access_ready;

  always_ff @(posedge ring_clk) begin
    if (issue) begin
      request_toggle <= ~request_toggle;
      held_write     <= access_write;
      held_address   <= access_address;
      held_data      <= access_data;
    end
  end

  ffe_sync_bit u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Response, taken once the synchronized acknowledge has followed
  logic waiting;
  logic answered;

  assign answered = waiting & access_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      waiting        <= 1'b0;
      response_valid <= 1'b0;
    end
    else begin
      waiting        <= issue | (waiting & ~access_ready);
      response_valid <= answered;
    end
  end

  logic [1:0]  returned_status;
  logic [31:0] returned_data;

  always_ff @(posedge ring_clk) begin
    if (answered) begin
      response_status <= returned_status;
      response_data   <= returned_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Main side
  // ---------------------------------------------------------------------------
  ffe_sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  // An access is outstanding whenever the toggles differ. The first access
  // after every main reset is refused with RESET, so that the ring learns
  // that its registers and shadow were cleared.
  logic arrived;
  logic pending;
  logic notice_q;
  logic start;
  logic refuse;

  assign arrived = request_sync != acknowledge_toggle;
  assign start   = ~main_reset & ~pending & arrived & ~notice_q;
  assign refuse  = ~main_reset & ~pending & arrived & notice_q;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      pending       <= 1'b0;
      command_valid <= 1'b0;
      notice_q      <= 1'b1;
    end
    else begin
      command_valid <= start;
      if (start)
        pending <= 1'b1;
      else if (command_done)
        pending <= 1'b0;
      if (refuse)
        notice_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      command_write   <= held_write;
      command_address <= held_address;
      command_data    <= held_data;
    end
  end

  // Acknowledge and response, never reset. Each answer copies the
  // synchronized request into the acknowledge and writes the response in
  // the same cycle, so a response already returned is never changed.
  logic reset_answer;
  logic answer;

  assign reset_answer = main_reset | refuse;
  assign answer       = arrived & (reset_answer | (pending & command_done));

  always_ff @(posedge clk) begin
    if (answer) begin
      acknowledge_toggle <= request_sync;
      if (reset_answer) begin
        returned_status <= STATUS_RESET;
        returned_data   <= '0;
      end
      else begin
        returned_status <= command_status;
        returned_data   <= command_result;
      end
    end
  end

endmodule
