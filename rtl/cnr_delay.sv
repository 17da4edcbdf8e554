// Luma delay and chroma buffer. The two luma macros form one FIFO of
// 25-pixel words, banks alternating, in which every row pair starts a new
// word. Besides the output, three readers take the level-0 guide and the
// level-1 and level-2 anchors from it. The chroma buffer is one FIFO of row
// slots: a slot receives a raw level-0 row, and once the level-0 window has
// read that row, the R0 row two rows above is written into the same slot and
// later read by the output.
module cnr_delay (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,

  // Pixels from the input unit
  input  logic                              pixel_valid,
  input  logic [9:0]                        pixel_y,
  input  logic [9:0]                        pixel_u,
  input  logic [9:0]                        pixel_v,
  input  logic [11:0]                       pixel_row,
  input  logic [8:0]                        pixel_col,
  input  logic                              pixel_parity,
  input  logic                              pixel_frame_start,
  input  logic                              pixel_row_last,
  input  logic [1:0]                        output_frames_done,
  output logic                              hold,
  output logic                              input_frame_seen,
  output logic                              input_frame_parity,
  output logic [9:0]                        luma_write_word,

  // Level-0 insert samples
  input  logic                              insert_pop,
  output logic                              insert_valid,
  output logic [9:0]                        insert_luma,
  output logic [9:0]                        insert_u,
  output logic [9:0]                        insert_v,
  output logic [8:0]                        insert_row_base,
  input  logic [8:0]                        consumer_row_base,

  // Anchors
  input  logic                              anchor1_pop,
  output logic                              anchor1_valid,
  output logic [9:0]                        anchor1_luma,
  input  logic                              anchor2_pop,
  output logic                              anchor2_valid,
  output logic [9:0]                        anchor2_luma,

  // R0 row slots and results
  input  logic                              r0_row_push,
  input  logic [8:0]                        r0_row_base,
  output logic                              r0_rows_full,
  input  logic                              reserve_valid,
  input  logic [6:0]                        reserve_width_div8,
  output logic [8:0]                        reserve_base,
  input  logic                              r0_valid,
  input  logic [9:0]                        r0_u,
  input  logic [9:0]                        r0_v,
  input  logic                              r0_row_last,

  // Output
  input  logic                              output_luma_take,
  input  logic                              output_luma_word_end,
  input  logic [4:0]                        output_luma_offset,
  output logic                              output_luma_valid,
  output logic [9:0]                        output_luma,
  input  logic                              output_chroma_pop,
  output logic                              output_chroma_valid,
  output logic [9:0]                        output_u,
  output logic [9:0]                        output_v
);

  logic       chroma_hold;
  logic       frame_base_ready;
  logic       r0_write_done_row;
  logic       r0_granted;

  // Frame constants of both table copies, registered. They lag a copy by a
  // cycle: a copy is loaded with the first pixel of its frame, which is
  // neither a last chroma site nor in the last row, and the readers move to
  // a frame only after its first pixel.
  logic [1:0][5:0]  pair_words;
  logic [1:0][4:0]  row_words;
  logic [1:0][4:0]  first_row_words;
  logic [1:0][8:0]  last_site;
  logic [1:0][8:0]  last_column;
  logic [1:0][11:0] last_row;
  logic [1:0][11:0] last_luma_row;
  logic [1:0][8:0]  end_column;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_words[p] <= cnr_pipeline_pkg::luma_pair_words(geometry[p].width_div8);
      row_words[p] <= cnr_pipeline_pkg::third_words(geometry[p].width_div8);
      first_row_words[p] <= (geometry[1 - p].width_div8 > geometry[p].width_div8)
                            ? cnr_pipeline_pkg::third_words(geometry[1 - p].width_div8)
                            : cnr_pipeline_pkg::third_words(geometry[p].width_div8);
      last_site[p] <= 9'((10'(geometry[p].width_div8) << 3) - 10'd2);
      last_column[p] <= 9'((10'(geometry[p].width_div8) << 2) - 10'd1);
      last_row[p] <= (12'(geometry[p].height_div8) << 2) - 12'd1;
      last_luma_row[p] <= (12'(geometry[p].height_div8) << 3) - 12'd1;
      end_column[p] <= 9'((10'(geometry[p].width_div8) << 3) - 10'd8);
    end
  end

  // Input frame tracking
  logic [1:0]  input_frames;
  logic        position_odd_row;
  logic        position_parity;
  logic        frame_end_near;
  logic        frame_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_frame_seen <= 1'b0;
      input_frame_parity <= 1'b0;
      input_frames <= '0;
      position_odd_row <= 1'b0;
      position_parity <= 1'b0;
      frame_end_near <= 1'b0;
    end else if (pixel_valid) begin
      position_odd_row <= pixel_row[0];
      position_parity <= pixel_parity;
      frame_end_near <= pixel_row == last_luma_row[pixel_parity]
                        && pixel_col >= end_column[pixel_parity];
      if (pixel_frame_start) begin
        input_frame_seen <= 1'b1;
        input_frame_parity <= pixel_parity;
        input_frames <= input_frames + 2'd1;
      end
    end
  end

  // A frame takes over the table copy of the frame two before it, so it may
  // only start once that frame has left the output. Beats of a narrow frame
  // can follow a wide one faster than the wide one drains.
  assign frame_hold = input_frame_seen && frame_end_near
                      && input_frames - output_frames_done >= 2'd2;

  // ---------------------------------------------------------------------
  // Luma delay
  // ---------------------------------------------------------------------

  // Write staging, one word per 25 pixels or per row pair end
  logic [24:0][9:0] luma_staging;
  logic [4:0]       luma_offset;
  logic             luma_write;
  logic [9:0]       luma_used;
  logic             luma_open;
  logic             luma_release;
  logic             pair_end;

  assign pair_end = pixel_row[0] && pixel_row_last;
  assign luma_open = pixel_valid && luma_offset == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_offset <= '0;
      luma_write <= 1'b0;
      luma_write_word <= '0;
      luma_used <= '0;
    end else begin
      luma_write <= pixel_valid && (luma_offset == 5'd24 || pair_end);
      if (luma_write) begin
        luma_write_word <= luma_write_word + 10'd1;
      end
      if (pixel_valid) begin
        luma_offset <= (luma_offset == 5'd24 || pair_end) ? 5'd0 : luma_offset + 5'd1;
      end
      luma_used <= luma_used + (luma_open ? 10'd1 : 10'd0) - (luma_release ? 10'd1 : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      luma_staging[luma_offset] <= pixel_y;
    end
  end

  // Readers
  logic [1:0][249:0] luma_read_data;
  logic              guide_request;
  logic [9:0]        guide_word;
  logic              guide_grant;
  logic              anchor1_request;
  logic [9:0]        anchor1_word;
  logic              anchor1_grant;
  logic              anchor2_request;
  logic [9:0]        anchor2_word;
  logic              anchor2_grant;
  logic              output_request;
  logic [9:0]        output_read_word;
  logic              output_grant;
  logic              guide_valid;

  cnr_luma_reader #(.STEP(2), .FIRST_PAIR(0), .PAIR_STEP(1)) u_guide_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .geometry           (geometry),
    .input_frame_seen   (input_frame_seen),
    .input_frame_parity (input_frame_parity),
    .write_word         (luma_write_word),
    .read_request       (guide_request),
    .read_word          (guide_word),
    .read_grant         (guide_grant),
    .bank_data          (luma_read_data),
    .pop                (insert_pop),
    .pixel_valid        (guide_valid),
    .pixel              (insert_luma)
  );

  cnr_luma_reader #(.STEP(4), .FIRST_PAIR(1), .PAIR_STEP(2)) u_anchor1_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .geometry           (geometry),
    .input_frame_seen   (input_frame_seen),
    .input_frame_parity (input_frame_parity),
    .write_word         (luma_write_word),
    .read_request       (anchor1_request),
    .read_word          (anchor1_word),
    .read_grant         (anchor1_grant),
    .bank_data          (luma_read_data),
    .pop                (anchor1_pop),
    .pixel_valid        (anchor1_valid),
    .pixel              (anchor1_luma)
  );

  cnr_luma_reader #(.STEP(8), .FIRST_PAIR(3), .PAIR_STEP(4)) u_anchor2_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .geometry           (geometry),
    .input_frame_seen   (input_frame_seen),
    .input_frame_parity (input_frame_parity),
    .write_word         (luma_write_word),
    .read_request       (anchor2_request),
    .read_word          (anchor2_word),
    .read_grant         (anchor2_grant),
    .bank_data          (luma_read_data),
    .pop                (anchor2_pop),
    .pixel_valid        (anchor2_valid),
    .pixel              (anchor2_luma)
  );

  // Output words: the next word is read ahead into output_next
  logic [249:0] output_word;
  logic [249:0] output_next;
  logic         output_word_valid;
  logic         output_next_valid;
  logic         output_pending;
  logic         output_load;
  logic         output_next_load;
  logic [9:0]   output_ahead;

  assign output_ahead = luma_write_word - output_read_word;
  assign output_request = !output_next_valid && !output_pending
                          && output_ahead != 10'd0 && !output_ahead[9];
  assign output_load = output_next_valid
                       && (!output_word_valid || (output_luma_take && output_luma_word_end));
  assign output_next_load = output_pending;
  assign luma_release = output_luma_take && output_luma_word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_read_word <= '0;
      output_pending <= 1'b0;
      output_word_valid <= 1'b0;
      output_next_valid <= 1'b0;
    end else begin
      output_pending <= output_request && output_grant;
      if (output_request && output_grant) begin
        output_read_word <= output_read_word + 10'd1;
      end
      if (output_pending) begin
        output_next_valid <= 1'b1;
      end else if (output_load) begin
        output_next_valid <= 1'b0;
      end
      if (output_load) begin
        output_word_valid <= 1'b1;
      end else if (luma_release) begin
        output_word_valid <= 1'b0;
      end
    end
  end

  logic output_bank;
  logic output_word_clock;
  logic output_next_clock;

  always_ff @(posedge clk) begin
    if (output_request && output_grant) begin
      output_bank <= output_read_word[0];
    end
  end

  cnr_clock_gate u_output_word_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_word_clock)
  );

  cnr_clock_gate u_output_next_gate (
    .clk       (clk),
    .enable    (output_next_load),
    .scan_en   (scan_en),
    .gated_clk (output_next_clock)
  );

  always_ff @(posedge output_next_clock) begin
    output_next <= luma_read_data[output_bank];
  end

  always_ff @(posedge output_word_clock) begin
    output_word <= output_next;
  end

  assign output_luma_valid = output_word_valid;
  assign output_luma = output_word[10 * output_luma_offset +: 10];

  // Bank ports: the writer first, then the output, guide and anchors
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0]       bank_taken_write;
  logic [1:0]       bank_taken_output;
  logic [1:0]       bank_taken_guide;
  logic [1:0]       bank_taken_anchor1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_taken_write[b] = luma_write && luma_write_word[0] == 1'(b);
      bank_taken_output[b] = bank_taken_write[b]
                             || (output_request && output_read_word[0] == 1'(b));
      bank_taken_guide[b] = bank_taken_output[b]
                            || (guide_request && guide_word[0] == 1'(b));
      bank_taken_anchor1[b] = bank_taken_guide[b]
                              || (anchor1_request && anchor1_word[0] == 1'(b));
    end
    output_grant = !bank_taken_write[output_read_word[0]];
    guide_grant = !bank_taken_output[guide_word[0]];
    anchor1_grant = !bank_taken_guide[anchor1_word[0]];
    anchor2_grant = !bank_taken_anchor1[anchor2_word[0]];
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = bank_taken_write[b];
      bank_enable[b] = bank_taken_anchor1[b] || (anchor2_request && anchor2_word[0] == 1'(b));
      if (bank_taken_write[b]) begin
        bank_address[b] = luma_write_word[8:1];
      end else if (output_request && output_read_word[0] == 1'(b)) begin
        bank_address[b] = output_read_word[8:1];
      end else if (guide_request && guide_word[0] == 1'(b)) begin
        bank_address[b] = guide_word[8:1];
      end else if (anchor1_request && anchor1_word[0] == 1'(b)) begin
        bank_address[b] = anchor1_word[8:1];
      end else begin
        bank_address[b] = anchor2_word[8:1];
      end
    end
  end

  logic [255:0] luma_write_data;
  logic [1:0][255:0] bank_read_data;

  assign luma_write_data = {6'd0, luma_staging};

  cnr_sram_256x256 u_luma_delay_a (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (luma_write_data),
    .read_data  (bank_read_data[0])
  );

  cnr_sram_256x256 u_luma_delay_b (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (luma_write_data),
    .read_data  (bank_read_data[1])
  );

  assign luma_read_data[0] = bank_read_data[0][249:0];
  assign luma_read_data[1] = bank_read_data[1][249:0];

  // The hold is registered. The input then takes one more pixel before it
  // stops, which the margins of the hold thresholds cover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= luma_used >= 10'(cnr_pipeline_pkg::LUMA_HOLD_WORDS) || chroma_hold || frame_hold;
    end
  end

  // ---------------------------------------------------------------------
  // Chroma buffer
  // ---------------------------------------------------------------------

  logic [8:0] chroma_write_word;
  logic [8:0] chroma_free;

  // Chroma port
  logic         chroma_enable;
  logic         chroma_write;
  logic [7:0]   chroma_address;
  logic [255:0] chroma_write_data;
  logic [255:0] chroma_read_data;
  logic         chroma_read_issued;
  logic         chroma_read_output;
  logic [7:0]   chroma_read_address;
  logic         chroma_read_done;
  logic [8:0]   out_address;

  logic [8:0] chroma_used;

  // Outside an even row, the whole next row slot must fit, because the end
  // of an enlarged first-row slot is skipped without a write
  logic [8:0] next_slot_end;

  assign next_slot_end = chroma_write_word + 9'(first_row_words[position_parity]) - chroma_free;
  assign chroma_used = chroma_write_word - chroma_free;
  assign chroma_hold = chroma_used >= 9'(cnr_pipeline_pkg::CHROMA_HOLD_WORDS)
                       || ((position_odd_row || !input_frame_seen)
                           && next_slot_end >= 9'(cnr_pipeline_pkg::CHROMA_HOLD_WORDS));

  // Raw staging: rows 0 and 1 of a frame also hold the previous frame's
  // bottom R0 rows, so their slots take the larger of the two row sizes.
  logic [11:0][19:0] raw_staging;
  logic [3:0]        raw_index;
  logic              raw_write;
  logic [5:0]        raw_write_select;
  logic              raw_row_end;
  logic              chroma_site;
  logic              raw_last_site;
  logic [4:0]        raw_slot_words;
  logic [4:0]        raw_words_written;
  logic [1:0][8:0]   frame_base;
  logic              raw_frame_first;

  assign chroma_site = pixel_valid && !pixel_row[0] && !pixel_col[0];
  assign raw_last_site = pixel_col == last_site[pixel_parity];


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_index <= '0;
      raw_write <= 1'b0;
      raw_row_end <= 1'b0;
      raw_frame_first <= 1'b0;
      raw_words_written <= '0;
      chroma_write_word <= '0;
    end else begin
      raw_write <= chroma_site && (raw_index == 4'd11 || raw_last_site);
      raw_row_end <= chroma_site && raw_last_site;
      if (chroma_site) begin
        raw_index <= (raw_index == 4'd11 || raw_last_site) ? 4'd0 : raw_index + 4'd1;
        if (pixel_frame_start) begin
          raw_frame_first <= 1'b1;
        end
      end
      if (raw_write) begin
        raw_frame_first <= 1'b0;
        chroma_write_word <= chroma_write_word + 9'd1;
        raw_words_written <= raw_words_written + 5'd1;
        if (raw_row_end) begin
          chroma_write_word <= chroma_write_word + 9'(raw_slot_words - raw_words_written);
          raw_words_written <= '0;
        end
      end
      if (reserve_valid) begin
        chroma_write_word <= chroma_write_word
                             + 9'(cnr_pipeline_pkg::third_words(reserve_width_div8));
      end
    end
  end

  assign reserve_base = chroma_write_word;

  // Copies of raw_write for the write data select; keep stops synthesis
  // from merging them
  for (genvar k = 0; k < 6; k++) begin : g_raw_write_select
    (* keep *)
    always_ff @(posedge clk) begin
      raw_write_select[k] <= chroma_site && (raw_index == 4'd11 || raw_last_site);
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_site) begin
      raw_staging[raw_index] <= {pixel_v, pixel_u};
      raw_slot_words <= (pixel_row[11:2] == 10'd0) ? first_row_words[pixel_parity] : row_words[pixel_parity];
    end
    if (raw_write && raw_frame_first) begin
      frame_base[input_frame_parity] <= chroma_write_word;
    end
  end

  // Raw reader: walks the raw rows in the order the level-0 window inserts them
  logic              raw_parity;
  logic              raw_waiting_frame;
  logic [11:0]       raw_row;
  logic [8:0]        raw_column;
  logic [8:0]        raw_read_word;
  logic [8:0]        raw_row_base;
  logic              raw_capture_valid;
  logic              raw_pending;
  logic [3:0]        raw_slot;
  logic [11:0][19:0] raw_capture;
  logic              raw_request;
  logic [8:0]        raw_ahead;
  logic [4:0]        raw_read_slot_words;
  logic              raw_fifo_push;
  logic              raw_fifo_full;
  logic              raw_fifo_empty;
  logic [2:0]        raw_fifo_count;
  logic [28:0]       raw_fifo_head;
  logic              raw_push_row_end;

  assign raw_read_slot_words = (raw_row < 12'd2) ? first_row_words[raw_parity] : row_words[raw_parity];
  assign raw_ahead = chroma_write_word - raw_read_word;
  assign raw_request = !raw_waiting_frame && !raw_capture_valid && !raw_pending
                       && !(chroma_read_issued && !chroma_read_output)
                       && raw_ahead != 9'd0 && !raw_ahead[8];
  assign raw_fifo_push = raw_capture_valid && !raw_fifo_full;
  assign raw_push_row_end = raw_column == last_column[raw_parity];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_parity <= 1'b1;
      raw_waiting_frame <= 1'b1;
      raw_row <= '0;
      raw_column <= '0;
      raw_read_word <= '0;
      raw_row_base <= '0;
      raw_capture_valid <= 1'b0;
      raw_pending <= 1'b0;
      raw_slot <= '0;
    end else begin
      raw_pending <= chroma_read_done && !chroma_read_output;
      if (raw_pending) begin
        raw_capture_valid <= 1'b1;
        raw_slot <= '0;
      end
      if (raw_waiting_frame && input_frame_seen && input_frame_parity == !raw_parity
          && frame_base_ready) begin
        raw_waiting_frame <= 1'b0;
        raw_parity <= !raw_parity;
        raw_row <= '0;
        raw_column <= '0;
        raw_row_base <= frame_base[!raw_parity];
        raw_read_word <= frame_base[!raw_parity];
      end
      if (raw_fifo_push) begin
        raw_slot <= raw_slot + 4'd1;
        raw_column <= raw_column + 9'd1;
        if (raw_slot == 4'd11 || raw_push_row_end) begin
          raw_capture_valid <= 1'b0;
          raw_read_word <= raw_read_word + 9'd1;
        end
        if (raw_push_row_end) begin
          raw_column <= '0;
          raw_row <= raw_row + 12'd1;
          raw_row_base <= raw_row_base + 9'(raw_read_slot_words);
          raw_read_word <= raw_row_base + 9'(raw_read_slot_words);
          if (raw_row == last_row[raw_parity]) begin
            raw_waiting_frame <= 1'b1;
          end
        end
      end
    end
  end

  // The next frame's first row base is known once its first word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_base_ready <= 1'b0;
    end else if (raw_write && raw_frame_first) begin
      frame_base_ready <= 1'b1;
    end else if (raw_waiting_frame && input_frame_seen && input_frame_parity == !raw_parity
                 && frame_base_ready) begin
      frame_base_ready <= 1'b0;
    end
  end

  cnr_fifo #(.WIDTH(29), .DEPTH(4)) u_raw_samples (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (raw_fifo_push),
    .push_data ({raw_row_base, raw_capture[raw_slot]}),
    .pop       (insert_pop),
    .empty     (raw_fifo_empty),
    .full      (raw_fifo_full),
    .head      (raw_fifo_head),
    .count     (raw_fifo_count)
  );

  assign insert_valid = !raw_fifo_empty && guide_valid;
  assign insert_u = raw_fifo_head[9:0];
  assign insert_v = raw_fifo_head[19:10];
  assign insert_row_base = raw_fifo_head[28:20];

  // R0 row slots, one list for the writer and one for the output reader
  logic       r0_write_empty;
  logic       r0_write_full;
  logic [8:0] r0_write_base;
  logic       r0_read_empty;
  logic       r0_read_full;
  logic [8:0] r0_read_base;
  logic [3:0] r0_write_count;
  logic [3:0] r0_read_count;
  logic       r0_write_row_done;
  logic       r0_read_row_done;

  cnr_fifo #(.WIDTH(9), .DEPTH(8)) u_r0_write_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (r0_row_push),
    .push_data (r0_row_base),
    .pop       (r0_write_row_done),
    .empty     (r0_write_empty),
    .full      (r0_write_full),
    .head      (r0_write_base),
    .count     (r0_write_count)
  );

  cnr_fifo #(.WIDTH(9), .DEPTH(8)) u_r0_read_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (r0_row_push),
    .push_data (r0_row_base),
    .pop       (r0_read_row_done),
    .empty     (r0_read_empty),
    .full      (r0_read_full),
    .head      (r0_read_base),
    .count     (r0_read_count)
  );

  assign r0_rows_full = r0_read_full;

  // R0 writer
  logic [11:0][19:0] r0_staging;
  logic [3:0]        r0_index;
  logic [4:0]        r0_word;
  logic              r0_write;
  logic [8:0]        r0_write_address;
  logic [3:0]        r0_rows_written;
  logic [4:0]        r0_words_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_index <= '0;
      r0_word <= '0;
      r0_write <= 1'b0;
      r0_write_row_done <= 1'b0;
      r0_rows_written <= '0;
      r0_words_written <= '0;
    end else begin
      r0_write_row_done <= 1'b0;
      if (r0_valid) begin
        r0_index <= (r0_index == 4'd11 || r0_row_last) ? 4'd0 : r0_index + 4'd1;
        if (r0_index == 4'd11 || r0_row_last) begin
          r0_write <= 1'b1;
          r0_write_address <= r0_write_base + 9'(r0_word);
          r0_write_row_done <= r0_row_last;
          r0_word <= r0_row_last ? 5'd0 : r0_word + 5'd1;
        end
      end
      if (r0_write && r0_granted) begin
        r0_write <= 1'b0;
        r0_words_written <= r0_words_written + 5'd1;
        if (r0_write_done_row) begin
          r0_rows_written <= r0_rows_written + 4'd1;
          r0_words_written <= '0;
        end
      end
    end
  end

  // The row flag travels with its last word until that word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_write_done_row <= 1'b0;
    end else if (r0_valid && (r0_index == 4'd11 || r0_row_last)) begin
      r0_write_done_row <= r0_row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_valid) begin
      r0_staging[r0_index] <= {r0_v, r0_u};
    end
  end

  // R0 reader for the output
  logic              out_parity;
  logic [11:0]       out_row;
  logic [3:0]        out_row_number;
  logic [4:0]        out_word;
  logic [8:0]        out_column;
  logic              out_capture_valid;
  logic              out_pending;
  logic [3:0]        out_slot;
  logic [11:0][19:0] out_capture;
  logic              out_request;
  logic              out_fifo_push;
  logic              out_fifo_full;
  logic              out_fifo_empty;
  logic [2:0]        out_fifo_count;
  logic [19:0]       out_fifo_head;
  logic              out_word_written;
  logic              out_row_end;
  logic [3:0]        out_rows_ahead;

  assign out_rows_ahead = r0_rows_written - out_row_number;
  assign out_word_written = out_rows_ahead != 4'd0 || r0_words_written > out_word;
  assign out_request = !r0_read_empty && !out_capture_valid && !out_pending
                       && !(chroma_read_issued && chroma_read_output) && out_word_written;
  assign out_fifo_push = out_capture_valid && !out_fifo_full;
  assign out_row_end = out_column == last_column[out_parity];
  assign r0_read_row_done = out_fifo_push && out_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_parity <= 1'b0;
      out_row <= '0;
      out_row_number <= '0;
      out_word <= '0;
      out_column <= '0;
      out_capture_valid <= 1'b0;
      out_pending <= 1'b0;
      out_slot <= '0;
    end else begin
      out_pending <= chroma_read_done && chroma_read_output;
      if (out_pending) begin
        out_capture_valid <= 1'b1;
        out_slot <= '0;
      end
      if (out_fifo_push) begin
        out_slot <= out_slot + 4'd1;
        out_column <= out_column + 9'd1;
        if (out_slot == 4'd11 || out_row_end) begin
          out_capture_valid <= 1'b0;
          out_word <= out_word + 5'd1;
        end
        if (out_row_end) begin
          out_column <= '0;
          out_word <= '0;
          out_row_number <= out_row_number + 4'd1;
          out_row <= out_row + 12'd1;
          if (out_row == last_row[out_parity]) begin
            out_row <= '0;
            out_parity <= !out_parity;
          end
        end
      end
    end
  end

  cnr_fifo #(.WIDTH(20), .DEPTH(4)) u_output_pairs (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (out_fifo_push),
    .push_data (out_capture[out_slot]),
    .pop       (output_chroma_pop),
    .empty     (out_fifo_empty),
    .full      (out_fifo_full),
    .head      (out_fifo_head),
    .count     (out_fifo_count)
  );

  assign output_chroma_valid = !out_fifo_empty;
  assign output_u = out_fifo_head[9:0];
  assign output_v = out_fifo_head[19:10];

  // Words that no reader needs any more, a cycle late for the holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_free <= '0;
    end else if (!r0_read_empty) begin
      chroma_free <= out_address;
    end else begin
      chroma_free <= consumer_row_base;
    end
  end

  // Chroma port: raw write, R0 write, output read, raw read
  // Reads are issued into a register a cycle ahead of the macro. A write in
  // that cycle drops the read, and its reader asks again.

  assign r0_granted = !raw_write;
  assign chroma_read_done = chroma_read_issued && !raw_write && !r0_write;
  assign out_address = r0_read_base + 9'(out_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_read_issued <= 1'b0;
      chroma_read_output <= 1'b0;
    end else begin
      chroma_read_issued <= out_request || raw_request;
      chroma_read_output <= out_request;
    end
  end

  always_ff @(posedge clk) begin
    chroma_read_address <= out_request ? out_address[7:0] : raw_read_word[7:0];
  end

  always_comb begin
    chroma_enable = raw_write || r0_write || chroma_read_issued;
    chroma_write = raw_write || r0_write;
    if (raw_write) begin
      chroma_address = chroma_write_word[7:0];
    end else if (r0_write) begin
      chroma_address = r0_write_address[7:0];
    end else begin
      chroma_address = chroma_read_address;
    end
  end

  // Write data select, one copy of raw_write for every two pairs
  for (genvar k = 0; k < 12; k++) begin : g_chroma_write_data
    assign chroma_write_data[20 * k +: 20] = raw_write_select[k / 2] ? raw_staging[k] : r0_staging[k];
  end
  assign chroma_write_data[255:240] = '0;

  cnr_sram_256x256 u_chroma_buffer (
    .clk        (clk),
    .enable     (chroma_enable),
    .write      (chroma_write),
    .address    (chroma_address),
    .write_data (chroma_write_data),
    .read_data  (chroma_read_data)
  );

  assign raw_capture_load = raw_pending;
  assign out_capture_load = out_pending;

  always_ff @(posedge clk) begin
    if (raw_capture_load) begin
      raw_capture <= chroma_read_data[239:0];
    end
    if (out_capture_load) begin
      out_capture <= chroma_read_data[239:0];
    end
  end

endmodule
