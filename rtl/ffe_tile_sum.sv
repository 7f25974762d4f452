// ----------------------------------------------------------------------------
// ffe_tile_sum.sv    Carry-save adder tree and final adder
// ----------------------------------------------------------------------------
module ffe_tile_sum
  import ffe_pkg::*;
(
  input  logic                             clk,
  input  logic [TILE_SYMS*TAPS*TERM_W-1:0] terms,
  output logic [TILE_SYMS*SUM_W-1:0]       sums
);

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------
  // Each level compresses every full group of three vectors into a sum and a
  // carry. A level lists the unpaired vectors first, then the sums, then the
  // carries, so that vectors of like width meet in the next level.

  // Bits that may differ from the sign above them and from zero below them
  typedef struct packed {
    int low;
    int width;
  } span_t;

  function automatic int level_count(int level);
    int count;
    count = TAPS;
    for (int step = 0; step < level; step++)
      count = count % 3 + 2 * (count / 3);
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    for (int level = 0; level < TAPS; level++)
      if (level_count(level) > 2)
        levels = level + 1;
    return levels;
  endfunction

  function automatic span_t vector_span(int level, int index);
    span_t [TAPS-1:0] span;
    span_t [TAPS-1:0] next;
    span_t            member;
    int               count;
    int               groups;
    int               rest;
    int               low_total;
    int               low_min;
    int               low_max;
    int               width_max;
    for (int vector = 0; vector < TAPS; vector++) begin
      span[vector].low   = 0;
      span[vector].width = TERM_W;
    end
    count = TAPS;
    for (int step = 0; step < level; step++) begin
      groups = count / 3;
      rest   = count % 3;
      next   = span;
      for (int vector = 0; vector < rest; vector++)
        next[vector] = span[3*groups + vector];

      // A sum bit needs one live input bit, a carry bit two
      for (int group = 0; group < groups; group++) begin
        low_total = 0;
        low_min   = SUM_W;
        low_max   = 0;
        width_max = 0;
        for (int position = 0; position < 3; position++) begin
          member    = span[3*group + position];
          low_total = low_total + member.low;
          if (member.low < low_min)
            low_min = member.low;
          if (member.low > low_max)
            low_max = member.low;
          if (member.width > width_max)
            width_max = member.width;
        end
        next[rest + group].low            = low_min;
        next[rest + group].width          = width_max;
        next[rest + groups + group].low   = low_total - low_min - low_max + 1;
        next[rest + groups + group].width = (width_max < SUM_W) ? width_max + 1 : SUM_W;
      end

      span  = next;
      count = rest + 2 * groups;
    end
    return span[index];
  endfunction

  localparam int LEVELS = tree_levels();

  // The last two levels (four vectors to two) go with the final adder. The
  // stage register then always holds four vectors, and the two stages come
  // out about equal in delay.
  localparam int FIRST_LEVELS = LEVELS - 2;

  // Row r holds level r up to the stage register and level r - 1 after it
  function automatic int row_level(int row);
    return (row <= FIRST_LEVELS) ? row : row - 1;
  endfunction

  function automatic int row_offset(int row);
    int offset;
    offset = 0;
    for (int earlier = 0; earlier < row; earlier++)
      offset += level_count(row_level(earlier));
    return offset;
  endfunction

  localparam int POOL = row_offset(LEVELS + 2);
  localparam int LAST = row_offset(LEVELS + 1);

  // ---------------------------------------------------------------------------
  // Tree, one per output symbol
  // ---------------------------------------------------------------------------
  logic [TILE_SYMS-1:0][TAPS-1:0][TERM_W-1:0] term;
  logic [TILE_SYMS-1:0][SUM_W-1:0]            sum_q;

  assign term = terms;
  assign sums = sum_q;

  for (genvar lane = 0; lane < TILE_SYMS; lane++) begin : g_lane
    // All rows, one after another
    logic [POOL-1:0][SUM_W-1:0] vector;

    // Sign extension
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_extend
      assign vector[tap] = {{(SUM_W-TERM_W){term[lane][tap][TERM_W-1]}}, term[lane][tap]};
    end

    for (genvar step = 0; step <= LEVELS; step++) begin : g_step
      localparam int LEVEL  = row_level(step);
      localparam int COUNT  = level_count(LEVEL);
      localparam int GROUPS = COUNT / 3;
      localparam int REST   = COUNT % 3;
      localparam int SOURCE = row_offset(step);
      localparam int TARGET = row_offset(step + 1);

      if (step == FIRST_LEVELS) begin : g_register
        // Stage 5 register
        // Only the bits of the span are stored, and the sign and the zeros are
        // restored behind the register.
        for (genvar index = 0; index < COUNT; index++) begin : g_vector
          localparam span_t SPAN = vector_span(LEVEL, index);

          logic [SPAN.width-1:SPAN.low] part_q;

          always_ff @(posedge clk) begin
            part_q <= vector[SOURCE + index][SPAN.width-1:SPAN.low];
          end

          assign vector[TARGET + index] = SUM_W'(signed'(part_q)) << SPAN.low;
        end
      end
      else begin : g_level
        // Unpaired vectors
        for (genvar index = 0; index < REST; index++) begin : g_pass
          assign vector[TARGET + index] = vector[SOURCE + 3*GROUPS + index];
        end

        // Full adder rows
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [SUM_W-1:0] first;
          logic [SUM_W-1:0] second;
          logic [SUM_W-1:0] third;

          assign first  = vector[SOURCE + 3*group];
          assign second = vector[SOURCE + 3*group + 1];
          assign third  = vector[SOURCE + 3*group + 2];

          assign vector[TARGET + REST + group]          = first ^ second ^ third;
          assign vector[TARGET + REST + GROUPS + group] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
    end

    // Stage 6 register
    always_ff @(posedge clk) begin
      sum_q[lane] <= vector[LAST] + vector[LAST + 1];
    end
  end

endmodule
