// ----------------------------------------------------------------------------
// ffe_reset_sync.sv    Reset synchronizer and distribution delay
// ----------------------------------------------------------------------------
module ffe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port,
  output logic rst_core
);

  // Synchronizer, assertion and release
  logic [2:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[1:0], ~rst_n};
  end

  // Distribution delay, loaded on the four edges after the synchronizer
  // output changes
  logic [3:0] delay_q;

  always_ff @(posedge clk) begin
    delay_q <= {delay_q[2:0], sync_q[2]};
  end

  // The accepting ports close on the edge after the synchronizer output
  // rises, four edges ahead of the logic, and open on the edge on which the
  // logic leaves reset. Both are registered against this level.
  logic port_hold;

  assign port_hold = sync_q[2] | (|delay_q);

  // Test takes the reset pin straight through. The pin enters the two
  // selects only through one kept AND with scan_mode, so that no gate after
  // the synchronizer reads the pin where scan_mode is 0. Written as a plain
  // select, synthesis had merged it with the synchronizer's output into one
  // OR-AND gate with a redundant (consensus) term, (rst_n | ~delay_q[3]), that
  // passes the pin whatever scan_mode holds, and the reset crossing check
  // found the raw reset at 1,798 gates and registers after the synchronizer.
  (* keep *) logic test_reset;

  assign test_reset = scan_mode & ~rst_n;
  assign rst_port   = test_reset | (~scan_mode & port_hold);
  assign rst_core   = test_reset | (~scan_mode & delay_q[3]);

endmodule
