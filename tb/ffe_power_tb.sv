// ----------------------------------------------------------------------------
// ffe_power_tb.sv    Full-swing trained workload for activity
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ffe_power_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  TAPS         = 16;
  localparam int  LATENCY      = 9;
  localparam real MAIN_HALF    = 0.444;
  localparam real RING_HALF    = 5.0;
  localparam real RING_PHASE   = 1.93;
  localparam int  RESET_RING   = 16;
  localparam int  FRAME_PERIOD = 64;
  localparam int  SETUP_LIMIT  = 60000;

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_RESET = 2'd3;

  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CTRL        = 16'h0001;
  localparam logic [15:0] A_COMMAND     = 16'h0002;
  localparam logic [15:0] A_STATUS      = 16'h0003;
  localparam logic [15:0] A_TRN_COUNT   = 16'h0004;
  localparam logic [15:0] A_SWING_LIMIT = 16'h0007;
  localparam logic [15:0] A_EYE_LIMIT   = 16'h0008;
  localparam logic [15:0] A_SHADOW      = 16'h0010;
  localparam logic [15:0] A_ACTIVE      = 16'h0030;

  localparam logic [31:0] ID_VALUE   = 32'hFFE0_0110;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0008;
  localparam logic [31:0] APPLY      = 32'h0000_0001;

  localparam logic [1:0] STEP_UP   = 2'b01;
  localparam logic [1:0] STEP_DOWN = 2'b10;

  // Long-reach set, tap j being c(j-4), with a swing of 1,103 and an eye of
  // -2,801. Its peak sum of 3 x 1,103 lies far past the sums of +2,024 and
  // -2,041 at which the codes reach 255 and 0, so random data reaches each
  // end about once in a thousand symbols. With c(0) at most 127, no set
  // whose eye is open can reach either end.
  function automatic int target_tap(input int j);
    case (j)
      0:       return 24;
      1:       return -48;
      2:       return 88;
      3:       return -112;
      4:       return 127;
      5:       return -104;
      6:       return -94;
      7:       return -86;
      8:       return -78;
      9:       return -70;
      10:      return -62;
      11:      return -54;
      12:      return -48;
      13:      return -42;
      14:      return -36;
      default: return -30;
    endcase
  endfunction

  function automatic bit trained(input int j);
    return j >= 1 && j <= 5;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic          clk            = 1'b0;
  logic          rst_n          = 1'b0;
  logic [191:0]  pcs_data       = '0;
  logic          pcs_frame      = 1'b0;
  wire  [1151:0] ser_data;
  logic          trn_req_valid  = 1'b0;
  logic [11:0]   trn_req_data   = '0;
  wire           trn_req_ready;
  wire           trn_sts_valid;
  wire  [11:0]   trn_sts_data;
  logic          ring_clk       = 1'b0;
  logic          ring_rst_n     = 1'b0;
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
  // Run control
  // ==========================================================================
  int    seed       = 1;
  int    cycles     = 5000;
  int    zero_tap   = -1;
  string dump_file  = "";
  string cases      = "tests/cases";
  int    errors     = 0;
  string first_error = "";

  task automatic fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    $display("power_tb: error: %s", message);
  endtask

  initial begin
    forever begin
      #(MAIN_HALF);
      clk = 1'b1;
      #(MAIN_HALF);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // ==========================================================================
  // Filter model
  // ==========================================================================
  // Gray map of a PCS symbol to its level index
  function automatic logic [191:0] levels_of(input logic [191:0] pcs);
    logic [191:0] levels;
    for (int i = 0; i < 96; i++) levels[2*i +: 2] = {pcs[2*i+1], pcs[2*i+1] ^ pcs[2*i]};
    return levels;
  endfunction

  function automatic int tap_of(input logic [8*TAPS-1:0] set, input int j);
    return int'($signed(set[8*j +: 8]));
  endfunction

  function automatic int code_of_sum(input int sum);
    int q;
    q = (sum + 8) >>> 4;
    if (q > 127) q = 127;
    if (q < -128) q = -128;
    return q + 128;
  endfunction

  // Codes of one output word, symbol n on bits 8n+7:8n
  function automatic logic [767:0] filter_codes(input logic [191:0] previous, input logic [191:0] current,
                                                input logic [191:0] upcoming, input logic [8*TAPS-1:0] set);
    logic [767:0] codes;
    int           level [0:110];
    int           sum;
    for (int i = 0; i < 11; i++) level[i] = 2 * int'(previous[2*(85+i) +: 2]) - 3;
    for (int i = 0; i < 96; i++) level[11+i] = 2 * int'(current[2*i +: 2]) - 3;
    for (int i = 0; i < 4; i++) level[107+i] = 2 * int'(upcoming[2*i +: 2]) - 3;
    for (int n = 0; n < 96; n++) begin
      sum = 0;
      for (int j = 0; j < TAPS; j++) sum += tap_of(set, j) * level[15 + n - j];
      codes[8*n +: 8] = 8'(code_of_sum(sum));
    end
    return codes;
  endfunction

  // Slot s carries symbol 12 (s mod 8) + s / 8, as five binary bits and a thermometer
  function automatic logic [1151:0] slots_of(input logic [767:0] codes);
    logic [1151:0] slots;
    logic [7:0]    code;
    for (int s = 0; s < 96; s++) begin
      code = codes[8*(12*(s%8) + s/8) +: 8];
      slots[12*s +: 12] = {7'((8'd1 << code[7:5]) - 8'd1), code[4:0]};
    end
    return slots;
  endfunction

  function automatic int swing_of(input logic [8*TAPS-1:0] set);
    int total = 0;
    for (int j = 0; j < TAPS; j++) total += (tap_of(set, j) < 0) ? -tap_of(set, j) : tap_of(set, j);
    return total;
  endfunction

  function automatic int eye_of(input logic [8*TAPS-1:0] set);
    int cursor = tap_of(set, 4);
    return cursor - 3 * (swing_of(set) - ((cursor < 0) ? -cursor : cursor));
  endfunction

  // The filter model against the golden words of the reference model
  task automatic check_filter_model();
    logic [7:0]   golden_taps   [0:TAPS-1];
    logic [191:0] golden_levels [0:33];
    logic [767:0] golden_codes  [0:31];
    logic [8*TAPS-1:0] set;
    string        names [0:2];
    int           handle;
    int           wrong = 0;

    names[0] = {cases, "/fir_taps.hex"};
    names[1] = {cases, "/fir_levels.hex"};
    names[2] = {cases, "/fir_codes.hex"};
    for (int f = 0; f < 3; f++) begin
      handle = $fopen(names[f], "r");
      if (handle == 0) begin
        fail($sformatf("golden file %s cannot be read", names[f]));
        return;
      end
      $fclose(handle);
    end

    for (int j = 0; j < TAPS; j++) golden_taps[j] = 8'h80;
    for (int w = 0; w < 34; w++) golden_levels[w] = '1;
    for (int w = 0; w < 32; w++) golden_codes[w] = '1;
    $readmemh(names[0], golden_taps);
    $readmemh(names[1], golden_levels);
    $readmemh(names[2], golden_codes);
    if (golden_levels[33] === '1 || golden_codes[31] === '1) begin
      fail($sformatf("golden files in %s are short", cases));
      return;
    end

    for (int j = 0; j < TAPS; j++) set[8*j +: 8] = golden_taps[j];
    for (int w = 1; w <= 32; w++)
      if (filter_codes(golden_levels[w-1], golden_levels[w], golden_levels[w+1], set) !== golden_codes[w-1])
        wrong++;
    if (wrong != 0) fail($sformatf("filter model differs from the golden codes in %0d of 32 words", wrong));
  endtask

  // ==========================================================================
  // Main-clock side
  // ==========================================================================
  // Inputs change and outputs are read on the falling edge. The word seen
  // on ser_data there was launched by the rising edge before it, so it is
  // the output of the input word put out LATENCY + 1 falling edges earlier.
  logic [63:0]   random_state = '0;
  logic [191:0]  level_h [0:15];
  logic [8*TAPS-1:0] model_set = '0;
  int            cycle        = 0;
  int            frame_every  = 0;
  bit            frame_once   = 1'b0;
  bit            window_open  = 1'b0;
  bit            window_ask   = 1'b0;
  bit            window_done  = 1'b0;
  int            window_first = 0;
  realtime       window_start = 0.0;
  int            words_checked = 0;
  int            words_wrong   = 0;
  int            code_min     = 256;
  int            code_max     = -1;
  bit [255:0]    code_seen    = '0;

  function automatic logic [63:0] mix(input logic [63:0] state);
    logic [63:0] z;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  task automatic check_output();
    logic [1151:0] expected;
    logic [767:0]  codes;
    int            code;
    codes    = filter_codes(level_h[(cycle - LATENCY - 2) & 15], level_h[(cycle - LATENCY - 1) & 15],
                            level_h[(cycle - LATENCY) & 15], model_set);
    expected = slots_of(codes);
    words_checked++;
    if (ser_data !== expected) begin
      words_wrong++;
      if (words_wrong <= 4)
        for (int s = 0; s < 96; s++)
          if (ser_data[12*s +: 12] !== expected[12*s +: 12]) begin
            fail($sformatf("cycle %0d slot %0d: %03h, the model gives %03h", cycle, s,
                           ser_data[12*s +: 12], expected[12*s +: 12]));
            break;
          end
    end
    for (int s = 0; s < 96; s++) begin
      code = 32 * $countones(ser_data[12*s + 5 +: 7]) + int'(ser_data[12*s +: 5]);
      if (code < code_min) code_min = code;
      if (code > code_max) code_max = code;
      code_seen[code & 255] = 1'b1;
    end
  endtask

  always @(negedge clk) begin : main_side
    logic [191:0] word;
    cycle = cycle + 1;

    // measurement window
    if (window_open) begin
      if (cycle == window_first + cycles) begin
        window_open = 1'b0;
        window_done = 1'b1;
      end else begin
        check_output();
      end
    end else if (window_ask && !window_done) begin
      window_ask   = 1'b0;
      window_first = cycle;
      window_start = $realtime;
      window_open  = 1'b1;
      if (dump_file != "") begin
        $dumpfile(dump_file);
        $dumpvars(0, dut);
      end
      check_output();
    end

    // random PCS word
    for (int k = 0; k < 3; k++) begin
      random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
      word[64*k +: 64] = mix(random_state);
    end
    pcs_data = word;
    level_h[cycle & 15] = levels_of(word);

    // training frames
    pcs_frame  = frame_once || (frame_every != 0 && cycle % frame_every == 0);
    frame_once = 1'b0;
  end

  // ==========================================================================
  // Training partner
  // ==========================================================================
  logic [8*TAPS-1:0] pending_set = '0;
  int                requests    = 0;
  int                statuses    = 0;
  bit                training_ok = 1'b1;
  bit                counting    = 1'b0;

  // Counted from the end of the reset, since the status register holds its
  // power-up value until the reset reaches it.
  always @(negedge clk)
    if (counting && trn_sts_valid === 1'b1) statuses++;

  // One request, offered while the port is ready and then checked as accepted
  task automatic train_step(input logic [11:0] request, input logic [4:0] changed);
    int waited = 0;
    @(negedge clk);
    while (trn_req_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 100) begin
      fail("trn_req_ready stayed low for 100 cycles");
      training_ok = 1'b0;
      return;
    end
    trn_req_valid = 1'b1;
    trn_req_data  = request;
    requests++;
    @(negedge clk);
    trn_req_valid = 1'b0;
    trn_req_data  = '0;

    waited = 0;
    while (trn_sts_valid !== 1'b1 && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (trn_sts_valid !== 1'b1) begin
      fail($sformatf("no status for training request %03h", request));
      training_ok = 1'b0;
    end else if (trn_sts_data !== {request[11], 3'b000, changed, 3'd0}) begin
      fail($sformatf("training request %03h: status %03h, UPDATED with mask %05b expected", request,
                     trn_sts_data, changed));
      training_ok = 1'b0;
    end
  endtask

  // Trained taps c(-3) to c(+1) stepped from the preset to their targets, all
  // that still differ moving together
  task automatic train_walk(input logic [8*TAPS-1:0] goal);
    logic [11:0] request;
    logic [4:0]  changed;
    int          now, aim;
    for (int step = 0; step < 256 && training_ok; step++) begin
      request = {1'(step), 11'd0};
      changed = '0;
      for (int i = 0; i < 5; i++) begin
        now = tap_of(pending_set, i + 1);
        aim = tap_of(goal, i + 1);
        if (aim != now) begin
          changed[i] = 1'b1;
          request[2*i +: 2] = (aim > now) ? STEP_UP : STEP_DOWN;
          pending_set[8*(i+1) +: 8] = 8'((aim > now) ? now + 1 : now - 1);
        end
      end
      if (changed == 0) break;
      train_step(request, changed);
    end
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // ring_out_ready stays 1, so every falling edge with ring_out_valid at 1
  // shows a new word.
  logic [31:0] ring_words [0:3];
  int          ring_count = 0;
  logic [7:0]  ring_tag   = 8'h40;

  always @(negedge ring_clk)
    if (ring_out_valid === 1'b1) begin
      if (ring_count < 4) ring_words[ring_count] = ring_out_data;
      ring_count++;
    end

  task automatic ring_put(input logic [31:0] word);
    int waited = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    while (ring_in_ready !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 200) fail($sformatf("ring word %08h not taken in 200 ring cycles", word));
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [31:0] header;
    int          waited = 0;
    ring_tag   = ring_tag + 8'd1;
    header     = {op, 4'd0, 2'd0, ring_tag, address};
    ring_count = 0;
    ring_put(header);
    ring_put(data);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    while (ring_count < 2 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    status    = 2'bxx;
    read_data = 'x;
    if (ring_count != 2) begin
      fail($sformatf("%0d response words to the access of %04h", ring_count, address));
    end else if (ring_words[0] !== {OP_RESPONSE, 4'd0, ring_words[0][25:24], ring_tag, address}) begin
      fail($sformatf("response header %08h to the access of %04h with tag %02h", ring_words[0], address, ring_tag));
    end else begin
      status    = ring_words[0][25:24];
      read_data = ring_words[1];
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] unused;
    ring_access(OP_WRITE, address, data, status, unused);
    if (status !== ST_OK) fail($sformatf("write of %08h to %04h answered %0d", data, address, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(OP_READ, address, 32'd0, status, data);
    if (status !== ST_OK) begin
      fail($sformatf("read of %04h answered %0d", address, status));
      data = 'x;
    end
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %08h, %08h expected", name, data, expected));
  endtask

  // Ring taps c(-4) and c(+2) up, which only the ring writes, through the shadow and APPLY
  task automatic ring_taps(input logic [8*TAPS-1:0] goal);
    for (int j = 0; j < TAPS; j++)
      if (!trained(j)) ring_write(A_SHADOW + 16'(j), {24'd0, goal[8*j +: 8]});
    ring_write(A_COMMAND, APPLY);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [8*TAPS-1:0] intended = '0;
  logic [8*TAPS-1:0] driven   = '0;
  logic [8*TAPS-1:0] active   = '0;
  int                swing_limit = 0;
  int                eye_limit   = 0;

  function automatic string set_text(input logic [8*TAPS-1:0] set);
    string text = "";
    for (int j = 0; j < TAPS; j++) begin
      if (j > 0) text = {text, " "};
      text = {text, $sformatf("%0d", tap_of(set, j))};
    end
    return text;
  endfunction

  task automatic finish_run();
    string figures;
    int    span_low, span_high;
    span_low  = code_of_sum(-3 * swing_of(active));
    span_high = code_of_sum(3 * swing_of(active));
    figures = $sformatf("taps %s E %0d S %0d (limits E >= %0d, S <= %0d) codes %0d..%0d, %0d distinct (set gives %0d..%0d) requests %0d cycles %0d from %0.3f ns words %0d seed %0d",
                        set_text(active), eye_of(active), swing_of(active), eye_limit, swing_limit,
                        code_min, code_max, $countones(code_seen), span_low, span_high,
                        requests, cycles, window_start, words_checked, seed);
    if (dump_file != "") figures = {figures, " dump ", dump_file};
    if (errors == 0) begin
      $display("power_tb: PASS %s", figures);
      $finish;
    end else begin
      $display("power_tb: FAIL %0d errors, first: %s; %s", errors, first_error, figures);
      $fatal(1, "power_tb: FAIL");
    end
  endtask

  initial begin : sequence_run
    logic [31:0] data;
    logic [1:0]  status;
    int          waited;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("zero_tap=%d", zero_tap));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("cases=%s", cases));
    random_state = 64'(seed);
    if (cycles < 1) begin
      fail($sformatf("+cycles=%0d is no window", cycles));
      finish_run();
    end

    // target and the set driven
    for (int j = 0; j < TAPS; j++) intended[8*j +: 8] = 8'(target_tap(j));
    driven = intended;
    if (zero_tap >= 0 && zero_tap < TAPS) driven[8*zero_tap +: 8] = 8'd0;
    else if (zero_tap >= TAPS) fail($sformatf("+zero_tap=%0d names no tap", zero_tap));
    pending_set = '0;
    pending_set[8*4 +: 8] = 8'd96;

    check_filter_model();

    // resets, ring first
    waited = 0;
    repeat (RESET_RING) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while ((trn_req_ready !== 1'b1 || ring_in_ready !== 1'b1) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail("ready ports did not rise after the resets");
      finish_run();
    end
    counting = 1'b1;

    // first access after the main reset is answered RESET
    ring_access(OP_READ, A_ID, 32'd0, status, data);
    if (status !== ST_RESET) fail($sformatf("first access answered %0d, RESET expected", status));
    ring_expect(A_ID, ID_VALUE, "ID");
    ring_expect(A_CTRL, CTRL_VALUE, "CTRL");

    // ring taps and training together, frames committing as training goes
    frame_every = FRAME_PERIOD;
    fork
      ring_taps(driven);
      train_walk(driven);
    join
    frame_every = 0;
    repeat (8) @(negedge clk);
    frame_once = 1'b1;
    repeat (16) @(negedge clk);

    // active set, limits and state read back
    for (int j = 0; j < TAPS; j++) begin
      ring_read(A_ACTIVE + 16'(j), data);
      active[8*j +: 8] = data[7:0];
      if (data !== {{24{data[7]}}, data[7:0]}) fail($sformatf("ACTIVE_TAP %0d reads %08h", j, data));
    end
    ring_read(A_SWING_LIMIT, data);
    swing_limit = int'(data[12:0]);
    ring_read(A_EYE_LIMIT, data);
    eye_limit = int'($signed(data[13:0]));
    ring_expect(A_TRN_COUNT, 32'(requests), "TRN_COUNT");
    ring_expect(A_STATUS, 32'd0, "STATUS");
    ring_expect(A_CTRL, CTRL_VALUE, "CTRL");
    if (requests != statuses) fail($sformatf("%0d training requests, %0d statuses", requests, statuses));

    // taps as intended, every one non-zero and within the limits in force
    for (int j = 0; j < TAPS; j++) begin
      if (tap_of(active, j) != tap_of(intended, j))
        fail($sformatf("active tap %0d (c(%0d)) is %0d, %0d intended", j, j - 4, tap_of(active, j),
                       tap_of(intended, j)));
      if (tap_of(active, j) == 0) fail($sformatf("active tap %0d (c(%0d)) is 0", j, j - 4));
    end
    if (swing_of(active) > swing_limit)
      fail($sformatf("swing %0d above the limit %0d", swing_of(active), swing_limit));
    if (eye_of(active) < eye_limit)
      fail($sformatf("eye %0d below the limit %0d", eye_of(active), eye_limit));

    // measurement window, the model on the set read back
    model_set  = active;
    window_ask = 1'b1;
    wait (window_done);

    if (words_wrong != 0) fail($sformatf("%0d of %0d output words differ from the model", words_wrong, words_checked));
    if (code_min > code_of_sum(-3 * swing_of(active)) || code_max < code_of_sum(3 * swing_of(active)))
      fail($sformatf("codes %0d..%0d fall short of the span %0d..%0d that the set gives", code_min, code_max,
                     code_of_sum(-3 * swing_of(active)), code_of_sum(3 * swing_of(active))));
    finish_run();
  end

  // Set-up is bounded, the window is not
  initial begin : watchdog
    #(SETUP_LIMIT * 2 * MAIN_HALF);
    if (!window_open && !window_done) begin
      fail($sformatf("set-up not done in %0d cycles", SETUP_LIMIT));
      finish_run();
    end
  end

endmodule
