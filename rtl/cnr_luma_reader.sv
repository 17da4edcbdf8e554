// Reads every STEP-th pixel of selected luma rows from the luma delay, in
// raster order, into a small FIFO. The rows are the even row of every
// PAIR_STEP-th row pair, starting with pair FIRST_PAIR of each frame: the
// level-0 guide (2, 0, 1), the level-1 anchors (4, 1, 2) and the level-2
// anchors (8, 3, 4). A word is read when the writer has completed it, and the
// reader waits at a frame boundary until the next frame has started.
module cnr_luma_reader #(
  parameter int unsigned STEP = 2,
  parameter int unsigned FIRST_PAIR = 0,
  parameter int unsigned PAIR_STEP = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  cnr_pipeline_pkg::geometry_t [1:0]   geometry,
  input  logic                                input_frame_seen,
  input  logic                                input_frame_parity,
  input  logic [9:0]                          write_word,

  output logic                                read_request,
  output logic [9:0]                          read_word,
  input  logic                                read_grant,
  input  logic [1:0][249:0]                   bank_data,

  input  logic                                pop,
  output logic                                pixel_valid,
  output logic [9:0]                          pixel
);

  localparam int unsigned SLOTS = (25 + STEP - 1) / STEP;
  localparam int unsigned ROW_SHIFT = (PAIR_STEP == 1) ? 2 : (PAIR_STEP == 2) ? 1 : 0;

  logic               waiting_frame;
  logic               parity;
  logic [11:0]        row;
  logic [8:0]         column;
  logic [4:0]         offset;
  logic [9:0]         pair_base;
  logic               capture_valid;
  logic               read_pending;
  logic               read_bank;
  logic [4:0]         read_offset;
  logic [SLOTS-1:0][9:0] slots;
  logic [$clog2(SLOTS+1)-1:0] slot_index;

  // Geometry of the current and the next frame
  logic [6:0]  width_div8;
  logic [6:0]  next_width_div8;
  logic [5:0]  pair_words;
  logic [5:0]  next_pair_words;
  logic [11:0] rows;
  logic [8:0]  columns;

  assign width_div8 = geometry[parity].width_div8;
  assign next_width_div8 = geometry[!parity].width_div8;
  assign pair_words = cnr_pipeline_pkg::luma_pair_words(width_div8);
  assign next_pair_words = cnr_pipeline_pkg::luma_pair_words(next_width_div8);
  assign rows = 12'(geometry[parity].height_div8) << ROW_SHIFT;
  assign columns = 9'((10'(width_div8) << 3) >> $clog2(STEP));

  // Word requests
  logic written;
  logic [9:0] ahead;

  assign ahead = write_word - read_word;
  assign written = ahead != 10'd0 && !ahead[9];
  assign read_request = !waiting_frame && !capture_valid && !read_pending && written;

  // FIFO of pixels
  logic       fifo_push;
  logic       fifo_full;
  logic       fifo_empty;
  logic [2:0] fifo_count;

  cnr_fifo #(.WIDTH(10), .DEPTH(4)) u_pixels (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (slots[slot_index]),
    .pop       (pop),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .head      (pixel),
    .count     (fifo_count)
  );

  assign pixel_valid = !fifo_empty;
  assign fifo_push = capture_valid && !fifo_full;

  // Position of the pixel being pushed
  logic       word_end;
  logic       row_end;
  logic       frame_end;
  logic [5:0] next_offset;

  assign next_offset = 6'(offset) + 6'(STEP);
  assign word_end = next_offset >= 6'd25;
  assign row_end = column == columns - 9'd1;
  assign frame_end = row == rows - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_frame <= 1'b1;
      parity <= 1'b1;
      row <= '0;
      column <= '0;
      offset <= '0;
      pair_base <= '0;
      read_word <= '0;
      capture_valid <= 1'b0;
      read_pending <= 1'b0;
      slot_index <= '0;
    end else begin
      read_pending <= read_request && read_grant;
      if (read_pending) begin
        capture_valid <= 1'b1;
        slot_index <= '0;
      end

      // Next frame: its first row pair follows the last pair of this one
      if (waiting_frame && input_frame_seen && input_frame_parity == !parity) begin
        waiting_frame <= 1'b0;
        parity <= !parity;
        row <= '0;
        column <= '0;
        offset <= '0;
        pair_base <= pair_base + 10'(next_pair_words) * 10'(FIRST_PAIR);
        read_word <= pair_base + 10'(next_pair_words) * 10'(FIRST_PAIR);
      end

      if (fifo_push) begin
        slot_index <= slot_index + 1'b1;
        column <= column + 9'd1;
        offset <= word_end ? 5'(next_offset - 6'd25) : 5'(next_offset);
        if (word_end || row_end) begin
          capture_valid <= 1'b0;
        end
        if (word_end) begin
          read_word <= read_word + 10'd1;
        end
        if (row_end) begin
          column <= '0;
          offset <= '0;
          row <= row + 12'd1;
          pair_base <= pair_base + 10'(pair_words) * 10'(PAIR_STEP);
          read_word <= pair_base + 10'(pair_words) * 10'(PAIR_STEP);
          if (frame_end) begin
            waiting_frame <= 1'b1;
            pair_base <= pair_base + 10'(pair_words);
          end
        end
      end
    end
  end

  // Capture of the word, read data registered
  always_ff @(posedge clk) begin
    if (read_request && read_grant) begin
      read_bank <= read_word[0];
      read_offset <= offset;
    end
    if (read_pending) begin
      for (int k = 0; k < SLOTS; k++) begin
        slots[k] <= '0;
        for (int o = 0; o < STEP; o++) begin
          if (read_offset == 5'(o) && o + STEP * k < 25) begin
            slots[k] <= bank_data[read_bank][10 * (o + STEP * k) +: 10];
          end
        end
      end
    end
  end

endmodule
