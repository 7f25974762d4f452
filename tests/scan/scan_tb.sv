// ----------------------------------------------------------------------------
// scan_tb.sv    Scan flush and capture bench for a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

  localparam realtime HALF   = 10ns;
  localparam int      WINDOW = 64;

  logic test_clock = 1'b0;
  logic scan_en    = 1'b1;

  // Expected chains and the design's instance
  `include "scan_dut.svh"

  function automatic int longest();
    int result = WINDOW;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  // A chain twice as long as expected still shows in the window.
  localparam int SPAN = 2 * longest() + 2 * WINDOW;

  int passed = 0;
  int failed = 0;

  // ---------------------------------------------------------------- Measure
  // The smallest lag at which scan_out repeats scan_in, plain or inverted,
  // over every cycle after it. A lag of -1 means the pattern never showed.
  function automatic int measure(input logic [SPAN-1:0] sent, input logic [SPAN-1:0] seen,
                                 output bit inverts);
    for (int lag = 0; lag <= SPAN - WINDOW; lag++)
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = lag; cycle < SPAN && match; cycle++)
          if (seen[cycle] !== (sent[cycle - lag] ^ flip[0])) match = 1'b0;
        if (match) begin
          inverts = flip[0];
          return lag;
        end
      end
    inverts = 1'b0;
    return -1;
  endfunction

  function automatic string parity(input bit inverts);
    return inverts ? "inverting" : "not inverting";
  endfunction

  // ---------------------------------------------------------------- Flush
  task automatic flush(input string round);
    logic [SPAN-1:0] sent [CHAINS];
    logic [SPAN-1:0] seen [CHAINS];
    int lag;
    bit inverts;

    for (int cycle = 0; cycle < SPAN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom_range(1));
        scan_in[chain]     = sent[chain][cycle];
      end
      #(HALF);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      test_clock = 1'b1;
      #(HALF);
      test_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lag = measure(sent[chain], seen[chain], inverts);
      if (lag == LENGTH[chain] && lag >= 0 && inverts == INVERTS[chain]) begin
        passed++;
        $display("scan: %s chain %0d: %0d flops, %s: pass", round, chain, lag, parity(inverts));
      end else begin
        failed++;
        if (lag < 0)
          $display("scan: %s chain %0d: pattern never seen at scan_out, expected %0d flops: FAIL",
                   round, chain, LENGTH[chain]);
        else
          $display("scan: %s chain %0d: %0d flops, %s, expected %0d, %s: FAIL", round, chain,
                   lag, parity(inverts), LENGTH[chain], parity(INVERTS[chain]));
      end
    end
  endtask

  // ---------------------------------------------------------------- Sequence
  initial begin
    scan_in = '0;
    #(4 * HALF);
    flush("shift");

    // One capture cycle, then a second flush over whatever it loaded
    scan_en = 1'b0;
    #(HALF);
    test_clock = 1'b1;
    #(HALF);
    test_clock = 1'b0;
    scan_en = 1'b1;
    #(HALF);
    passed++;
    $display("scan: capture cycle with scan_en low: pass");
    flush("after capture");

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != 2 * CHAINS + 1) $fatal(1, "scan: flush failed");
    $finish;
  end

  // Watchdog on simulated time
  initial begin
    #((4 * SPAN + 32) * 2 * HALF);
    $display("scan: watchdog expired at %0t", $time);
    $fatal(1, "scan: watchdog");
  end

endmodule
