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
  input  logic                              level2_job,
  output logic                              anchor2_ready,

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

  logic        input_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_frame_seen <= 1'b0;
      input_frame_parity <= 1'b0;
      input_frames <= '0;
      input_in_frame <= 1'b0;
      position_odd_row <= 1'b0;
      position_parity <= 1'b0;
      frame_end_near <= 1'b0;
    end else if (pixel_valid) begin
      position_odd_row <= pixel_row[0];
      position_parity <= pixel_parity;
      frame_end_near <= pixel_row == last_luma_row[pixel_parity]
                        && pixel_col >= end_column[pixel_parity];
      input_in_frame <= !(pixel_row_last && pixel_row == last_luma_row[pixel_parity]);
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

  // Write staging, one word per 25 pixels or per row pair end. A word keeps
  // the offset of its last pixel in bits 254:250 for the output.
  logic [24:0][9:0] luma_staging;
  logic [4:0]       luma_offset;
  logic [4:0]       luma_last;
  logic             luma_write;
  logic [9:0]       luma_used;
  logic [9:0]       luma_opened;
  logic [9:0]       luma_released;
  logic             luma_open;
  logic             luma_release;
  logic             pair_end;

  assign pair_end = pixel_row[0] && pixel_row_last;

  // Words in use count a word from the cycle after its first pixel
  assign luma_used = luma_opened - luma_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_open <= 1'b0;
    end else begin
      luma_open <= pixel_valid && luma_offset == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_offset <= '0;
      luma_last <= '0;
      luma_write <= 1'b0;
      luma_write_word <= '0;
      luma_opened <= '0;
      luma_released <= '0;
    end else begin
      luma_write <= pixel_valid && (luma_offset == 5'd24 || pair_end);
      if (luma_write) begin
        luma_write_word <= luma_write_word + 10'd1;
      end
      if (pixel_valid) begin
        luma_offset <= (luma_offset == 5'd24 || pair_end) ? 5'd0 : luma_offset + 5'd1;
        luma_last <= luma_offset;
      end
      if (luma_open) begin
        luma_opened <= luma_opened + 10'd1;
      end
      if (luma_release) begin
        luma_released <= luma_released + 10'd1;
      end
    end
  end

  // Level-2 anchors written less level-2 jobs issued, and a level-2 job
  // waits until its anchor is written. The word with an anchor of a frame's
  // last level-2 row is completed by up to 17 pixels of luma row H-1, which
  // that row's samples do not need, so without the wait its jobs can run
  // ahead of the anchor when the input stops there. The wait cannot block
  // the input, because no hold stays on there once the output has drained
  // the rows above H-8, and those rows do not need these jobs.
  logic       anchor2_pixel;
  logic [2:0] anchor2_staged;
  logic [2:0] anchor2_closed;
  logic [9:0] anchor2_ahead;
  logic [9:0] anchor2_ahead_next;

  assign anchor2_pixel = pixel_row[2:0] == 3'd6 && pixel_col[2:0] == 3'd0;
  assign anchor2_ahead_next = anchor2_ahead + 10'(anchor2_closed) - 10'(level2_job);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor2_staged <= '0;
      anchor2_closed <= '0;
      anchor2_ahead <= '0;
      anchor2_ready <= 1'b0;
    end else begin
      anchor2_closed <= '0;
      if (pixel_valid) begin
        anchor2_staged <= anchor2_staged + 3'(anchor2_pixel);
        if (luma_offset == 5'd24 || pair_end) begin
          anchor2_staged <= '0;
          anchor2_closed <= anchor2_staged + 3'(anchor2_pixel);
        end
      end
      anchor2_ahead <= anchor2_ahead_next;
      anchor2_ready <= anchor2_ahead_next != 10'd0;
    end
  end

  // The ready flag follows a job two cycles after the scheduler's decision,
  // so level-2 jobs must be at least two cycles apart. The anchor reader is
  // not paced by the jobs and must have read an anchor by the time the
  // job's result takes it.
  always @(posedge clk) begin
    if (rst_n && level2_job) begin
      assert (anchor2_ahead != 10'd0) else $error("level-2 job issued ahead of its anchor");
    end
    if (rst_n && anchor2_pop) begin
      assert (anchor2_valid) else $error("level-2 anchor taken before it was read");
    end
  end

  // One clock gate for each pixel of the staged word
  logic [24:0] luma_staging_clock;

  for (genvar k = 0; k < 25; k++) begin : g_luma_staging
    cnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (pixel_valid && luma_offset == 5'(k)),
      .scan_en   (scan_en),
      .gated_clk (luma_staging_clock[k])
    );

    always_ff @(posedge luma_staging_clock[k]) begin
      luma_staging[k] <= pixel_y;
    end
  end

  // Readers: 0 the output, 1 the guide, 2 and 3 the anchors
  logic [1:0][254:0] luma_read_data;
  logic [1:0][249:0] reader_data;
  logic [3:0]        read_request;
  logic [3:0][9:0]   read_word;
  logic [3:0]        read_grant;
  logic [3:0]        read_done;
  logic              guide_valid;

  cnr_luma_reader #(.STEP(2), .FIRST_PAIR(0), .PAIR_STEP(1)) u_guide_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .geometry           (geometry),
    .pair_words         (pair_words),
    .input_frame_seen   (input_frame_seen),
    .input_frame_parity (input_frame_parity),
    .write_word         (luma_write_word),
    .read_request       (read_request[1]),
    .read_word          (read_word[1]),
    .read_grant         (read_grant[1]),
    .read_done          (read_done[1]),
    .bank_data          (reader_data),
    .pop                (insert_pop),
    .pixel_valid        (guide_valid),
    .pixel              (insert_luma)
  );

  cnr_luma_reader #(.STEP(4), .FIRST_PAIR(1), .PAIR_STEP(2)) u_anchor1_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .geometry           (geometry),
    .pair_words         (pair_words),
    .input_frame_seen   (input_frame_seen),
    .input_frame_parity (input_frame_parity),
    .write_word         (luma_write_word),
    .read_request       (read_request[2]),
    .read_word          (read_word[2]),
    .read_grant         (read_grant[2]),
    .read_done          (read_done[2]),
    .bank_data          (reader_data),
    .pop                (anchor1_pop),
    .pixel_valid        (anchor1_valid),
    .pixel              (anchor1_luma)
  );

  cnr_luma_reader #(.STEP(8), .FIRST_PAIR(3), .PAIR_STEP(4)) u_anchor2_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .geometry           (geometry),
    .pair_words         (pair_words),
    .input_frame_seen   (input_frame_seen),
    .input_frame_parity (input_frame_parity),
    .write_word         (luma_write_word),
    .read_request       (read_request[3]),
    .read_word          (read_word[3]),
    .read_grant         (read_grant[3]),
    .read_done          (read_done[3]),
    .bank_data          (reader_data),
    .pop                (anchor2_pop),
    .pixel_valid        (anchor2_valid),
    .pixel              (anchor2_luma)
  );

  assign reader_data[0] = luma_read_data[0][249:0];
  assign reader_data[1] = luma_read_data[1][249:0];

  // Output words, read in two halves of pixels 0 to 12 and 13 to 24. The
  // next two halves are read ahead into a queue of two entries, and the
  // current half shifts one pixel a take. A half keeps the count of its
  // pixels after the first and whether it ends its word.
  logic [12:0][9:0] output_word;
  logic [12:0][9:0] output_next;
  logic [3:0]       output_next_remaining;
  logic             output_next_final;
  logic [1:0][12:0][9:0] output_queue;
  logic [1:0][3:0]  output_queue_remaining;
  logic [1:0]       output_queue_final;
  logic [1:0]       output_queue_write;
  logic [1:0]       output_queue_read;
  logic             output_queue_full;
  logic             output_captured_final;
  logic [3:0]       output_remaining;
  logic             output_last;
  logic             output_final;
  logic             output_half;
  logic             output_word_valid;
  logic             output_next_valid;
  logic             output_issued;
  logic             output_pending;
  logic             output_load;
  logic             output_half_end;
  logic [9:0]       output_ahead;
  logic             output_written;
  logic [4:0]       output_read_last;
  logic [3:0]       output_read_remaining;
  logic             output_read_final;
  logic             output_bank;

  // The read word and half move in the cycle after the capture. The written
  // flag is registered, so a request waits a cycle after the read word has
  // moved. One read is in flight at a time, so a queue with a free entry at
  // the request still has one at the capture.
  logic output_advance;
  logic output_moved;

  assign output_ahead = luma_write_word - read_word[0];
  assign read_request[0] = !output_queue_full && !output_issued && !output_pending
                           && !output_advance && !output_moved && output_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_written <= 1'b0;
    end else begin
      output_written <= output_ahead != 10'd0 && !output_ahead[9];
    end
  end

  assign output_half_end = output_luma_take && output_last;
  assign luma_release = output_half_end && output_final;
  assign output_load = output_next_valid && (!output_word_valid || output_half_end);

  // Pixels of the half being read, from the offset of the word's last pixel
  assign output_read_last = output_bank ? luma_read_data[1][254:250] : luma_read_data[0][254:250];
  assign output_read_final = output_half || output_read_last <= 5'd12;
  assign output_read_remaining = output_half ? 4'(output_read_last - 5'd13)
                                 : output_read_final ? 4'(output_read_last) : 4'd12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word[0] <= '0;
      output_half <= 1'b0;
      output_advance <= 1'b0;
      output_moved <= 1'b0;
      output_issued <= 1'b0;
      output_pending <= 1'b0;
      output_word_valid <= 1'b0;
      output_next_valid <= 1'b0;
      output_queue_full <= 1'b0;
      output_queue_write <= 2'b01;
      output_queue_read <= 2'b01;
      output_remaining <= '0;
      output_last <= 1'b0;
      output_final <= 1'b0;
    end else begin
      output_issued <= read_request[0] && read_grant[0];
      output_pending <= output_issued && read_done[0];
      output_advance <= output_pending;
      output_moved <= output_advance;
      if (output_advance) begin
        output_half <= !output_captured_final;
        if (output_captured_final) begin
          read_word[0] <= read_word[0] + 10'd1;
        end
      end

      // Queue of halves read ahead
      if (output_pending) begin
        output_queue_write <= {output_queue_write[0], output_queue_write[1]};
      end
      if (output_load) begin
        output_queue_read <= {output_queue_read[0], output_queue_read[1]};
      end
      if (output_pending && !output_load) begin
        output_next_valid <= 1'b1;
        output_queue_full <= output_next_valid;
      end else if (output_load && !output_pending) begin
        output_next_valid <= output_queue_full;
        output_queue_full <= 1'b0;
      end
      if (output_load) begin
        output_word_valid <= 1'b1;
      end else if (output_half_end) begin
        output_word_valid <= 1'b0;
      end
      if (output_load) begin
        output_remaining <= output_next_remaining;
        output_last <= output_next_remaining == 4'd0;
        output_final <= output_next_final;
      end else if (output_luma_take) begin
        output_remaining <= output_remaining - 4'd1;
        output_last <= output_remaining == 4'd1;
      end
    end
  end

  // Copies of the half's load select, which is set when the half is empty or
  // at its last pixel
  logic [3:0] output_select_load;
  logic       output_select_next;

  always_comb begin
    if (output_load) begin
      output_select_next = output_next_remaining == 4'd0;
    end else if (output_half_end) begin
      output_select_next = 1'b1;
    end else if (output_luma_take) begin
      output_select_next = output_remaining == 4'd1;
    end else begin
      output_select_next = !output_word_valid || output_last;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_output_select_load
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_select_load[k] <= 1'b1;
      end else begin
        output_select_load[k] <= output_select_next;
      end
    end
  end

  // Copies of the capture select, one-hot in bank and half, and the bank.
  // The read word and half only move after the capture, so these hold the
  // word and half read.
  logic [3:0][1:0][1:0] output_capture_select;
  logic                 output_word_clock;

  for (genvar c = 0; c < 4; c++) begin : g_output_capture_select
    (* keep *)
    always_ff @(posedge clk) begin
      output_capture_select[c] <= 4'd1 << {read_word[0][0], output_half};
    end
  end

  always_ff @(posedge clk) begin
    output_bank <= read_word[0][0];
  end

  cnr_clock_gate u_output_word_gate (
    .clk       (clk),
    .enable    (output_load || output_luma_take),
    .scan_en   (scan_en),
    .gated_clk (output_word_clock)
  );


  logic [12:0][9:0] output_capture_data;

  for (genvar k = 0; k < 13; k++) begin : g_output_capture
    logic [1:0][9:0] half_data;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      if (k < 12) begin : g_both_halves
        assign half_data[b] = ({10{output_capture_select[k / 4][b][0]}} & luma_read_data[b][10 * k +: 10])
                              | ({10{output_capture_select[k / 4][b][1]}} & luma_read_data[b][10 * (13 + k) +: 10]);
      end else begin : g_first_half_only
        assign half_data[b] = {10{output_capture_select[k / 4][b][0]}} & luma_read_data[b][10 * k +: 10];
      end
    end

    assign output_capture_data[k] = half_data[0] | half_data[1];
  end

  // The capture writes the entry at the write pointer, and the queue's head
  // is the next half to load
  for (genvar e = 0; e < 2; e++) begin : g_output_queue
    logic entry_clock;

    cnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (output_pending && output_queue_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      output_queue[e] <= output_capture_data;
      output_queue_remaining[e] <= output_read_remaining;
      output_queue_final[e] <= output_read_final;
    end
  end

  assign output_next = output_queue_read[0] ? output_queue[0] : output_queue[1];
  assign output_next_remaining = output_queue_read[0] ? output_queue_remaining[0] : output_queue_remaining[1];
  assign output_next_final = output_queue_read[0] ? output_queue_final[0] : output_queue_final[1];

  // The half captured last sits in the entry behind the write pointer
  assign output_captured_final = output_queue_write[0] ? output_queue_final[1] : output_queue_final[0];

  always_ff @(posedge output_word_clock) begin
    for (int k = 0; k < 12; k++) begin
      output_word[k] <= output_select_load[k / 3] ? output_next[k] : output_word[k + 1];
    end
    output_word[12] <= output_next[12];
  end

  assign output_luma_valid = output_word_valid;
  assign output_luma = output_word[0];

  // Bank ports. The writer takes its bank in the cycle after the word is
  // staged. Reads are issued a cycle ahead into a register per bank, the
  // output first, then the guide and the anchors, and a write to the bank
  // in the issued cycle drops the read.
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][3:0]  bank_wanted;
  logic [1:0][3:0]  bank_issue;
  logic [1:0][3:0]  bank_issued;
  logic [1:0][7:0]  bank_issue_address;
  logic [1:0][7:0]  bank_issued_address;

  for (genvar b = 0; b < 2; b++) begin : g_bank_issue
    for (genvar r = 0; r < 4; r++) begin : g_requester
      assign bank_wanted[b][r] = read_request[r] && read_word[r][0] == 1'(b);
    end

    assign bank_issue[b] = bank_wanted[b] & (~bank_wanted[b] + 4'd1);

    always_comb begin
      if (bank_wanted[b][0]) begin
        bank_issue_address[b] = read_word[0][8:1];
      end else if (bank_wanted[b][1]) begin
        bank_issue_address[b] = read_word[1][8:1];
      end else if (bank_wanted[b][2]) begin
        bank_issue_address[b] = read_word[2][8:1];
      end else begin
        bank_issue_address[b] = read_word[3][8:1];
      end
    end
  end

  assign read_grant = bank_issue[0] | bank_issue[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_issued <= '0;
    end else begin
      bank_issued <= bank_issue;
    end
  end

  always_ff @(posedge clk) begin
    bank_issued_address <= bank_issue_address;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign bank_write[b] = luma_write && luma_write_word[0] == 1'(b);
    assign bank_enable[b] = bank_write[b] || bank_issued[b] != 4'd0;
    assign bank_address[b] = bank_write[b] ? luma_write_word[8:1] : bank_issued_address[b];
  end

  assign read_done = (bank_write[0] ? 4'd0 : bank_issued[0]) | (bank_write[1] ? 4'd0 : bank_issued[1]);

  logic [255:0] luma_write_data;
  logic [1:0][255:0] bank_read_data;

  assign luma_write_data = {1'b0, luma_last, luma_staging};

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

  assign luma_read_data[0] = bank_read_data[0][254:0];
  assign luma_read_data[1] = bank_read_data[1][254:0];

  // The hold is registered, and so are the word count and the free pointer
  // behind it. The input then takes up to two more pixels before it stops,
  // at most one more word in either memory, which the hold margins cover.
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
  // of an enlarged first-row slot is skipped without a write. That check
  // keeps a word in hand: after a fall of the width it is the hold that
  // shortens the lag, and the buffer's peak varies by a word from row to
  // row, so without the spare word a later frame could be held once more.
  logic [8:0] next_slot_end;

  assign next_slot_end = chroma_write_word + 9'(first_row_words[position_parity]) - chroma_free;
  assign chroma_used = chroma_write_word - chroma_free;
  assign chroma_hold = chroma_used >= 9'(cnr_pipeline_pkg::CHROMA_HOLD_WORDS)
                       || ((position_odd_row || !input_frame_seen)
                           && next_slot_end >= 9'(cnr_pipeline_pkg::CHROMA_HOLD_WORDS - 1));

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

  // Both slots of the bottom rows that go alone are reserved together, after
  // the frame's last raw row has been written. The decision already follows
  // that row, since the level-0 jobs of row N-4 wait for a level-1 record,
  // and the wait keeps a reservation out of a raw row slot whatever the
  // schedule. An odd row always comes next, so the next frame's raw rows
  // start behind the reserved slots, and the sequencer reads their base at
  // its first standalone take, long after the reservation.
  logic       raw_frame_row;
  logic       raw_frame_written;
  logic       reserve_pending;
  logic       reserve_take;
  logic [4:0] reserve_words;

  assign reserve_take = reserve_pending && raw_frame_written && !raw_write;

  always_ff @(posedge clk) begin
    raw_frame_row <= pixel_row[11:1] == last_luma_row[pixel_parity][11:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_frame_written <= 1'b0;
      reserve_pending <= 1'b0;
    end else begin
      if (raw_write) begin
        raw_frame_written <= raw_row_end && raw_frame_row;
      end
      if (reserve_valid) begin
        reserve_pending <= 1'b1;
      end else if (reserve_take) begin
        reserve_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    reserve_words <= cnr_pipeline_pkg::third_words(reserve_width_div8);
    if (reserve_take) begin
      reserve_base <= chroma_write_word;
    end
  end

  // Write pointer steps: a word, the rest of a row slot, or both reserved slots
  logic [5:0] chroma_step;

  always_comb begin
    if (!raw_write) begin
      chroma_step = 6'(reserve_words) << 1;
    end else if (raw_row_end) begin
      chroma_step = 6'(raw_slot_words - raw_words_written);
    end else begin
      chroma_step = 6'd1;
    end
  end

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
        raw_words_written <= raw_words_written + 5'd1;
        if (raw_row_end) begin
          raw_words_written <= '0;
        end
      end
      if (raw_write || reserve_take) begin
        chroma_write_word <= chroma_write_word + 9'(chroma_step);
      end
    end
  end

  // Copies of raw_write for the write data select. The keep attribute here
  // and on the other copies stops synthesis from merging them.
  for (genvar k = 0; k < 6; k++) begin : g_raw_write_select
    (* keep *)
    always_ff @(posedge clk) begin
      raw_write_select[k] <= chroma_site && (raw_index == 4'd11 || raw_last_site);
    end
  end

  // One clock gate for each pair of the staged word
  logic [11:0] raw_staging_clock;

  for (genvar k = 0; k < 12; k++) begin : g_raw_staging
    cnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (chroma_site && raw_index == 4'(k)),
      .scan_en   (scan_en),
      .gated_clk (raw_staging_clock[k])
    );

    always_ff @(posedge raw_staging_clock[k]) begin
      raw_staging[k] <= {pixel_v, pixel_u};
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_site) begin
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
  logic [3:0][19:0]  raw_capture;
  logic              raw_request;
  logic [8:0]        raw_ahead;
  logic [4:0]        raw_read_slot_words;
  logic [8:0]        raw_next_base;
  logic              raw_switch;
  logic              raw_last_row;
  logic              raw_row_advance;
  logic              raw_fifo_push;
  logic              raw_fifo_full;
  logic              raw_fifo_empty;
  logic [28:0]       raw_fifo_head;
  logic              raw_push_row_end;

  assign raw_read_slot_words = (raw_row < 12'd2) ? first_row_words[raw_parity] : row_words[raw_parity];
  assign raw_ahead = chroma_write_word - raw_read_word;
  assign raw_request = !raw_waiting_frame && !raw_capture_valid && !raw_pending && !raw_row_advance
                       && !(chroma_read_issued && !chroma_read_output)
                       && raw_ahead != 9'd0 && !raw_ahead[8];
  assign raw_fifo_push = raw_capture_valid && !raw_fifo_full;
  assign raw_switch = raw_waiting_frame && input_frame_seen && input_frame_parity == !raw_parity
                      && frame_base_ready;

  // The row base and row change at least 32 pushes before the next row
  // end, so the base of the next row slot and the last row flag are
  // registered
  always_ff @(posedge clk) begin
    raw_next_base <= raw_row_base + 9'(raw_read_slot_words);
    raw_last_row <= raw_row == last_row[raw_parity];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_parity <= 1'b1;
      raw_waiting_frame <= 1'b1;
      raw_row <= '0;
      raw_column <= '0;
      raw_push_row_end <= 1'b0;
      raw_read_word <= '0;
      raw_row_base <= '0;
      raw_capture_valid <= 1'b0;
      raw_pending <= 1'b0;
      raw_row_advance <= 1'b0;
      raw_slot <= '0;
    end else begin
      raw_pending <= chroma_read_done && !chroma_read_output;
      raw_row_advance <= raw_fifo_push && raw_push_row_end;
      if (raw_pending) begin
        raw_capture_valid <= 1'b1;
      end
      if (raw_switch) begin
        raw_waiting_frame <= 1'b0;
        raw_parity <= !raw_parity;
        raw_row_base <= frame_base[!raw_parity];
        raw_read_word <= frame_base[!raw_parity];
      end
      if (raw_fifo_push) begin
        raw_slot <= raw_slot + 4'd1;
        raw_column <= raw_column + 9'd1;
        raw_push_row_end <= raw_column + 9'd1 == last_column[raw_parity];
        if (raw_slot[1:0] == 2'd3 || raw_push_row_end) begin
          raw_capture_valid <= 1'b0;
        end
        if (raw_slot == 4'd11 || raw_push_row_end) begin
          raw_slot <= '0;
          raw_read_word <= raw_read_word + 9'd1;
        end
        if (raw_push_row_end) begin
          raw_column <= '0;
          raw_push_row_end <= 1'b0;
        end
      end

      // The next row, in the cycle after its end
      if (raw_row_advance) begin
        raw_row <= raw_row + 12'd1;
        raw_row_base <= raw_next_base;
        raw_read_word <= raw_next_base;
        if (raw_last_row) begin
          raw_waiting_frame <= 1'b1;
          raw_row <= '0;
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
    end else if (raw_switch) begin
      frame_base_ready <= 1'b0;
    end
  end

  cnr_fifo #(.WIDTH(29), .DEPTH(4)) u_raw_samples (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (raw_fifo_push),
    .push_data ({raw_row_base, raw_capture[0]}),
    .pop       (insert_pop),
    .empty     (raw_fifo_empty),
    .full      (raw_fifo_full),
    .head      (raw_fifo_head),
    .count     ()
  );

  assign insert_valid = !raw_fifo_empty && guide_valid;
  assign insert_u = raw_fifo_head[9:0];
  assign insert_v = raw_fifo_head[19:10];
  assign insert_row_base = raw_fifo_head[28:20];

  // R0 row slots, one list of row bases with a pointer for the writer and one
  // for the output reader, which is never ahead of the writer
  logic [7:0][8:0] r0_rows;
  logic [7:0]      r0_push_select;
  logic [7:0]      r0_write_select;
  logic [7:0]      r0_read_select;
  logic [3:0]      r0_read_count;
  logic            r0_read_empty;
  logic            r0_read_full;
  logic [8:0]      r0_write_base;
  logic [8:0]      r0_read_base;
  logic            r0_write_row_done;
  logic            r0_read_row_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_push_select <= 8'd1;
      r0_write_select <= 8'd1;
      r0_read_select <= 8'd1;
      r0_read_count <= '0;
      r0_read_empty <= 1'b1;
      r0_read_full <= 1'b0;
    end else begin
      if (r0_row_push) begin
        r0_push_select <= {r0_push_select[6:0], r0_push_select[7]};
      end
      if (r0_write_row_done) begin
        r0_write_select <= {r0_write_select[6:0], r0_write_select[7]};
      end
      if (r0_read_row_done) begin
        r0_read_select <= {r0_read_select[6:0], r0_read_select[7]};
      end
      if (r0_row_push && !r0_read_row_done) begin
        r0_read_count <= r0_read_count + 4'd1;
        r0_read_empty <= 1'b0;
        r0_read_full <= r0_read_count == 4'd7;
      end else if (r0_read_row_done && !r0_row_push) begin
        r0_read_count <= r0_read_count - 4'd1;
        r0_read_empty <= r0_read_count == 4'd1;
        r0_read_full <= 1'b0;
      end
    end
  end

  // The free entry takes the pushed base in every cycle
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!r0_read_full && r0_push_select[k]) begin
        r0_rows[k] <= r0_row_base;
      end
    end
  end

  always_comb begin
    r0_write_base = '0;
    r0_read_base = '0;
    for (int k = 0; k < 8; k++) begin
      r0_write_base = r0_write_base | ({9{r0_write_select[k]}} & r0_rows[k]);
      r0_read_base = r0_read_base | ({9{r0_read_select[k]}} & r0_rows[k]);
    end
  end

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

  logic [11:0] r0_staging_clock;

  for (genvar k = 0; k < 12; k++) begin : g_r0_staging
    cnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (r0_valid && r0_index == 4'(k)),
      .scan_en   (scan_en),
      .gated_clk (r0_staging_clock[k])
    );

    always_ff @(posedge r0_staging_clock[k]) begin
      r0_staging[k] <= {r0_v, r0_u};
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
  logic [3:0][19:0]  out_capture;
  logic              out_request;
  logic              out_fifo_push;
  logic              out_fifo_full;
  logic              out_fifo_empty;
  logic [19:0]       out_fifo_head;
  logic              out_word_written;
  logic              out_row_end;
  logic [3:0]        out_rows_ahead;
  logic              out_last_row;
  logic              out_row_advance;

  // Lag floor of a frame start. The first pair of a frame is read only once
  // the luma delay holds 12 row pairs and 20 words (at most the level-0
  // deadline of 498 words) or the input has left the frame. After an idle
  // input the filter has no bottom rows of a frame before to do and delivers
  // R0 early, and that short lag would be too short for the frames after it.
  // At widths 272 to 480 the floor is below the lag that the schedule
  // settles at, so there the lag still grows over the first frames.
  logic [1:0][9:0] floor_words;
  logic [9:0]      floor_full;
  logic            out_frame_start;
  logic            out_floor_reached;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      floor_words[p] <= (10'(pair_words[p]) << 3) + (10'(pair_words[p]) << 2) + 10'd20;
    end
    floor_full <= floor_words[out_parity] > 10'd498 ? 10'd498 : floor_words[out_parity];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_floor_reached <= 1'b0;
    end else begin
      out_floor_reached <= luma_used >= floor_full
                           || !(input_in_frame && position_parity == out_parity);
    end
  end

  // The list and the row move in the cycle after the row end, and the next
  // request waits for them
  assign out_rows_ahead = r0_rows_written - out_row_number;
  assign out_word_written = out_rows_ahead != 4'd0 || r0_words_written > out_word;
  assign out_request = !r0_read_empty && !out_capture_valid && !out_pending && !out_row_advance
                       && !(chroma_read_issued && chroma_read_output) && out_word_written
                       && (!out_frame_start || out_floor_reached);
  assign out_fifo_push = out_capture_valid && !out_fifo_full;
  assign r0_read_row_done = out_row_advance;

  // The row changes at least 32 pushes before the next row end
  always_ff @(posedge clk) begin
    out_last_row <= out_row == last_row[out_parity];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_parity <= 1'b0;
      out_row <= '0;
      out_row_number <= '0;
      out_word <= '0;
      out_column <= '0;
      out_row_end <= 1'b0;
      out_row_advance <= 1'b0;
      out_capture_valid <= 1'b0;
      out_pending <= 1'b0;
      out_slot <= '0;
      out_frame_start <= 1'b1;
    end else begin
      out_pending <= chroma_read_done && chroma_read_output;
      out_row_advance <= out_fifo_push && out_row_end;
      if (out_pending) begin
        out_capture_valid <= 1'b1;
      end
      if (out_fifo_push) begin
        out_frame_start <= 1'b0;
        out_slot <= out_slot + 4'd1;
        out_column <= out_column + 9'd1;
        out_row_end <= out_column + 9'd1 == last_column[out_parity];
        if (out_slot[1:0] == 2'd3 || out_row_end) begin
          out_capture_valid <= 1'b0;
        end
        if (out_slot == 4'd11 || out_row_end) begin
          out_slot <= '0;
          out_word <= out_word + 5'd1;
        end
        if (out_row_end) begin
          out_column <= '0;
          out_row_end <= 1'b0;
          out_word <= '0;
        end
      end
      if (out_row_advance) begin
        out_row_number <= out_row_number + 4'd1;
        out_row <= out_row + 12'd1;
        if (out_last_row) begin
          out_row <= '0;
          out_parity <= !out_parity;
          out_frame_start <= 1'b1;
        end
      end
    end
  end

  cnr_fifo #(.WIDTH(20), .DEPTH(4)) u_output_pairs (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (out_fifo_push),
    .push_data (out_capture[0]),
    .pop       (output_chroma_pop),
    .empty     (out_fifo_empty),
    .full      (out_fifo_full),
    .head      (out_fifo_head),
    .count     ()
  );

  assign output_chroma_valid = !out_fifo_empty;
  assign output_u = out_fifo_head[9:0];
  assign output_v = out_fifo_head[19:10];

  // Words that no reader needs any more, a cycle late for the holds. The
  // pointer holds while the output's row list moves on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_free <= '0;
    end else if (out_row_advance) begin
      chroma_free <= chroma_free;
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

  // A read captures a group of four pairs of a word, which then shift one
  // pair a push. Copies of the pending flags select the load, and copies of
  // the group index select the pairs.
  logic [1:0]        raw_load;
  logic [1:0]        out_load;
  logic [1:0][2:0]   raw_group;
  logic [1:0][2:0]   out_group;
  logic [3:0][19:0]  raw_group_data;
  logic [3:0][19:0]  out_group_data;
  logic              raw_capture_clock;
  logic              out_capture_clock;

  for (genvar c = 0; c < 2; c++) begin : g_capture_select
    (* keep *)
    always_ff @(posedge clk) begin
      raw_load[c] <= chroma_read_done && !chroma_read_output;
      out_load[c] <= chroma_read_done && chroma_read_output;
      raw_group[c] <= 3'(3'd1 << raw_slot[3:2]);
      out_group[c] <= 3'(3'd1 << out_slot[3:2]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_group_data
    assign raw_group_data[k] = ({20{raw_group[k / 2][0]}} & chroma_read_data[20 * k +: 20])
                               | ({20{raw_group[k / 2][1]}} & chroma_read_data[20 * (4 + k) +: 20])
                               | ({20{raw_group[k / 2][2]}} & chroma_read_data[20 * (8 + k) +: 20]);
    assign out_group_data[k] = ({20{out_group[k / 2][0]}} & chroma_read_data[20 * k +: 20])
                               | ({20{out_group[k / 2][1]}} & chroma_read_data[20 * (4 + k) +: 20])
                               | ({20{out_group[k / 2][2]}} & chroma_read_data[20 * (8 + k) +: 20]);
  end

  cnr_clock_gate u_raw_capture_gate (
    .clk       (clk),
    .enable    (raw_pending || raw_fifo_push),
    .scan_en   (scan_en),
    .gated_clk (raw_capture_clock)
  );

  cnr_clock_gate u_out_capture_gate (
    .clk       (clk),
    .enable    (out_pending || out_fifo_push),
    .scan_en   (scan_en),
    .gated_clk (out_capture_clock)
  );

  always_ff @(posedge raw_capture_clock) begin
    for (int k = 0; k < 3; k++) begin
      raw_capture[k] <= raw_load[k / 2] ? raw_group_data[k] : raw_capture[k + 1];
    end
    raw_capture[3] <= raw_group_data[3];
  end

  always_ff @(posedge out_capture_clock) begin
    for (int k = 0; k < 3; k++) begin
      out_capture[k] <= out_load[k / 2] ? out_group_data[k] : out_capture[k + 1];
    end
    out_capture[3] <= out_group_data[3];
  end

endmodule
