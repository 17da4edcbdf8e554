// Builds level-1 samples as level-0 rows arrive. An even level-0 row leaves
// its pair sums, two a word, in the waiting words of u_coarse_window; the odd
// row below reads them back and writes each level-1 row there as quads of
// four samples, where the coarse stream of the window picks them up. The
// input is held while a pair-sum word would overwrite a quad that the coarse
// stream has not read yet.
module cnr_decimator (
  input  logic                              clk,
  input  logic                              rst_n,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,

  input  logic                              pixel_valid,
  input  logic [9:0]                        pixel_y,
  input  logic [9:0]                        pixel_u,
  input  logic [9:0]                        pixel_v,
  input  logic [11:0]                       pixel_row,
  input  logic [8:0]                        pixel_col,
  input  logic                              pixel_parity,
  input  logic                              pixel_row_last,

  // Waiting words of u_coarse_window, served first; area_next is the
  // access of the next cycle
  output logic                              area_next,
  output logic                              area_enable,
  output logic                              area_write,
  output logic [5:0]                        area_address,
  output logic [127:0]                      area_write_data,
  input  logic [127:0]                      area_read_data,

  // Level-1 quads written, and what the coarse stream has read
  output logic                              level1_row_start,
  output logic [5:0]                        level1_quads_written,
  input  logic [5:0]                        level1_quads_read,
  input  logic [5:0]                        level2_quads_reserved,
  input  logic [5:0]                        level2_quads_read,
  output logic                              hold,

  // Distance in input pixels to the next pair-sum row, for the scheduler
  output logic [15:0]                       pair_row_distance
);


  logic [7:0]  column;
  logic [8:0]  last_column;
  logic [29:0] sample;

  assign column = pixel_col[8:1];
  assign last_column = 9'(10'(geometry[pixel_parity].width_div8) << 2) - 9'd1;
  assign sample = {pixel_v, pixel_u, pixel_y};

  // The sample registers and the level-1 row start are enabled from flags
  // registered with the last pixel. Widths and heights are multiples of 8, so the low bits of the
  // next pixel's position follow from the last pixel's alone.
  logic [2:0] next_col;
  logic [1:0] next_row;
  logic       left_next;
  logic       first_next;
  logic       pair_next;
  logic       read_next;
  logic       quad_next;
  logic       start_next;
  logic       row_end;

  assign row_end = pixel_row_last;
  assign next_col = pixel_col[2:0] + 3'd1;
  assign next_row = pixel_row[1:0] + 2'(row_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_next <= 1'b1;
      first_next <= 1'b0;
      read_next <= 1'b0;
      start_next <= 1'b0;
    end else if (pixel_valid) begin
      left_next <= !next_row[0] && !next_col[0] && !next_col[1];
      first_next <= !next_row[0] && next_col == 3'b010;
      read_next <= next_row == 2'd2 && next_col == 3'b010;
      start_next <= row_end && next_row == 2'd2;
    end
  end

  // The pair-sum word has three copies of its flag, one for each third,
  // and the level-1 quad two, one for each sample of a pair
  logic [2:0] pair_copies;
  logic [1:0] quad_copies;

  for (genvar k = 0; k < 3; k++) begin : g_pair_next
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_copies[k] <= 1'b0;
      end else if (pixel_valid) begin
        pair_copies[k] <= next_row == 2'd0 && next_col == 3'b110;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_quad_next
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        quad_copies[k] <= 1'b0;
      end else if (pixel_valid) begin
        quad_copies[k] <= next_row == 2'd2 && next_col == 3'b110;
      end
    end
  end

  assign pair_next = pair_copies[0];
  assign quad_next = quad_copies[0];

  // Horizontal pair sums, 11 bits for each of Yg, U and V
  logic [29:0] left_sample;
  logic [32:0] pair_sum;
  logic [32:0] first_pair;

  assign pair_sum = {{1'b0, left_sample[29:20]} + {1'b0, sample[29:20]},
                     {1'b0, left_sample[19:10]} + {1'b0, sample[19:10]},
                     {1'b0, left_sample[9:0]} + {1'b0, sample[9:0]}};

  always_ff @(posedge clk) begin
    if (pixel_valid && left_next) begin
      left_sample <= sample;
    end
    if (pixel_valid && first_next) begin
      first_pair <= pair_sum;
    end
  end

  // Level-1 samples of the odd row from the stored sums
  logic [127:0] stored_pairs;
  logic         stored_load;
  logic [29:0]  level1_even;
  logic [29:0]  level1_odd;

  function automatic logic [9:0] mean4(input logic [10:0] upper, input logic [10:0] lower);
    logic [11:0] total;
    total = {1'b0, upper} + {1'b0, lower} + 12'd2;
    return total[11:2];
  endfunction

  // The odd sample adds the stored sum and the two samples of its pair in
  // one sum, which maps to a carry-save step and a single carry chain
  function automatic logic [9:0] mean3(input logic [10:0] upper, input logic [9:0] left,
                                       input logic [9:0] right);
    logic [11:0] total;
    total = {1'b0, upper} + 12'(left) + 12'(right) + 12'd2;
    return total[11:2];
  endfunction

  always_ff @(posedge clk) begin
    if (stored_load) begin
      stored_pairs <= area_read_data;
    end
  end

  assign level1_even = {mean4(stored_pairs[32:22], first_pair[32:22]),
                        mean4(stored_pairs[21:11], first_pair[21:11]),
                        mean4(stored_pairs[10:0], first_pair[10:0])};
  assign level1_odd = {mean3(stored_pairs[65:55], left_sample[29:20], sample[29:20]),
                       mean3(stored_pairs[54:44], left_sample[19:10], sample[19:10]),
                       mean3(stored_pairs[43:33], left_sample[9:0], sample[9:0])};

  // Port accesses, two cycles after the sample that completes them. The
  // window learns of each a cycle ahead, so that its write data select is a
  // register. The data and addresses hold for four chroma sites.
  logic         pair_write;
  logic         pair_write_next;
  logic         pair_read_next;
  logic         quad_write_next;
  logic [65:0]  pair_data;
  logic         pair_read;
  logic         quad_write;
  logic [3:0][29:0] quad;
  logic [5:0]   pair_address;
  logic [5:0]   quad_address;
  logic [5:0]   read_address;
  logic         quad_complete;
  logic         row_last;

  assign row_last = 9'(column) == last_column;
  assign quad_complete = column[2] || row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write_next <= 1'b0;
      pair_read_next <= 1'b0;
      quad_write_next <= 1'b0;
      pair_write <= 1'b0;
      pair_read <= 1'b0;
      quad_write <= 1'b0;
      area_enable <= 1'b0;
      stored_load <= 1'b0;
      level1_quads_written <= '0;
    end else begin
      pair_write_next <= pixel_valid && pair_next;
      pair_read_next <= pixel_valid && read_next;
      quad_write_next <= pixel_valid && quad_next && quad_complete;
      pair_write <= pair_write_next;
      pair_read <= pair_read_next;
      quad_write <= quad_write_next;
      area_enable <= area_next;
      stored_load <= pair_read;
      if (level1_row_start) begin
        level1_quads_written <= '0;
      end else if (quad_write) begin
        level1_quads_written <= level1_quads_written + 6'd1;
      end
    end
  end

  assign level1_row_start = pixel_valid && start_next;

  always_ff @(posedge clk) begin
    if (pixel_valid && pair_copies[0]) begin
      pair_data[21:0] <= first_pair[21:0];
      pair_address <= 6'(column[7:2]);
    end
    if (pixel_valid && pair_copies[1]) begin
      pair_data[43:22] <= {pair_sum[10:0], first_pair[32:22]};
    end
    if (pixel_valid && pair_copies[2]) begin
      pair_data[65:44] <= pair_sum[32:11];
    end
    if (pixel_valid && read_next) begin
      read_address <= 6'(column[7:2]);
    end
    if (pixel_valid && quad_copies[0]) begin
      quad[{column[2], 1'b0}] <= level1_even;
    end
    if (pixel_valid && quad_copies[1]) begin
      quad[{column[2], 1'b1}] <= level1_odd;
    end
    if (pixel_valid && quad_next) begin
      quad_address <= 6'(column[7:3]);
    end
  end

  assign area_next = pair_write_next || pair_read_next || quad_write_next;

  // The write data are zero outside a write, so the window may OR them in
  always_comb begin
    area_write = pair_write || quad_write;
    area_write_data = ({128{pair_write}} & {62'd0, pair_data}) | ({128{quad_write}} & {8'd0, quad});
    area_address = read_address;
    if (pair_write) begin
      area_address = pair_address;
    end else if (quad_write) begin
      area_address = quad_address;
    end
  end

  // A pair-sum word may only be written once the coarse stream has read the
  // level-1 and level-2 quads in it. Look eight pixels ahead, because beats
  // already accepted keep arriving for a few cycles after the hold.
  function automatic logic word_busy(input logic [5:0] word);
    return (word < level1_quads_written && word >= level1_quads_read)
           || (word < level2_quads_reserved && word >= level2_quads_read);
  endfunction

  logic [1:0] position_row;
  logic [8:0] position_col;
  logic       position_parity;
  logic [5:0] next_word;
  logic [9:0] width;
  logic       near_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_row <= 2'd1;
      position_col <= '0;
      position_parity <= 1'b0;
    end else if (pixel_valid) begin
      position_row <= pixel_row[1:0];
      position_col <= pixel_col;
      position_parity <= pixel_parity;
    end
  end

  // The width of the frame, registered: the first row-pair start after a
  // change of frame is the frame's row 0, which does not need it
  always_ff @(posedge clk) begin
    width <= 10'(geometry[pixel_parity].width_div8) << 3;
  end
  assign next_word = 6'(position_col[8:3]);
  assign near_row_end = 10'(position_col) + 10'd8
                        >= (10'(geometry[position_parity].width_div8) << 3);

  assign hold = (position_row == 2'd0 && (word_busy(next_word) || word_busy(next_word + 6'd1)))
                || (position_row == 2'd3 && near_row_end && word_busy(6'd0));

  // Input pixels from the next one to the start of the next pair-sum row,
  // for the scheduler's deadlines; it counts down and may go below zero
  logic [1:0]  rows_to_pair;

  assign rows_to_pair = 2'd0 - pixel_row[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_row_distance <= '0;
    end else if (pixel_valid) begin
      pair_row_distance <= pixel_col == 9'd0 ? 16'(rows_to_pair) * 16'(width) - 16'd1
                                             : pair_row_distance - 16'd1;
    end
  end

endmodule
