// ----------------------------------------------------------------------------
// ffe_feeder.sv    Symbol sources, precoder, look-ahead and tile windows
// ----------------------------------------------------------------------------
module ffe_feeder
  import ffe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [2*SYMBOLS-1:0]        pcs_data,
  input  logic                        pcs_frame,
  input  logic [1:0]                  cfg_source,
  input  logic                        cfg_precode,
  input  logic                        cfg_frame_commit,
  input  logic [2*SYMBOLS-1:0]        pattern_word,
  output logic                        frame_commit_e1,
  output logic [TILES*2*WINDOW-1:0]   win_data
);

  function automatic int ceil_log2(int value);
    int result;
    result = 0;
    while ((1 << result) < value)
      result++;
    return result;
  endfunction

  localparam int LEVELS = ceil_log2(SYMBOLS);

  // ---------------------------------------------------------------------------
  // Input register (edge 0)
  // ---------------------------------------------------------------------------
  logic [2*SYMBOLS-1:0] pcs_q;
  logic                 frame_q;

  always_ff @(posedge clk) begin
    pcs_q   <= pcs_data;
    frame_q <= pcs_frame;
  end

  // The CTRL fields of a word are taken with the word, so that the pattern
  // sequencer, which reads on this edge, the select and the frame commit
  // agree on the word where CTRL changes.
  logic [1:0] source_in_q;
  logic       precode_in_q;
  logic       frame_commit_in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_in_q       <= SOURCE_PCS;
      precode_in_q      <= 1'b0;
      frame_commit_in_q <= 1'b0;
    end
    else begin
      source_in_q       <= cfg_source;
      precode_in_q      <= cfg_precode;
      frame_commit_in_q <= cfg_frame_commit;
    end
  end

  // ---------------------------------------------------------------------------
  // Gray map and precoder (edge 1)
  // ---------------------------------------------------------------------------
  // With h(n) = (-1)^n g(n) and P(n) the sum of h(0) to h(n), the precoder
  // gives y(n) = (-1)^n (P(n) - y(-1)) mod 4. The prefix sums P are registered
  // here, and y(-1) is applied in the select stage, so the word-to-word loop
  // is only the two bits of y(95).
  logic [SYMBOLS-1:0][1:0]          alternate;
  logic [LEVELS:0][SYMBOLS-1:0][1:0] prefix;

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_gray
    logic [1:0] gray;

    assign gray = {pcs_q[2*n+1], pcs_q[2*n+1] ^ pcs_q[2*n]};

    if (n % 2 == 1) begin : g_odd
      assign alternate[n] = 2'(-gray);
    end
    else begin : g_even
      assign alternate[n] = gray;
    end
  end

  // Kogge-Stone prefix of mod-4 sums
  assign prefix[0] = alternate;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar n = 0; n < SYMBOLS; n++) begin : g_node
      if (n >= SPAN) begin : g_add
        assign prefix[level][n] = prefix[level-1][n] + prefix[level-1][n-SPAN];
      end
      else begin : g_pass
        assign prefix[level][n] = prefix[level-1][n];
      end
    end
  end

  // Precoder off keeps h(n), which the select stage turns back into g(n)
  logic [SYMBOLS-1:0][1:0] map_q;

  always_ff @(posedge clk) begin
    if (precode_in_q)
      map_q <= prefix[LEVELS];
    else
      map_q <= alternate;
  end

  // Source, precoder memory and frame commit of the word in map_q
  logic [1:0] source_q;
  logic       precode_q;
  logic [1:0] carry_q;
  logic [1:0] last_symbol;

  assign last_symbol = carry_q - map_q[SYMBOLS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      source_q        <= SOURCE_PCS;
      precode_q       <= 1'b0;
      carry_q         <= 2'd0;
      frame_commit_e1 <= 1'b0;
    end
    else begin
      source_q        <= source_in_q;
      precode_q       <= precode_in_q;
      frame_commit_e1 <= frame_q & frame_commit_in_q;
      if (precode_in_q && precode_q)
        carry_q <= last_symbol;
      else
        carry_q <= 2'd0;
    end
  end

  // PRBS words
  logic [2*SYMBOLS-1:0] prbs_word;

  ffe_prbs u_prbs (
    .clk       (clk),
    .rst       (rst),
    .source    (source_in_q),
    .prbs_word (prbs_word)
  );

  // ---------------------------------------------------------------------------
  // Source select (edge 2)
  // ---------------------------------------------------------------------------
  logic [SYMBOLS-1:0][1:0] precoded;
  logic [2*SYMBOLS-1:0]    selected;

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_carry
    if (n % 2 == 1) begin : g_odd
      assign precoded[n] = carry_q - map_q[n];
    end
    else begin : g_even
      assign precoded[n] = map_q[n] - carry_q;
    end
  end

  always_comb begin
    case (source_q)
      SOURCE_PCS:    selected = precoded;
      SOURCE_PRBS13: selected = prbs_word;
      SOURCE_PRBS31: selected = prbs_word;
      default:       selected = pattern_word;
    endcase
  end

  logic [2*SYMBOLS-1:0] select_q;

  always_ff @(posedge clk) begin
    select_q <= selected;
  end

  // ---------------------------------------------------------------------------
  // Feed registers (edge 3)
  // ---------------------------------------------------------------------------
  // The north copies feed tiles 0, 2, 4 and 6 and the south copies, placed
  // in the south band, feed the mirrored tiles 1, 3, 5 and 7. The south feed
  // register takes select_q with no logic on the way, so the wire across the
  // array has the whole cycle. Synthesis keeps the copies apart by name.
  logic [2*SYMBOLS-1:0] feed_north_q;
  logic [2*SYMBOLS-1:0] feed_south_q;

  always_ff @(posedge clk) begin
    feed_north_q <= select_q;
    feed_south_q <= select_q;
  end

  // ---------------------------------------------------------------------------
  // Look-ahead and tail (edge 4)
  // ---------------------------------------------------------------------------
  // Only tile 0 reaches back into the previous word, so the tail has no
  // south copy.
  logic [2*SYMBOLS-1:0] look_north_q;
  logic [2*SYMBOLS-1:0] look_south_q;
  logic [2*POST-1:0]    tail_north_q;

  always_ff @(posedge clk) begin
    look_north_q <= feed_north_q;
    look_south_q <= feed_south_q;
    tail_north_q <= look_north_q[2*(SYMBOLS-POST) +: 2*POST];
  end

  // ---------------------------------------------------------------------------
  // Tile windows
  // ---------------------------------------------------------------------------
  // Window symbol w of tile t is input symbol 12t - POST + w, taken from the
  // tail of the previous word, the look-ahead word or the head of the next.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam bit SOUTH = tile % 2 == 1;

    for (genvar w = 0; w < WINDOW; w++) begin : g_symbol
      localparam int SYMBOL = TILE_SYMS * tile - POST + w;
      localparam int BASE   = 2 * (WINDOW * tile + w);

      if (SYMBOL < 0) begin : g_tail
        localparam int BIT = 2 * (SYMBOL + POST);
        assign win_data[BASE +: 2] = tail_north_q[BIT +: 2];
      end
      else if (SYMBOL < SYMBOLS) begin : g_word
        localparam int BIT = 2 * SYMBOL;
        assign win_data[BASE +: 2] = SOUTH ? look_south_q[BIT +: 2] : look_north_q[BIT +: 2];
      end
      else begin : g_next
        localparam int BIT = 2 * (SYMBOL - SYMBOLS);
        assign win_data[BASE +: 2] = SOUTH ? feed_south_q[BIT +: 2] : feed_north_q[BIT +: 2];
      end
    end
  end

endmodule
