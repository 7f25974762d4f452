// ----------------------------------------------------------------------------
// ffe_sync_bit.sv    Two-flop synchronizer for one crossing bit
// ----------------------------------------------------------------------------
module ffe_sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // No reset: a reset here would fake a toggle on the crossing
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
