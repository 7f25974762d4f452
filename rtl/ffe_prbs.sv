// ----------------------------------------------------------------------------
// ffe_prbs.sv    PRBS13Q and PRBS31Q words, 192 bits a cycle
// ----------------------------------------------------------------------------
module ffe_prbs
  import ffe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           source,
  output logic [2*SYMBOLS-1:0] prbs_word
);

  localparam int BITS  = 2 * SYMBOLS;
  localparam int ORDER = 31;

  // Feedback lags, bit d-1 set for a term p(n-d)
  localparam logic [ORDER-1:0] LAGS_PRBS13 = ORDER'((1 << 0) | (1 << 1) | (1 << 11) | (1 << 12));
  localparam logic [ORDER-1:0] LAGS_PRBS31 = ORDER'((1 << 27) | (1 << 30));

  // Masks of p(-ORDER) to p(BITS-1) over the state bits, where state bit k
  // is p(-1-k) and entry n + ORDER belongs to p(n)
  function automatic logic [BITS+ORDER-1:0][ORDER-1:0] bit_masks(int length, logic [ORDER-1:0] lags);
    logic [BITS+ORDER-1:0][ORDER-1:0] masks;
    masks = '0;
    for (int k = 0; k < length; k++) begin
      masks[ORDER-1-k][k] = 1'b1;
    end
    for (int n = 0; n < BITS; n++) begin
      for (int lag = 1; lag <= ORDER; lag++) begin
        if (lags[lag-1])
          masks[n+ORDER] = masks[n+ORDER] ^ masks[n+ORDER-lag];
      end
    end
    return masks;
  endfunction

  // Gray map, first bit of each pair as the most significant
  function automatic logic [BITS-1:0] gray_map(logic [BITS-1:0] bits);
    logic [BITS-1:0] levels;
    for (int i = 0; i < SYMBOLS; i++) begin
      levels[2*i+1] = bits[2*i];
      levels[2*i]   = bits[2*i] ^ bits[2*i+1];
    end
    return levels;
  endfunction

  // First word after the all-ones seed
  function automatic logic [BITS-1:0] seeded_word(logic [BITS+ORDER-1:0][ORDER-1:0] masks);
    logic [BITS-1:0] bits;
    for (int n = 0; n < BITS; n++)
      bits[n] = ^masks[n+ORDER];
    return gray_map(bits);
  endfunction

  localparam logic [BITS+ORDER-1:0][ORDER-1:0] MASKS_PRBS13 = bit_masks(13, LAGS_PRBS13);
  localparam logic [BITS+ORDER-1:0][ORDER-1:0] MASKS_PRBS31 = bit_masks(31, LAGS_PRBS31);
  localparam logic [BITS-1:0]                  SEEDED13     = seeded_word(MASKS_PRBS13);
  localparam logic [BITS-1:0]                  SEEDED31     = seeded_word(MASKS_PRBS31);

  // ---------------------------------------------------------------------------
  // Next word and state
  // ---------------------------------------------------------------------------
  logic [12:0]      state13_q;
  logic [ORDER-1:0] state31_q;
  logic [ORDER-1:0] state13;
  logic [BITS-1:0]  bits13;
  logic [BITS-1:0]  bits31;
  logic [12:0]      next13;
  logic [ORDER-1:0] next31;
  logic [12:0]      after13;
  logic [ORDER-1:0] after31;

  assign state13 = ORDER'(state13_q);

  for (genvar n = 0; n < BITS; n++) begin : g_bit
    assign bits13[n] = ^(MASKS_PRBS13[n+ORDER] & state13);
    assign bits31[n] = ^(MASKS_PRBS31[n+ORDER] & state31_q);
  end

  for (genvar k = 0; k < ORDER; k++) begin : g_state
    if (k < 13) begin : g_prbs13
      assign next13[k]  = ^(MASKS_PRBS13[BITS-1-k+ORDER] & state13);
      assign after13[k] = ^MASKS_PRBS13[BITS-1-k+ORDER];
    end
    assign next31[k]  = ^(MASKS_PRBS31[BITS-1-k+ORDER] & state31_q);
    assign after31[k] = ^MASKS_PRBS31[BITS-1-k+ORDER];
  end

  // ---------------------------------------------------------------------------
  // Registers (edge 1)
  // ---------------------------------------------------------------------------
  logic [1:0]      source_q;
  logic            restart_q;
  logic            restart;
  logic [BITS-1:0] word_q;

  assign restart = source != source_q;

  // Each generator advances only while selected
  always_ff @(posedge clk) begin
    if (rst) begin
      source_q  <= SOURCE_PCS;
      restart_q <= 1'b0;
      state13_q <= '1;
      state31_q <= '1;
    end
    else begin
      source_q  <= source;
      restart_q <= restart;
      if (source == SOURCE_PRBS13)
        state13_q <= restart ? after13 : next13;
      if (source == SOURCE_PRBS31)
        state31_q <= restart ? after31 : next31;
    end
  end

  // The word continues the generator of the previous word's source. On a
  // restart the seeded word replaces it after the register, which keeps the
  // source compare off the wide multiplexer ahead of it.
  always_ff @(posedge clk) begin
    if (source_q == SOURCE_PRBS31)
      word_q <= gray_map(bits31);
    else
      word_q <= gray_map(bits13);
  end

  always_comb begin
    if (!restart_q)
      prbs_word = word_q;
    else if (source_q == SOURCE_PRBS31)
      prbs_word = SEEDED31;
    else
      prbs_word = SEEDED13;
  end

endmodule
