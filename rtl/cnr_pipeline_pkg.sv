// Sizes and word layouts of the pixel pipeline
package cnr_pipeline_pkg;

  // Frame geometry of one table copy
  typedef struct packed {
    logic [9:0] height_div8;
    logic [6:0] width_div8;
  } geometry_t;

  // Memory layouts
  localparam int unsigned LEVEL1_REGION_WORDS = 192;
  localparam int unsigned LEVEL2_REGION_WORDS = 64;
  localparam int unsigned WAITING_BASE = 192;
  localparam int unsigned LEVEL2_COLUMN_BASE = 128;

  // Input hold margins, for the input unit's reaction
  localparam int unsigned LUMA_HOLD_WORDS = 510;
  localparam int unsigned CHROMA_HOLD_WORDS = 254;

  // Idle input cycles after which the bottom rows of a frame are filtered alone
  localparam int unsigned IDLE_FLUSH_CYCLES = 64;

  // Coarse slack, in input pixels, below which a coarse job goes before a
  // level-0 job whatever the level-0 deadline
  localparam int unsigned COARSE_URGENT_PIXELS = 384;

  // Both functions below are tables of their 128 inputs, which map to far
  // shallower logic than the multiplies they are defined by.

  // Luma delay words of a row pair, ceil(2W / 25) for W = 8 width_div8
  function automatic logic [5:0] luma_pair_words(input logic [6:0] width_div8);
    logic [22:0] product;
    logic [5:0]  words;
    words = '0;
    for (int w = 0; w < 128; w++) begin
      product = ({12'd0, 7'(w), 4'd0} + 23'd24) * 23'd5243;
      if (width_div8 == 7'(w)) begin
        words = product[22:17];
      end
    end
    return words;
  endfunction

  // Words of a level-0 row in the chroma buffer (12 pairs a word) and of a
  // level-1 row in u_coarse_rows (6 samples a word): both ceil(width_div8 / 3)
  function automatic logic [4:0] third_words(input logic [6:0] width_div8);
    logic [13:0] product;
    logic [4:0]  words;
    words = '0;
    for (int w = 0; w < 128; w++) begin
      product = ({7'd0, 7'(w)} + 14'd2) * 14'd171;
      if (width_div8 == 7'(w)) begin
        words = product[13:9];
      end
    end
    return words;
  endfunction

  // Words of a level-2 row in u_coarse_rows, 4 samples a word
  function automatic logic [4:0] quarter_words(input logic [6:0] width_div8);
    return 5'(({1'b0, width_div8} + 8'd3) >> 2);
  endfunction

endpackage
