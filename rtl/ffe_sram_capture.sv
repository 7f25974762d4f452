// ----------------------------------------------------------------------------
// ffe_sram_capture.sv    Capture SRAM with its own clock gate
// ----------------------------------------------------------------------------
module ffe_sram_capture (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic sram_clk;

  // Clock runs only on cycles with an access
  ffe_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram7_256x256 u_sram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (sram_clk),
    .ce_in   (access)
  );

endmodule
