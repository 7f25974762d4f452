// ----------------------------------------------------------------------------
// fourstate_tb.sv    Unknown-state check of the outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fourstate_tb;

  localparam real MAIN_PERIOD  = 0.888;
  localparam real RING_PERIOD  = 10.0;
  localparam real RING_PHASE   = 2.71;
  localparam int  RESET_EDGES  = 4;
  localparam int  SETTLE_EDGES = 8;
  localparam int  TAIL_EDGES   = 40;

  localparam logic [1:0] OP_READ = 2'd0;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic          clk            = 1'b0;
  logic          rst_n          = 1'b1;
  logic [191:0]  pcs_data       = '0;
  logic          pcs_frame      = 1'b0;
  wire  [1151:0] ser_data;
  logic          trn_req_valid  = 1'b0;
  logic [11:0]   trn_req_data   = '0;
  wire           trn_req_ready;
  wire           trn_sts_valid;
  wire  [11:0]   trn_sts_data;
  logic          ring_clk       = 1'b0;
  logic          ring_rst_n     = 1'b1;
  logic          ring_in_valid  = 1'b0;
  logic [31:0]   ring_in_data   = '0;
  wire           ring_in_ready;
  wire           ring_out_valid;
  wire  [31:0]   ring_out_data;
  logic          ring_out_ready = 1'b1;
  logic          scan_en        = 1'b0;
  logic          scan_mode      = 1'b0;
  logic [16:0]   scan_in        = '0;
  wire  [16:0]   scan_out;

  ffe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pcs_data       (pcs_data),
    .pcs_frame      (pcs_frame),
    .ser_data       (ser_data),
    .trn_req_valid  (trn_req_valid),
    .trn_req_data   (trn_req_data),
    .trn_req_ready  (trn_req_ready),
    .trn_sts_valid  (trn_sts_valid),
    .trn_sts_data   (trn_sts_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Power-up state of the bridge
  // ==========================================================================
  // The bridge's never-reset flops get a random two-state start and every
  // other register starts at X. They are forced at time 0 and released
  // before the first edge, after which each keeps its value until its own
  // logic writes it. +x_bridge leaves them at X as well.
  int unsigned seed     = 1;
  bit          x_bridge = 1'b0;
  logic [3:0]  start_toggles;
  logic [48:0] start_access;
  logic [33:0] start_response;
  logic [3:0]  start_sync;

  initial begin : bridge_start
    void'($value$plusargs("seed=%d", seed));
    x_bridge = $test$plusargs("x_bridge");
    void'($urandom(seed));
    start_toggles  = 4'($urandom);
    start_access   = {17'($urandom), $urandom};
    start_response = {2'($urandom), $urandom};
    start_sync     = 4'($urandom);

    if (!x_bridge) begin
      force dut.u_bridge.request_toggle                  = start_toggles[0];
      force dut.u_bridge.acknowledge_toggle              = start_toggles[1];
      force dut.u_bridge.held_write                      = start_access[48];
      force dut.u_bridge.held_address                    = start_access[47:32];
      force dut.u_bridge.held_data                       = start_access[31:0];
      force dut.u_bridge.returned_status                 = start_response[33:32];
      force dut.u_bridge.returned_data                   = start_response[31:0];
      force dut.u_bridge.u_request_sync.stage_first      = start_sync[0];
      force dut.u_bridge.u_request_sync.stage_second     = start_sync[1];
      force dut.u_bridge.u_acknowledge_sync.stage_first  = start_sync[2];
      force dut.u_bridge.u_acknowledge_sync.stage_second = start_sync[3];
      #(0.1);
      release dut.u_bridge.request_toggle;
      release dut.u_bridge.acknowledge_toggle;
      release dut.u_bridge.held_write;
      release dut.u_bridge.held_address;
      release dut.u_bridge.held_data;
      release dut.u_bridge.returned_status;
      release dut.u_bridge.returned_data;
      release dut.u_bridge.u_request_sync.stage_first;
      release dut.u_bridge.u_request_sync.stage_second;
      release dut.u_bridge.u_acknowledge_sync.stage_first;
      release dut.u_bridge.u_acknowledge_sync.stage_second;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : main_clock
    #(MAIN_PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(MAIN_PERIOD / 2.0);
      clk = 1'b0;
      #(MAIN_PERIOD / 2.0);
    end
  end

  initial begin : ring_clock
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A domain's outputs are checked from the edge after its registers took
  // their reset values, SETTLE_EDGES edges after the reset input fell, to the
  // end of the run. An if on an unknown enable takes its else branch, so an
  // unknown enable can hide behind known outputs. The bridge's two toggle
  // comparisons are therefore watched as well, and both ring reads must be
  // answered. scan_out is not checked, because the RTL ties it low until the
  // chains are stitched in the layout.
  bit main_checked = 1'b0;
  bit ring_checked = 1'b0;
  int main_samples = 0;
  int ring_samples = 0;
  int unknowns     = 0;
  int words_out    = 0;

  function automatic void unknown(input string signal, input string value);
    unknowns++;
    if (unknowns <= 20)
      $display("fourstate: %0.3f ns: %s is %s", $realtime, signal, value);
  endfunction

  always @(posedge clk) if (main_checked) begin
    main_samples++;
    if ($isunknown(trn_req_ready)) unknown("trn_req_ready", $sformatf("%b", trn_req_ready));
    if ($isunknown(trn_sts_valid)) unknown("trn_sts_valid", $sformatf("%b", trn_sts_valid));
    if ($isunknown(trn_sts_data))  unknown("trn_sts_data",  $sformatf("%b", trn_sts_data));
    if ($isunknown(dut.u_bridge.arrived))
      unknown("bridge arrived", $sformatf("%b", dut.u_bridge.arrived));
  end

  always @(posedge ring_clk) if (ring_checked) begin
    ring_samples++;
    if ($isunknown(ring_in_ready))  unknown("ring_in_ready",  $sformatf("%b", ring_in_ready));
    if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    if (ring_out_valid === 1'b1) begin
      words_out++;
      if ($isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
      else if (words_out % 2 == 1)
        $display("fourstate: response status %0d", ring_out_data[25:24]);
    end
    if ($isunknown(dut.u_bridge.access_ready))
      unknown("bridge access_ready", $sformatf("%b", dut.u_bridge.access_ready));
  end

  task automatic finish_run(input string reason);
    $display("fourstate: %0d main samples, %0d ring samples, %0d ring words out, %0d unknown",
             main_samples, ring_samples, words_out, unknowns);
    if (reason != "") $display("fourstate: %s", reason);
    if (reason == "" && unknowns == 0) begin
      $display("fourstate: PASS");
      $finish;
    end
    $fatal(1, "fourstate: FAIL");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset is held low across exactly RESET_EDGES rising edges of its own
  // clock, and the other reset is pulsed only after it is released.
  task automatic pulse_main_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  endtask

  initial begin : main_watch
    @(negedge rst_n);
    repeat (SETTLE_EDGES) @(posedge clk);
    #(0.01) main_checked = 1'b1;
  end

  initial begin : ring_watch
    @(negedge ring_rst_n);
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    #(0.01) ring_checked = 1'b1;
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================
  task automatic ring_send(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_read_id(input logic [7:0] tag);
    ring_send({OP_READ, 4'd0, 2'd0, tag, 16'h0000});
    ring_send(32'h0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  string order = "main_first";

  initial begin : run
    void'($value$plusargs("order=%s", order));
    $display("fourstate: order %s, seed %0d, bridge start %s", order, seed,
             x_bridge ? "X" : $sformatf("toggles %b, sync %b, access %h, response %h",
                                        start_toggles[1:0], start_sync, start_access, start_response));

    if (order == "main_first") begin
      pulse_main_reset();
      pulse_ring_reset();
    end
    else if (order == "ring_first") begin
      pulse_ring_reset();
      pulse_main_reset();
    end
    else $fatal(1, "fourstate: unknown order %s", order);

    wait (main_checked && ring_checked);
    repeat (4) @(posedge ring_clk);

    // Two reads, so that ring_out_data is checked on response words
    ring_read_id(8'd1);
    ring_read_id(8'd2);
    repeat (TAIL_EDGES) @(posedge ring_clk);

    if (words_out != 4) finish_run($sformatf("expected 4 ring words out, saw %0d", words_out));
    else finish_run("");
  end

  initial begin : watchdog
    #(5000.0);
    finish_run("run did not finish");
  end

endmodule
