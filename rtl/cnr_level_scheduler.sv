// Level scheduler. It runs the pass sequencers of the two window streams and
// gives the filter one job at most every SLOT cycles, earliest deadline
// first. A level-0 job is due before its luma word would overflow the luma
// delay, and a coarse job before the decimator needs the waiting word that
// the coarse stream reads next; both are compared in pixels. Steps without a
// job move on whenever their column is ready. Every decision is registered
// and acts on the window and the sequencers in the next cycle.
module cnr_level_scheduler #(
  parameter int unsigned SLOT = 3,
  parameter int unsigned SHIFT_COPIES = 10
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,

  input  logic                              pixel_valid,
  input  logic                              input_frame_seen,
  input  logic                              input_frame_parity,
  input  logic                              level1_row_start,
  input  logic [15:0]                       pair_row_distance,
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
  input  logic                              level0_next_column_valid,
  output logic [SHIFT_COPIES-1:0]           level0_shift,
  output logic                              level0_shift_column,
  input  logic [8:0]                        level0_row_base,

  // Coarse stream
  output logic                              coarse_request_valid,
  output logic [7:0]                        coarse_request_column,
  output logic [5:0]                        coarse_request_quad,
  output logic                              coarse_request_level2,
  output logic                              coarse_request_insert,
  output logic [3:0]                        coarse_request_mirror,
  output logic                              coarse_request_generate,
  output logic                              coarse_request_last,
  output logic                              coarse_request_reload,
  output logic [5:0]                        coarse_request_next_quad,
  output logic                              coarse_request_next_level2,
  input  logic                              coarse_request_accept,
  input  logic                              coarse_column_valid,
  input  logic                              coarse_next_column_valid,
  output logic [SHIFT_COPIES-1:0]           coarse_shift,
  output logic                              coarse_shift_column,
  output logic                              level2_row_start,
  output logic [5:0]                        level2_row_quads,

  // Job to the window and the filter, in the cycle of the shift, with
  // copies of job_fire for level-0 and level-2 jobs alone: for each
  // output column a one-hot choice among window columns 1 to 4 and the
  // column being shifted in, with the horizontal mirror
  output logic                              job_fire,
  output logic                              level0_job_fired,
  output logic                              level2_job_fired,
  output logic [1:0]                        job_level,
  output logic                              job_parity,
  output logic [4:0][4:0]                   level0_pick,
  output logic [4:0][4:0]                   coarse_pick,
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

  // Geometry of both table copies for the sequencers, registered and kept
  // apart from the other modules' copies
  cnr_pipeline_pkg::geometry_t [1:0] frame_geometry;

  (* keep *) always_ff @(posedge clk) begin
    frame_geometry <= geometry;
  end

  // Sequencers
  logic [2:0]  level0_fired;
  logic [2:0]  coarse_fired;
  logic        level0_step_valid;
  logic        level0_step_column;
  logic        level0_step_job;
  logic        level0_step_parity;
  logic [3:0]  level0_step_edge;
  logic [4:0]  level0_step_anchor;
  logic        level0_step_first;
  logic        level0_step_standalone;
  logic [8:0]  level0_step_slot;
  logic        level0_step_support_ready;
  logic [9:0]  level0_step_deadline;
  logic        coarse_step_valid;
  logic        coarse_step_column;
  logic        coarse_step_job;
  logic [1:0]  coarse_step_level;
  logic        coarse_step_parity;
  logic [3:0]  coarse_step_edge;
  logic        level1_row_done;
  logic        level2_row_done;

  cnr_stream_sequencer #(.COARSE(1'b0)) u_level0_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .geometry            (frame_geometry),
    .input_frame_seen    (input_frame_seen),
    .input_frame_parity  (input_frame_parity),
    .input_idle          (input_idle),
    .level1_rows_started (level1_rows_started),
    .level1_row_start    (level1_row_start),
    .request_valid       (level0_request_valid),
    .request_column      (level0_request_column),
    .request_quad        (),
    .request_level2      (),
    .request_insert      (level0_request_insert),
    .request_mirror      (level0_request_mirror),
    .request_generate    (),
    .request_last        (),
    .request_reload      (),
    .request_next_quad   (),
    .request_next_level2 (),
    .request_accept      (level0_request_accept),
    .level2_row_start    (),
    .level2_row_quads    (),
    .level1_row_done     (),
    .level2_row_done     (),
    .step_valid          (level0_step_valid),
    .step_column         (level0_step_column),
    .step_job            (level0_step_job),
    .step_level          (),
    .step_parity         (level0_step_parity),
    .step_edge           (level0_step_edge),
    .step_anchor         (level0_step_anchor),
    .step_row_first      (level0_step_first),
    .step_standalone     (level0_step_standalone),
    .step_slot           (level0_step_slot),
    .step_support_ready  (level0_step_support_ready),
    .step_deadline       (level0_step_deadline),
    .level1_rows_done    (level1_rows_done),
    .level1_columns_done (level1_columns_done),
    .fire                (level0_fired[1:0]),
    .reserve_valid       (reserve_valid),
    .reserve_width_div8  (reserve_width_div8),
    .reserve_base        (reserve_base)
  );

  cnr_stream_sequencer #(.COARSE(1'b1)) u_coarse_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .geometry            (frame_geometry),
    .input_frame_seen    (input_frame_seen),
    .input_frame_parity  (input_frame_parity),
    .input_idle          (input_idle),
    .level1_rows_started (level1_rows_started),
    .level1_row_start    (level1_row_start),
    .request_valid       (coarse_request_valid),
    .request_column      (coarse_request_column),
    .request_quad        (coarse_request_quad),
    .request_level2      (coarse_request_level2),
    .request_insert      (coarse_request_insert),
    .request_mirror      (coarse_request_mirror),
    .request_generate    (coarse_request_generate),
    .request_last        (coarse_request_last),
    .request_reload      (coarse_request_reload),
    .request_next_quad   (coarse_request_next_quad),
    .request_next_level2 (coarse_request_next_level2),
    .request_accept      (coarse_request_accept),
    .level2_row_start    (level2_row_start),
    .level2_row_quads    (level2_row_quads),
    .level1_row_done     (level1_row_done),
    .level2_row_done     (level2_row_done),
    .step_valid          (coarse_step_valid),
    .step_column         (coarse_step_column),
    .step_job            (coarse_step_job),
    .step_level          (coarse_step_level),
    .step_parity         (coarse_step_parity),
    .step_edge           (coarse_step_edge),
    .step_anchor         (),
    .step_row_first      (),
    .step_standalone     (),
    .step_slot           (),
    .step_support_ready  (),
    .step_deadline       (),
    .level1_rows_done    (7'd0),
    .level1_columns_done (8'd0),
    .fire                (coarse_fired[1:0]),
    .reserve_valid       (),
    .reserve_width_div8  (),
    .reserve_base        (9'd0)
  );

  // ---------------------------------------------------------------------
  // Deadlines, in pixels, two or three cycles old when used
  // ---------------------------------------------------------------------

  logic signed [15:0] coarse_slack;
  logic signed [9:0]  level0_words_left;
  logic               level1_pending;
  logic               level2_pending;
  logic [1:0]         level1_rows_consumed;
  logic [5:0]         oldest_quad;
  logic               prefer_level0;

  assign level1_pending = level1_rows_started != level1_rows_consumed;

  // The oldest unread quad, registered
  logic coarse_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_quad <= 6'd63;
      coarse_pending <= 1'b0;
    end else begin
      oldest_quad <= 6'd63;
      if (level2_pending) begin
        oldest_quad <= level2_quads_read;
      end
      if (level1_pending && (!level2_pending || level1_quads_read < level2_quads_read)) begin
        oldest_quad <= level1_quads_read;
      end
      coarse_pending <= level1_pending || level2_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_rows_consumed <= '0;
      level2_pending <= 1'b0;
      prefer_level0 <= 1'b1;
      level0_words_left <= '0;
      coarse_slack <= 16'sh7fff;
    end else begin
      if (level1_row_done) begin
        level1_rows_consumed <= level1_rows_consumed + 2'd1;
      end
      if (level2_row_start) begin
        level2_pending <= 1'b1;
      end else if (level2_row_done) begin
        level2_pending <= 1'b0;
      end
      level0_words_left <= signed'(level0_step_deadline - luma_write_word);
      if (coarse_pending) begin
        coarse_slack <= signed'(pair_row_distance + {7'd0, oldest_quad, 3'd0} + 16'd6 - 16'd96);
      end else begin
        coarse_slack <= 16'sh7fff;
      end
      // A coarse job close to its deadline goes first whatever the level-0
      // deadline. Level 0 waits for the R1 rows that coarse jobs feed, so by
      // deadline alone both streams can settle late together and stay there.
      prefer_level0 <= 16'(level0_words_left) * 16'sd25 < coarse_slack
                       && coarse_slack >= signed'(16'(cnr_pipeline_pkg::COARSE_URGENT_PIXELS));
    end
  end

  // Window column of each output column once the job's column is in, as a
  // choice among the registers before the shift: bit 0 of the edge is
  // centre column 0, 1 column 1, 2 column N-2, 3 column N-1. Choice k is
  // window column k + 1, and choice 4 the column being shifted in.
  function automatic logic [4:0][4:0] mirror_pick(input logic [3:0] job_edge);
    logic [4:0][4:0] pick;
    pick = {5'b10000, 5'b01000, 5'b00100, 5'b00010, 5'b00001};
    if (job_edge[0]) begin
      pick[0] = 5'b10000;
      pick[1] = 5'b01000;
    end
    if (job_edge[1]) begin
      pick[0] = 5'b00100;
    end
    if (job_edge[2]) begin
      pick[4] = 5'b00100;
    end
    if (job_edge[3]) begin
      pick[3] = 5'b00010;
      pick[4] = 5'b00001;
    end
    return pick;
  endfunction

  // ---------------------------------------------------------------------
  // Slots and fires
  // ---------------------------------------------------------------------

  logic [1:0] slot_wait;
  logic       slot_free;
  logic       level0_step_ready;
  logic       coarse_step_ready;
  logic       level0_job_ready;
  logic       coarse_job_ready;
  logic       level0_job;
  logic       coarse_job;
  logic       level0_fire;
  logic       level0_fire_column;
  logic       coarse_fire;

  // While a stream's last fire is on its way, its sequencer shows the step
  // after it, whose column is the one behind the column being shifted in
  logic level0_column_ready;
  logic coarse_column_ready;

  assign slot_free = slot_wait == 2'd0;
  assign level0_column_ready = level0_fired[2] && level0_shift_column ? level0_next_column_valid
                                                                     : level0_column_valid;
  assign coarse_column_ready = coarse_fired[2] && coarse_shift_column ? coarse_next_column_valid
                                                                     : coarse_column_valid;
  assign level0_step_ready = level0_step_valid && (!level0_step_column || level0_column_ready);
  assign coarse_step_ready = coarse_step_valid && (!coarse_step_column || coarse_column_ready);
  assign level0_job_ready = level0_step_ready && level0_step_job && level0_step_support_ready
                            && context_space && !(level0_step_first && r0_rows_full);
  assign coarse_job_ready = coarse_step_ready && coarse_step_job
                            && (coarse_step_level == 2'd2 ? level2_space : level1_space);
  assign level0_job = slot_free && level0_job_ready && (prefer_level0 || !coarse_job_ready);
  assign coarse_job = slot_free && coarse_job_ready && !level0_job;
  assign level0_fire = level0_job || (level0_step_ready && !level0_step_job);
  assign coarse_fire = coarse_job || (coarse_step_ready && !coarse_step_job);
  assign level0_fire_column = level0_step_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
      job_fire <= 1'b0;
      level0_job_fired <= 1'b0;
      level2_job_fired <= 1'b0;
      r0_row_push <= 1'b0;
    end else begin
      if (level0_job || coarse_job) begin
        slot_wait <= 2'(SLOT - 1);
      end else if (!slot_free) begin
        slot_wait <= slot_wait - 2'd1;
      end
      job_fire <= level0_job || coarse_job;
      level0_job_fired <= level0_job;
      level2_job_fired <= coarse_job && coarse_step_level == 2'd2;
      r0_row_push <= level0_job && level0_step_first;
    end
  end

  // Copies of the decisions for the sequencers and the column check, and
  // for the window: columns 0 to 3, each row of column 4 and the column
  // machine
  for (genvar k = 0; k < 3; k++) begin : g_fired
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        level0_fired[k] <= 1'b0;
        coarse_fired[k] <= 1'b0;
      end else begin
        level0_fired[k] <= level0_fire;
        coarse_fired[k] <= coarse_fire;
      end
    end
  end

  for (genvar k = 0; k < SHIFT_COPIES; k++) begin : g_shift
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        level0_shift[k] <= 1'b0;
        coarse_shift[k] <= 1'b0;
      end else begin
        level0_shift[k] <= level0_fire;
        coarse_shift[k] <= coarse_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    level0_shift_column <= level0_fire_column;
    coarse_shift_column <= coarse_step_column;
    job_level <= coarse_job ? coarse_step_level : 2'd0;
    job_parity <= coarse_job ? coarse_step_parity : level0_step_parity;
    level0_pick <= level0_job ? mirror_pick(level0_step_edge) : '0;
    coarse_pick <= coarse_job ? mirror_pick(coarse_step_edge) : '0;
    job_anchor <= level0_step_anchor;
    r0_row_base <= level0_step_standalone ? level0_step_slot : level0_row_base;
  end

endmodule
