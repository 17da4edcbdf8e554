// Level scheduler. It runs the pass sequencers of the two window streams and
// gives the filter one job at most every SLOT cycles, earliest deadline
// first. A level-0 job is due before its luma word would overflow the luma
// delay, and a coarse job before the decimator needs the waiting word that
// the coarse stream reads next; both are compared in pixels. Steps without a
// job move on whenever their column is ready.
module cnr_level_scheduler #(
  parameter int unsigned SLOT = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,

  input  logic                              pixel_valid,
  input  logic                              input_frame_seen,
  input  logic                              input_frame_parity,
  input  logic                              level1_row_start,
  input  logic [15:0]                       pixel_count,
  input  logic [15:0]                       pair_row_pixel,
  input  logic [9:0]                        luma_write_word,
  input  logic [5:0]                        level1_quads_read,
  input  logic [5:0]                        level2_quads_read,

  // Level-0 stream
  output logic                              level0_request_valid,
  output logic [7:0]                        level0_request_column,
  output logic                              level0_request_insert,
  output logic [3:0]                        level0_request_mirror,
  input  logic                              level0_request_accept,
  input  logic                              level0_column_valid,
  output logic                              level0_fire,
  output logic                              level0_fire_column,
  input  logic [8:0]                        level0_row_base,

  // Coarse stream
  output logic                              coarse_request_valid,
  output logic [7:0]                        coarse_request_column,
  output logic                              coarse_request_level2,
  output logic                              coarse_request_insert,
  output logic [3:0]                        coarse_request_mirror,
  output logic                              coarse_request_generate,
  output logic                              coarse_request_last,
  input  logic                              coarse_request_accept,
  input  logic                              coarse_column_valid,
  output logic                              coarse_fire,
  output logic                              coarse_fire_column,
  output logic                              level2_row_start,
  output logic [5:0]                        level2_row_quads,

  // Job to the window and the filter
  output logic                              job_fire,
  output logic                              job_coarse,
  output logic [1:0]                        job_level,
  output logic                              job_parity,
  output logic [3:0]                        job_edge,
  output logic [4:0]                        job_anchor,

  // Readiness from the coarse store and the chroma buffer
  input  logic [6:0]                        level1_rows_done,
  input  logic [7:0]                        level1_columns_done,
  input  logic                              level1_space,
  input  logic                              level2_space,
  input  logic                              r0_rows_full,
  input  logic                              context_space,
  output logic                              r0_row_push,
  output logic [8:0]                        r0_row_base,
  output logic                              reserve_valid,
  output logic [6:0]                        reserve_width_div8,
  input  logic [8:0]                        reserve_base
);

  // Idle input and started level-1 rows
  logic [6:0] idle_cycles;
  logic       input_idle;
  logic [1:0] level1_rows_started;

  assign input_idle = idle_cycles == 7'(cnr_pipeline_pkg::IDLE_FLUSH_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
      level1_rows_started <= '0;
    end else begin
      if (pixel_valid) begin
        idle_cycles <= '0;
      end else if (!input_idle) begin
        idle_cycles <= idle_cycles + 7'd1;
      end
      if (level1_row_start) begin
        level1_rows_started <= level1_rows_started + 2'd1;
      end
    end
  end

  // Sequencers
  logic        level0_step_valid;
  logic        level0_step_column;
  logic        level0_step_job;
  logic [1:0]  level0_step_level;
  logic        level0_step_parity;
  logic [11:0] level0_step_row;
  logic [7:0]  level0_step_centre;
  logic [3:0]  level0_step_edge;
  logic        level0_step_first;
  logic        level0_step_standalone;
  logic [8:0]  level0_step_slot;
  logic        coarse_step_valid;
  logic        coarse_step_column;
  logic        coarse_step_job;
  logic [1:0]  coarse_step_level;
  logic        coarse_step_parity;
  logic [11:0] coarse_step_row;
  logic [7:0]  coarse_step_centre;
  logic [3:0]  coarse_step_edge;
  logic        coarse_step_first;
  logic        level1_row_done;
  logic        level2_row_done;

  cnr_stream_sequencer #(.COARSE(1'b0)) u_level0_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .geometry            (geometry),
    .input_frame_seen    (input_frame_seen),
    .input_frame_parity  (input_frame_parity),
    .input_idle          (input_idle),
    .level1_rows_started (level1_rows_started),
    .request_valid       (level0_request_valid),
    .request_column      (level0_request_column),
    .request_level2      (),
    .request_insert      (level0_request_insert),
    .request_mirror      (level0_request_mirror),
    .request_generate    (),
    .request_last        (),
    .request_accept      (level0_request_accept),
    .level2_row_start    (),
    .level2_row_quads    (),
    .level1_row_done     (),
    .level2_row_done     (),
    .column_valid        (level0_column_valid),
    .step_valid          (level0_step_valid),
    .step_column         (level0_step_column),
    .step_job            (level0_step_job),
    .step_level          (level0_step_level),
    .step_parity         (level0_step_parity),
    .step_row            (level0_step_row),
    .step_centre         (level0_step_centre),
    .step_edge           (level0_step_edge),
    .step_row_first      (level0_step_first),
    .fire                (level0_fire),
    .reserve_valid       (reserve_valid),
    .reserve_width_div8  (reserve_width_div8),
    .reserve_base        (reserve_base),
    .step_standalone     (level0_step_standalone),
    .step_slot           (level0_step_slot)
  );

  cnr_stream_sequencer #(.COARSE(1'b1)) u_coarse_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .geometry            (geometry),
    .input_frame_seen    (input_frame_seen),
    .input_frame_parity  (input_frame_parity),
    .input_idle          (input_idle),
    .level1_rows_started (level1_rows_started),
    .request_valid       (coarse_request_valid),
    .request_column      (coarse_request_column),
    .request_level2      (coarse_request_level2),
    .request_insert      (coarse_request_insert),
    .request_mirror      (coarse_request_mirror),
    .request_generate    (coarse_request_generate),
    .request_last        (coarse_request_last),
    .request_accept      (coarse_request_accept),
    .level2_row_start    (level2_row_start),
    .level2_row_quads    (level2_row_quads),
    .level1_row_done     (level1_row_done),
    .level2_row_done     (level2_row_done),
    .column_valid        (coarse_column_valid),
    .step_valid          (coarse_step_valid),
    .step_column         (coarse_step_column),
    .step_job            (coarse_step_job),
    .step_level          (coarse_step_level),
    .step_parity         (coarse_step_parity),
    .step_row            (coarse_step_row),
    .step_centre         (coarse_step_centre),
    .step_edge           (coarse_step_edge),
    .step_row_first      (coarse_step_first),
    .fire                (coarse_fire),
    .reserve_valid       (),
    .reserve_width_div8  (),
    .reserve_base        (9'd0),
    .step_standalone     (),
    .step_slot           ()
  );

  // ---------------------------------------------------------------------
  // Level-0 readiness: the R1 support must be written
  // ---------------------------------------------------------------------

  // Level-1 row numbers and luma words of the level-0 job rows
  logic        last_job_parity;
  logic [6:0]  level1_frame_base;
  logic [6:0]  level1_frame_base_next;
  logic [9:0]  job_row_word;
  logic [9:0]  job_row_word_next;
  logic        job_row_seen;
  logic [6:0]  support_row;
  logic [7:0]  support_column;
  logic [7:0]  level1_columns;
  logic [6:0]  rows_ahead;
  logic        support_ready;
  logic        new_frame;

  assign new_frame = level0_step_parity != last_job_parity;
  assign level1_frame_base_next = new_frame
                                  ? level1_frame_base + 7'(geometry[last_job_parity].height_div8 << 1)
                                  : level1_frame_base;
  assign job_row_word_next = !job_row_seen ? 10'd0
                             : level0_step_first
                               ? job_row_word + 10'(cnr_pipeline_pkg::luma_pair_words(geometry[last_job_parity].width_div8))
                               : job_row_word;
  assign support_row = level1_frame_base_next + 7'(level0_step_row >> 1);
  assign level1_columns = 8'(geometry[level0_step_parity].width_div8) << 1;
  // One column beyond the job's own support, because the support fetcher
  // loads the next column as soon as the previous odd column has gone
  assign support_column = ((9'(level0_step_centre) + 9'd1) >> 1) + 9'd1 >= 9'(level1_columns) - 9'd1
                          ? level1_columns - 8'd1
                          : 8'(((9'(level0_step_centre) + 9'd1) >> 1) + 9'd1);
  assign rows_ahead = level1_rows_done - support_row;
  assign support_ready = (rows_ahead != 7'd0 && !rows_ahead[6])
                         || (rows_ahead == 7'd0 && level1_columns_done > support_column);

  // ---------------------------------------------------------------------
  // Deadlines, in pixels
  // ---------------------------------------------------------------------

  logic signed [15:0] level0_slack;
  logic signed [15:0] coarse_slack;
  logic [9:0]         level0_words_left;
  logic [9:0]         column_words;
  logic               level1_pending;
  logic               level2_pending;
  logic [1:0]         level1_rows_consumed;
  logic [5:0]         oldest_quad;
  logic               prefer_level0;

  assign column_words = 10'((16'(level0_step_centre) * 16'd82) >> 10);
  assign level0_words_left = job_row_word_next + column_words + 10'd498 - luma_write_word;
  assign level0_slack = 16'(signed'(level0_words_left)) * 16'sd25;
  assign level1_pending = level1_rows_started != level1_rows_consumed;

  always_comb begin
    oldest_quad = 6'd63;
    if (level2_pending) begin
      oldest_quad = level2_quads_read;
    end
    if (level1_pending && level1_quads_read < oldest_quad) begin
      oldest_quad = level1_quads_read;
    end
    if (level1_pending || level2_pending) begin
      coarse_slack = signed'(pair_row_pixel + {7'd0, oldest_quad, 3'd0} + 16'd6 - 16'd96 - pixel_count);
    end else begin
      coarse_slack = 16'sh7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_rows_consumed <= '0;
      level2_pending <= 1'b0;
      prefer_level0 <= 1'b1;
    end else begin
      if (level1_row_done) begin
        level1_rows_consumed <= level1_rows_consumed + 2'd1;
      end
      if (level2_row_start) begin
        level2_pending <= 1'b1;
      end else if (level2_row_done) begin
        level2_pending <= 1'b0;
      end
      prefer_level0 <= level0_slack < coarse_slack;
    end
  end

  // ---------------------------------------------------------------------
  // Slots and fires
  // ---------------------------------------------------------------------

  logic [1:0] slot_wait;
  logic       slot_free;
  logic       level0_job_ready;
  logic       coarse_job_ready;
  logic       level0_job;
  logic       coarse_job;

  assign slot_free = slot_wait == 2'd0;
  assign level0_job_ready = level0_step_valid && level0_step_job && support_ready && context_space
                            && !(level0_step_first && r0_rows_full);
  assign coarse_job_ready = coarse_step_valid && coarse_step_job
                            && (coarse_step_level == 2'd2 ? level2_space : level1_space);
  assign level0_job = slot_free && level0_job_ready && (prefer_level0 || !coarse_job_ready);
  assign coarse_job = slot_free && coarse_job_ready && !level0_job;

  assign level0_fire = level0_job || (level0_step_valid && !level0_step_job);
  assign coarse_fire = coarse_job || (coarse_step_valid && !coarse_step_job);
  assign level0_fire_column = level0_step_column;
  assign coarse_fire_column = coarse_step_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
      last_job_parity <= 1'b0;
      level1_frame_base <= '0;
      job_row_word <= '0;
      job_row_seen <= 1'b0;
    end else begin
      if (level0_job || coarse_job) begin
        slot_wait <= 2'(SLOT - 1);
      end else if (!slot_free) begin
        slot_wait <= slot_wait - 2'd1;
      end
      if (level0_job) begin
        last_job_parity <= level0_step_parity;
        level1_frame_base <= level1_frame_base_next;
        job_row_word <= job_row_word_next;
        job_row_seen <= 1'b1;
      end
    end
  end

  assign job_fire = level0_job || coarse_job;
  assign job_coarse = coarse_job;
  assign job_level = coarse_job ? coarse_step_level : 2'd0;
  assign job_parity = coarse_job ? coarse_step_parity : level0_step_parity;
  assign job_edge = coarse_job ? coarse_step_edge : level0_step_edge;
  assign job_anchor = {level0_step_edge[3], level0_step_edge[0], !level0_step_centre[0],
                       level0_step_row == 12'd0, !level0_step_row[0]};

  assign r0_row_push = level0_job && level0_step_first;
  assign r0_row_base = level0_step_standalone ? level0_step_slot : level0_row_base;

endmodule
