// ----------------------------------------------------------------------------
// ffe_sram_pattern.sv    Pattern SRAM with its own clock gate
// ----------------------------------------------------------------------------
module ffe_sram_pattern (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // Clock runs only on cycles with an access
  ffe_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_sram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (sram_clk),
    .ce_in   (access)
  );

endmodule
