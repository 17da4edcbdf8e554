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
  input  logic                                scan_en,
  input  cnr_pipeline_pkg::geometry_t [1:0]   geometry,
  input  logic [1:0][5:0]                     pair_words,
  input  logic                                input_frame_seen,
  input  logic                                input_frame_parity,
  input  logic [9:0]                          write_word,

  output logic                                read_request,
  output logic [9:0]                          read_word,
  input  logic                                read_grant,
  input  logic                                read_done,
  input  logic [1:0][249:0]                   bank_data,

  input  logic                                pop,
  output logic                                pixel_valid,
  output logic [9:0]                          pixel
);

  localparam int unsigned SLOTS = (25 + STEP - 1) / STEP;
  localparam int unsigned ROW_SHIFT = (PAIR_STEP == 1) ? 2 : (PAIR_STEP == 2) ? 1 : 0;
  localparam int unsigned COLUMN_SHIFT = 3 - $clog2(STEP);
  localparam int unsigned SELECT_COPIES = (SLOTS + 3) / 4;
  localparam int unsigned ROW_BITS = 9 + ROW_SHIFT;

  logic                  waiting_frame;
  logic                  parity;
  logic [ROW_BITS-1:0]   row;
  logic [8:0]            column;
  logic [4:0]            offset;
  logic [9:0]            pair_base;
  logic                  capture_valid;
  logic                  read_issued;
  logic                  read_pending;
  logic [SLOTS-1:0][9:0] slots;

  // Constants of the next frame, loaded while the reader waits for it. The
  // reader moves on a cycle after the frame has started, when they and the
  // first read word hold the new frame's values.
  logic [8:0]          last_column;
  logic [ROW_BITS-1:0] last_row;
  logic [7:0]          step_words;
  logic [5:0]          frame_words;
  logic                frame_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= waiting_frame && input_frame_seen && input_frame_parity == !parity;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_frame) begin
      last_column <= 9'((10'(geometry[!parity].width_div8) << COLUMN_SHIFT) - 10'd1);
      last_row <= ROW_BITS'((12'(geometry[!parity].height_div8) << ROW_SHIFT) - 12'd1);
      step_words <= 8'(pair_words[!parity]) * 8'(PAIR_STEP);
      frame_words <= pair_words[!parity];
    end
  end

  // Word requests. The written flag is registered, so a request waits a
  // cycle after the read word has moved.
  logic       written;
  logic       word_moved;
  logic       row_advance;
  logic [9:0] ahead;

  assign ahead = write_word - read_word;

  always_ff @(posedge clk) begin
    written <= ahead != 10'd0 && !ahead[9];
  end

  assign read_request = !waiting_frame && !capture_valid && !read_issued && !read_pending
                        && !word_moved && written;

  // FIFO of pixels
  logic       fifo_push;
  logic       fifo_full;
  logic       fifo_empty;

  cnr_fifo #(.WIDTH(10), .DEPTH(4)) u_pixels (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (slots[0]),
    .pop       (pop),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .head      (pixel),
    .count     ()
  );

  assign pixel_valid = !fifo_empty;
  assign fifo_push = capture_valid && !fifo_full;

  // Position of the pixel being pushed. A row has at least eight pixels, so
  // the row end flag is cleared with the column.
  logic       word_end;
  logic       row_end;
  logic       frame_end;
  logic [5:0] next_offset;

  assign next_offset = 6'(offset) + 6'(STEP);
  assign word_end = next_offset >= 6'd25;

  // A row takes at least eight pushes, so the last row flag is registered
  always_ff @(posedge clk) begin
    frame_end <= row == last_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_frame <= 1'b1;
      parity <= 1'b1;
      row <= '0;
      column <= '0;
      offset <= '0;
      row_end <= 1'b0;
      pair_base <= '0;
      read_word <= '0;
      capture_valid <= 1'b0;
      word_moved <= 1'b0;
      row_advance <= 1'b0;
      read_issued <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_issued <= read_request && read_grant;
      row_advance <= fifo_push && row_end;
      word_moved <= (fifo_push && (word_end || row_end)) || row_advance;
      read_pending <= read_issued && read_done;
      if (read_pending) begin
        capture_valid <= 1'b1;
      end

      // The next frame's first row pair follows the last pair of this one
      if (waiting_frame) begin
        read_word <= pair_base + 10'(pair_words[!parity]) * 10'(FIRST_PAIR);
      end
      if (waiting_frame && frame_ready) begin
        waiting_frame <= 1'b0;
        parity <= !parity;
        pair_base <= read_word;
      end

      if (fifo_push) begin
        column <= column + 9'd1;
        row_end <= column + 9'd1 == last_column;
        offset <= word_end ? 5'(next_offset - 6'd25) : 5'(next_offset);
        if (word_end || row_end) begin
          capture_valid <= 1'b0;
        end
        if (word_end) begin
          read_word <= read_word + 10'd1;
        end
        if (row_end) begin
          column <= '0;
          row_end <= 1'b0;
          offset <= '0;
        end
      end

      // The next row, in the cycle after its end
      if (row_advance) begin
        row <= row + ROW_BITS'(1);
        pair_base <= pair_base + 10'(step_words);
        read_word <= pair_base + 10'(step_words);
        if (frame_end) begin
          waiting_frame <= 1'b1;
          row <= '0;
          pair_base <= pair_base + 10'(frame_words);
        end
      end
    end
  end

  // Capture select, one-hot in bank and offset, and the load select, in
  // copies of at most four slots each. The word and offset hold from the
  // request to the capture.
  logic [SELECT_COPIES-1:0][1:0][STEP-1:0] capture_select;
  logic [SELECT_COPIES-1:0]                capture_load;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_capture_select
    (* keep *)
    always_ff @(posedge clk) begin
      capture_select[c] <= (2 * STEP)'(1) << (STEP * read_word[0] + 32'(offset));
      capture_load[c] <= read_issued && read_done;
    end
  end

  // Pixels of the word in the read data
  logic [SLOTS-1:0][9:0] capture_data;

  for (genvar k = 0; k < SLOTS; k++) begin : g_capture_data
    logic [9:0] candidates [2 * STEP];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar o = 0; o < STEP; o++) begin : g_offset
        if (o + STEP * k < 25) begin : g_pixel
          assign candidates[STEP * b + o] = {10{capture_select[k / 4][b][o]}}
                                            & bank_data[b][10 * (o + STEP * k) +: 10];
        end else begin : g_none
          assign candidates[STEP * b + o] = '0;
        end
      end
    end

    always_comb begin
      capture_data[k] = '0;
      for (int i = 0; i < 2 * STEP; i++) begin
        capture_data[k] = capture_data[k] | candidates[i];
      end
    end
  end

  // The captured pixels shift one slot a push
  logic slots_clock;

  cnr_clock_gate u_slots_gate (
    .clk       (clk),
    .enable    (read_pending || fifo_push),
    .scan_en   (scan_en),
    .gated_clk (slots_clock)
  );

  always_ff @(posedge slots_clock) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      slots[k] <= capture_load[k / 4] ? capture_data[k] : slots[k + 1];
    end
    slots[SLOTS - 1] <= capture_data[SLOTS - 1];
  end

endmodule
