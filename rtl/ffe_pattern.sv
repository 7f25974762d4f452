// ----------------------------------------------------------------------------
// ffe_pattern.sv    User-pattern sequencer over three pattern SRAMs
// ----------------------------------------------------------------------------
module ffe_pattern
  import ffe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           cfg_source,
  input  logic [7:0]           cfg_pat_len,
  output logic [2*SYMBOLS-1:0] pattern_word,
  input  logic                 pat_wr_valid,
  input  logic [1:0]           pat_wr_mem,
  input  logic [7:0]           pat_wr_addr,
  input  logic [63:0]          pat_wr_data
);

  localparam int MEMORIES = 3;
  localparam int MEMORY_W = 2 * SYMBOLS / MEMORIES;

  // The memories are read on edge 0 of a word, with the source that the
  // feeder takes for that word, and the word is registered on edge 1, so
  // no memory read lies on the select path into the south band.

  // Word 0 on the first word of the source, then words 0 to PAT_LEN in turn
  logic       playing;
  logic       active_q;
  logic [7:0] word_q;
  logic [7:0] read_word;

  assign playing = cfg_source == SOURCE_PATTERN;

  always_comb begin
    if (!active_q)
      read_word = 8'd0;
    else if (word_q >= cfg_pat_len)
      read_word = 8'd0;
    else
      read_word = word_q + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      word_q   <= 8'd0;
    end
    else begin
      active_q <= playing;
      if (playing)
        word_q <= read_word;
    end
  end

  // Memories, read while playing and written from the ring otherwise
  logic [2*SYMBOLS-1:0] read_data;

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic       write;
    logic       access;
    logic [7:0] address;

    assign write   = pat_wr_valid && pat_wr_mem == 2'(memory);
    assign access  = playing || write;
    assign address = write ? pat_wr_addr : read_word;

    ffe_sram_pattern u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .access     (access),
      .write      (write),
      .address    (address),
      .write_data (pat_wr_data),
      .read_data  (read_data[MEMORY_W*memory +: MEMORY_W])
    );
  end

  // Pattern word (edge 1)
  logic [2*SYMBOLS-1:0] pattern_q;

  always_ff @(posedge clk) begin
    pattern_q <= read_data;
  end

  assign pattern_word = pattern_q;

endmodule
