// ----------------------------------------------------------------------------
// ffe_ring_node.sv    Register ring node in the ring clock domain
// ----------------------------------------------------------------------------
module ffe_ring_node
  import ffe_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_rst_port,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        ring_out_ready,

  // Accesses for this node
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_ready,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    RECEIVE_HEADER,
    RECEIVE_DATA,
    ISSUE,
    WAIT,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t      state;
  logic [31:0] header_q;
  logic [31:0] data_q;
  logic        take;
  logic        sent;

  assign take = ring_in_valid & ring_in_ready;
  assign sent = ring_out_valid & ring_out_ready;

  // Header fields
  logic [1:0] op;
  logic [3:0] hop;

  assign op  = header_q[31:30];
  assign hop = header_q[29:26];

  // Response header with OP 2 and HOP 0
  function automatic logic [31:0] response_header(logic [23:0] tag_address, logic [1:0] status);
    return {OP_RESPONSE, 4'd0, status, tag_address};
  endfunction

  // ---------------------------------------------------------------------------
  // Packet handling
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state          <= RECEIVE_HEADER;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
    else begin
      case (state)
        RECEIVE_HEADER: begin
          if (take) begin
            header_q <= ring_in_data;
            state    <= RECEIVE_DATA;
          end
        end

        // Responses pass unchanged, other packets pass until HOP reaches 0
        RECEIVE_DATA: begin
          if (take) begin
            data_q <= ring_in_data;
            case (op)
              OP_RESPONSE: begin
                ring_out_valid <= 1'b1;
                ring_out_data  <= header_q;
                state          <= SEND_HEADER;
              end
              OP_READ, OP_WRITE, OP_RESERVED: begin
                if (hop != 4'd0) begin
                  ring_out_valid <= 1'b1;
                  ring_out_data  <= {header_q[31:30], hop - 4'd1, header_q[25:0]};
                  state          <= SEND_HEADER;
                end
                else if (op == OP_RESERVED) begin
                  data_q         <= '0;
                  ring_out_valid <= 1'b1;
                  ring_out_data  <= response_header(header_q[23:0], STATUS_ERROR);
                  state          <= SEND_HEADER;
                end
                else begin
                  state <= ISSUE;
                end
              end
            endcase
          end
        end

        ISSUE: begin
          if (access_ready)
            state <= WAIT;
        end

        WAIT: begin
          if (response_valid) begin
            data_q         <= response_data;
            ring_out_valid <= 1'b1;
            ring_out_data  <= response_header(header_q[23:0], response_status);
            state          <= SEND_HEADER;
          end
        end

        SEND_HEADER: begin
          if (sent) begin
            ring_out_data <= data_q;
            state         <= SEND_DATA;
          end
        end

        SEND_DATA: begin
          if (sent) begin
            ring_out_valid <= 1'b0;
            state          <= RECEIVE_HEADER;
          end
        end

        default: state <= RECEIVE_HEADER;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Upstream ready
  // ---------------------------------------------------------------------------
  // Closed from the second word of a packet until the packet has left, and
  // from the edge after the reset synchronizer output rises until the edge
  // on which the node leaves reset. The port reset covers the core reset,
  // so an idle node opens the port on its first running edge.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_port)
      ring_in_ready <= 1'b0;
    else if (state == RECEIVE_HEADER)
      ring_in_ready <= 1'b1;
    else if (state == RECEIVE_DATA && take)
      ring_in_ready <= 1'b0;
    else if (state == SEND_DATA && sent)
      ring_in_ready <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Access for this node
  // ---------------------------------------------------------------------------
  assign access_valid   = state == ISSUE;
  assign access_write   = op == OP_WRITE;
  assign access_address = header_q[15:0];
  assign access_data    = data_q;

endmodule
