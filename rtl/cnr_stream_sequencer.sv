// Pass sequencer of one window stream. A pass inserts one row into the
// stream's column words and issues the jobs of the centre row two rows
// above; its column requests run ahead of its fired steps. The last two jobs
// of a pass (the tail) fire without a column. The bottom two rows of a frame
// are kept as records and ride on the first two passes of the next frame,
// or go alone when the input has been idle. The coarse stream (COARSE = 1)
// runs level-1 rows and, after each odd one, the level-2 row made from it.
module cnr_stream_sequencer #(
  parameter bit COARSE = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,
  input  logic                              input_frame_seen,
  input  logic                              input_frame_parity,
  input  logic                              input_idle,
  input  logic [1:0]                        level1_rows_started,

  // Column requests
  output logic                              request_valid,
  output logic [7:0]                        request_column,
  output logic                              request_level2,
  output logic                              request_insert,
  output logic [3:0]                        request_mirror,
  output logic                              request_generate,
  output logic                              request_last,
  input  logic                              request_accept,
  output logic                              level2_row_start,
  output logic [5:0]                        level2_row_quads,
  output logic                              level1_row_done,
  output logic                              level2_row_done,

  // Step at the head
  input  logic                              column_valid,
  output logic                              step_valid,
  output logic                              step_column,
  output logic                              step_job,
  output logic [1:0]                        step_level,
  output logic                              step_parity,
  output logic [11:0]                       step_row,
  output logic [7:0]                        step_centre,
  output logic [3:0]                        step_edge,
  output logic                              step_row_first,
  input  logic                              fire,

  // Standalone bottom rows of level 0 need a chroma slot each
  output logic                              reserve_valid,
  output logic [6:0]                        reserve_width_div8,
  input  logic [8:0]                        reserve_base,
  output logic                              step_standalone,
  output logic [8:0]                        step_slot
);

  typedef struct packed {
    logic        insert;
    logic        insert_parity;
    logic [11:0] insert_row;
    logic        job;
    logic        job_parity;
    logic [11:0] job_row;
    logic        level2;
    logic        standalone;
    logic [8:0]  slot;
    logic [1:0]  sequence_number;
  } pass_t;

  // Columns and rows of a level from the geometry
  function automatic logic [8:0] level_columns(input logic [6:0] width_div8,
                                               input logic level2);
    if (!COARSE) begin
      return 9'(width_div8) << 2;
    end
    return level2 ? 9'(width_div8) : 9'(width_div8) << 1;
  endfunction

  function automatic logic [11:0] level_rows(input logic [9:0] height_div8,
                                             input logic level2);
    if (!COARSE) begin
      return 12'(height_div8) << 2;
    end
    return level2 ? 12'(height_div8) : 12'(height_div8) << 1;
  endfunction

  // ---------------------------------------------------------------------
  // Pass generator
  // ---------------------------------------------------------------------

  logic        next_parity;
  logic [11:0] next_row;
  logic        next_level2;
  logic [1:0]  next_sequence;
  logic [3:0]  record_valid;
  logic        record_parity;
  logic [3:0]  dispatch;
  pass_t       created;
  logic        frame_started;
  logic        at_frame_start;
  logic [11:0] next_rows;
  logic [1:0]  record_index;

  assign frame_started = input_frame_seen && input_frame_parity == next_parity;
  assign at_frame_start = next_row == 12'd0 && !next_level2;
  assign next_rows = level_rows(geometry[next_parity].height_div8, next_level2);

  // Records: 0 and 1 the level-1 (or level-0) rows N-2 and N-1, 2 and 3 the
  // level-2 rows N-2 and N-1
  always_comb begin
    record_index = {next_level2, next_row[0]};
    created = '0;
    created.insert = 1'b1;
    created.insert_parity = next_parity;
    created.insert_row = next_row;
    created.level2 = next_level2;
    created.sequence_number = next_sequence;
    if (next_row >= 12'd2) begin
      created.job = 1'b1;
      created.job_parity = next_parity;
      created.job_row = next_row - 12'd2;
    end else if (record_valid[record_index]) begin
      created.job = 1'b1;
      created.job_parity = record_parity;
      created.job_row = level_rows(geometry[record_parity].height_div8, next_level2)
                        - 12'd2 + 12'(next_row[0]);
    end
    if (dispatch != 4'd0) begin
      created.insert = 1'b0;
      created.job = 1'b1;
      created.job_parity = record_parity;
      created.standalone = 1'b1;
      created.slot = reserve_base;
      if (dispatch[0] || dispatch[1]) begin
        created.level2 = 1'b0;
        created.job_row = level_rows(geometry[record_parity].height_div8, 1'b0)
                          - 12'd2 + 12'(!dispatch[0]);
      end else begin
        created.level2 = 1'b1;
        created.job_row = level_rows(geometry[record_parity].height_div8, 1'b1)
                          - 12'd2 + 12'(!dispatch[2]);
      end
    end
  end

  logic queue_space;
  logic create_pass;
  logic frame_wait;

  assign frame_wait = at_frame_start && !frame_started;
  assign create_pass = queue_space && (dispatch != 4'd0 || !frame_wait);
  assign reserve_valid = !COARSE && create_pass && dispatch != 4'd0;
  assign reserve_width_div8 = geometry[record_parity].width_div8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_parity <= 1'b0;
      next_row <= '0;
      next_level2 <= 1'b0;
      next_sequence <= '0;
      record_valid <= '0;
      record_parity <= 1'b0;
      dispatch <= '0;
    end else begin
      // Idle input before the next frame: the records go alone
      if (frame_wait && input_idle && dispatch == 4'd0 && record_valid != 4'd0) begin
        dispatch <= record_valid;
        record_valid <= '0;
      end
      if (create_pass) begin
        if (dispatch != 4'd0) begin
          dispatch <= dispatch & (dispatch - 4'd1);
        end else begin
          if (next_row < 12'd2) begin
            record_valid[record_index] <= 1'b0;
          end
          if (!next_level2) begin
            next_sequence <= next_sequence + 2'd1;
          end
          if (COARSE && !next_level2 && next_row[0]) begin
            next_level2 <= 1'b1;
            next_row <= next_row >> 1;
          end else if (COARSE && next_level2) begin
            next_level2 <= 1'b0;
            next_row <= (next_row << 1) + 12'd2;
          end else begin
            next_row <= next_row + 12'd1;
          end
          // The last row of the frame leaves its records
          if ((!COARSE && next_row == next_rows - 12'd1)
              || (COARSE && next_level2 && next_row == next_rows - 12'd1)) begin
            record_valid <= COARSE ? 4'b1111 : 4'b0011;
            record_parity <= next_parity;
            next_parity <= !next_parity;
            next_row <= '0;
            next_level2 <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Pass queue of two: the head fires, either entry may request
  // ---------------------------------------------------------------------

  pass_t      head;
  pass_t      second;
  logic       head_valid;
  logic       second_valid;
  logic [8:0] head_requested;
  logic [8:0] second_requested;
  logic [8:0] head_fired;
  logic [1:0] head_tails;
  logic       head_pop;

  assign queue_space = !second_valid || (!head_valid);

  // Sizes of the head and of the requesting entry
  logic [8:0]  head_insert_columns;
  logic [8:0]  head_job_columns;
  logic [8:0]  head_steps;

  assign head_insert_columns = head.insert
                               ? level_columns(geometry[head.insert_parity].width_div8, head.level2)
                               : 9'd0;
  assign head_job_columns = head.job
                            ? level_columns(geometry[head.job_parity].width_div8, head.level2)
                            : 9'd0;
  assign head_steps = head_insert_columns > head_job_columns ? head_insert_columns
                                                             : head_job_columns;

  // Requests: the head until it has requested every column, then the second
  pass_t      requester;
  logic       requester_valid;
  logic [8:0] requester_step;
  logic [8:0] requester_insert_columns;
  logic [8:0] requester_job_columns;
  logic [8:0] requester_steps;
  logic [11:0] requester_job_rows;
  logic       requester_is_head;
  logic       level1_ready;

  assign requester_is_head = head_valid && head_requested < head_steps;
  assign requester = requester_is_head ? head : second;
  assign requester_valid = requester_is_head || (second_valid && head_valid && head_requested >= head_steps);
  assign requester_step = requester_is_head ? head_requested : second_requested;
  assign requester_insert_columns = requester.insert
                                    ? level_columns(geometry[requester.insert_parity].width_div8, requester.level2)
                                    : 9'd0;
  assign requester_job_columns = requester.job
                                 ? level_columns(geometry[requester.job_parity].width_div8, requester.level2)
                                 : 9'd0;
  assign requester_steps = requester_insert_columns > requester_job_columns
                           ? requester_insert_columns : requester_job_columns;
  assign requester_job_rows = level_rows(geometry[requester.job_parity].height_div8, requester.level2);

  // A level-1 row can be inserted once the decimator has started it
  assign level1_ready = !COARSE || requester.level2 || !requester.insert
                        || level1_rows_started != requester.sequence_number;

  assign request_valid = requester_valid && requester_step < requester_steps && level1_ready;
  assign request_column = COARSE && requester.level2
                          ? 8'(cnr_pipeline_pkg::LEVEL2_COLUMN_BASE) + 8'(requester_step)
                          : 8'(requester_step);
  assign request_level2 = requester.level2;
  assign request_insert = requester.insert && requester_step < requester_insert_columns;
  assign request_generate = COARSE && !requester.level2 && requester.insert
                            && requester.insert_row[0] && request_insert;
  assign request_last = requester_step == requester_insert_columns - 9'd1;
  assign level2_row_start = COARSE && request_accept && request_generate && requester_step == 9'd0;
  assign level2_row_quads = 6'(cnr_pipeline_pkg::quarter_words(geometry[requester.insert_parity].width_div8));
  assign level1_row_done = COARSE && request_accept && request_insert && !requester.level2 && request_last;
  assign level2_row_done = COARSE && request_accept && request_insert && requester.level2 && request_last;

  always_comb begin
    request_mirror = '0;
    if (requester.job) begin
      request_mirror[0] = requester.job_row == 12'd0;
      request_mirror[1] = requester.job_row == 12'd1;
      request_mirror[2] = requester.job_row == requester_job_rows - 12'd2;
      request_mirror[3] = requester.job_row == requester_job_rows - 12'd1;
    end
  end

  // Step at the head: a column step, or a tail job without a column
  logic [8:0] centre;
  logic       column_step;

  assign column_step = head_fired < head_steps;
  assign centre = column_step ? head_fired - 9'd2 : head_job_columns - 9'(head_tails);
  assign step_column = column_step;
  assign step_job = head.job && (column_step ? (head_fired >= 9'd2 && head_fired - 9'd2 < head_job_columns)
                                             : head_tails != 2'd0);
  assign step_valid = head_valid && (column_step ? column_valid : head_tails != 2'd0);
  assign step_level = COARSE ? (head.level2 ? 2'd2 : 2'd1) : 2'd0;
  assign step_parity = head.job_parity;
  assign step_row = head.job_row;
  assign step_centre = 8'(centre);
  assign step_edge = {centre == head_job_columns - 9'd1, centre == head_job_columns - 9'd2,
                      centre == 9'd1, centre == 9'd0};
  assign step_row_first = centre == 9'd0;
  assign step_standalone = head.standalone;
  assign step_slot = head.slot;
  assign head_pop = head_valid && !column_step && head_tails == 2'd0;

  // Tails: the jobs whose right neighbours lie past the last column
  logic [1:0] tails_of_head;
  logic [8:0] tail_start;

  assign tail_start = head_steps >= 9'd2 ? head_steps - 9'd2 : 9'd0;
  assign tails_of_head = head.job && head_job_columns > tail_start
                         ? 2'(head_job_columns - tail_start) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head_requested <= '0;
      second_requested <= '0;
      head_fired <= '0;
      head_tails <= '0;
    end else begin
      if (request_accept) begin
        if (requester_is_head) begin
          head_requested <= head_requested + 9'd1;
        end else begin
          second_requested <= second_requested + 9'd1;
        end
      end
      if (fire && step_valid) begin
        if (column_step) begin
          head_fired <= head_fired + 9'd1;
          if (head_fired + 9'd1 == head_steps) begin
            head_tails <= tails_of_head;
          end
        end else begin
          head_tails <= head_tails - 2'd1;
        end
      end
      if (head_pop) begin
        head_valid <= second_valid;
        head <= second;
        head_requested <= second_requested + ((request_accept && !requester_is_head) ? 9'd1 : 9'd0);
        head_fired <= '0;
        head_tails <= '0;
        second_valid <= 1'b0;
        second_requested <= '0;
      end
      if (create_pass) begin
        if (!head_valid || (head_pop && !second_valid)) begin
          head_valid <= 1'b1;
          head <= created;
          head_requested <= '0;
          head_fired <= '0;
          head_tails <= '0;
        end else begin
          second_valid <= 1'b1;
          second <= created;
          second_requested <= '0;
        end
      end
    end
  end

endmodule
