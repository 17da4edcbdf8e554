// Sydney-CNR top level: the pixel pipeline on clk and the register ring on
// ring_clk, each with its own reset synchronizer.
module cnr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int unsigned SLOT = (25 + cnr_pkg::LANES - 1) / cnr_pkg::LANES;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic pixel_rst_n;
  logic ring_sync_rst_n;

  // The pixel reset asserts on a clk edge as well, because it gates
  // s_axis_tready and m_axis_tvalid, which the neighbours sample on clk
  cnr_reset_sync #(
    .ASSERT_ASYNC (1'b0)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pixel_rst_n)
  );

  // The synchronized pixel reset reaches its thousands of flops through
  // registered copies, one for each unit and more for the table copies. It
  // thereby asserts and releases on the third clk edge.
  localparam int unsigned TABLE_RESET_COPIES = 16;

  logic [TABLE_RESET_COPIES-1:0] table_rst_n;
  logic [8:0]                    unit_rst_n;

  cnr_reset_copies #(
    .COPIES (TABLE_RESET_COPIES)
  ) u_table_reset (
    .clk        (clk),
    .rst_sync_n (pixel_rst_n),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_copy_n (table_rst_n)
  );

  cnr_reset_copies #(
    .COPIES (9)
  ) u_unit_reset (
    .clk        (clk),
    .rst_sync_n (pixel_rst_n),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_copy_n (unit_rst_n)
  );

  // The ring reset asserts on a ring_clk edge too, so that every ring flop
  // takes it on the same edge. Asserted from the pin, it reached the commit
  // request and the shadow at unrelated times, and a commit write taken at
  // that edge could raise the request over a shadow already reset.
  cnr_reset_sync #(
    .ASSERT_ASYNC (1'b0)
  ) u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // Ring and tables
  cnr_pkg::cnr_tables_t shadow_tables;
  cnr_pkg::cnr_tables_t tables_even;
  cnr_pkg::cnr_tables_t tables_odd;
  logic                 commit_request;
  logic                 commit_ack;
  logic                 reset_values;
  logic [7:0]           mismatch_count_gray;
  logic                 frame_start;
  logic                 frame_parity;
  logic                 framing_mismatch;

  cnr_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .rst_n               (ring_sync_rst_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .shadow_tables       (shadow_tables),
    .commit_request      (commit_request),
    .commit_ack          (commit_ack),
    .pixel_reset_values  (reset_values),
    .mismatch_count_gray (mismatch_count_gray)
  );

  cnr_table_set #(
    .RESET_COPIES (TABLE_RESET_COPIES)
  ) u_table_set (
    .clk                 (clk),
    .rst_n               (table_rst_n),
    .scan_en             (scan_en),
    .shadow_tables       (shadow_tables),
    .commit_request      (commit_request),
    .commit_ack          (commit_ack),
    .reset_values        (reset_values),
    .frame_start         (frame_start),
    .frame_parity        (frame_parity),
    .framing_mismatch    (framing_mismatch),
    .mismatch_count_gray (mismatch_count_gray),
    .tables_even         (tables_even),
    .tables_odd          (tables_odd)
  );

  cnr_pipeline_pkg::geometry_t [1:0] geometry;

  assign geometry[0] = '{height_div8: tables_even.height_div8, width_div8: tables_even.width_div8};
  assign geometry[1] = '{height_div8: tables_odd.height_div8, width_div8: tables_odd.width_div8};

  // Input
  logic        input_hold;
  logic        pixel_valid;
  logic [9:0]  pixel_y;
  logic [9:0]  pixel_u;
  logic [9:0]  pixel_v;
  logic [11:0] pixel_row;
  logic [8:0]  pixel_col;
  logic        pixel_parity;
  logic        pixel_frame_start;
  logic        pixel_row_last;

  cnr_input u_input (
    .clk               (clk),
    .rst_n             (unit_rst_n[0]),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .input_hold        (input_hold),
    .tables_even       (tables_even),
    .tables_odd        (tables_odd),
    .pixel_valid       (pixel_valid),
    .pixel_y           (pixel_y),
    .pixel_u           (pixel_u),
    .pixel_v           (pixel_v),
    .pixel_row         (pixel_row),
    .pixel_col         (pixel_col),
    .pixel_parity      (pixel_parity),
    .pixel_frame_start (pixel_frame_start),
    .pixel_row_last    (pixel_row_last),
    .pixel_frame_last  (),
    .frame_start       (frame_start),
    .frame_parity      (frame_parity),
    .framing_mismatch  (framing_mismatch)
  );

  // Decimator
  logic         area_next;
  logic         area_enable;
  logic         area_write;
  logic [5:0]   area_address;
  logic [127:0] area_write_data;
  logic [127:0] area_read_data;
  logic         level1_row_start;
  logic [5:0]   level1_quads_written;
  logic [5:0]   level1_quads_read;
  logic [5:0]   level2_quads_reserved;
  logic [5:0]   level2_quads_read;
  logic         decimator_hold;
  logic [15:0]  pair_row_distance;

  cnr_decimator u_decimator (
    .clk                  (clk),
    .rst_n                (unit_rst_n[1]),
    .geometry             (geometry),
    .pixel_valid          (pixel_valid),
    .pixel_y              (pixel_y),
    .pixel_u              (pixel_u),
    .pixel_v              (pixel_v),
    .pixel_row            (pixel_row),
    .pixel_col            (pixel_col),
    .pixel_parity         (pixel_parity),
    .pixel_row_last       (pixel_row_last),
    .area_next            (area_next),
    .area_enable          (area_enable),
    .area_write           (area_write),
    .area_address         (area_address),
    .area_write_data      (area_write_data),
    .area_read_data       (area_read_data),
    .level1_row_start     (level1_row_start),
    .level1_quads_written (level1_quads_written),
    .level1_quads_read    (level1_quads_read),
    .level2_quads_reserved (level2_quads_reserved),
    .level2_quads_read    (level2_quads_read),
    .hold                 (decimator_hold),
    .pair_row_distance    (pair_row_distance)
  );

  // Delay memories
  logic        delay_hold;
  logic        input_frame_seen;
  logic        input_frame_parity;
  logic [9:0]  luma_write_word;
  logic        insert_pop;
  logic        insert_valid;
  logic [9:0]  insert_luma;
  logic [9:0]  insert_u;
  logic [9:0]  insert_v;
  logic [8:0]  insert_row_base;
  logic [8:0]  level0_row_base;
  logic        anchor1_pop;
  logic        anchor1_valid;
  logic [9:0]  anchor1_luma;
  logic        anchor2_pop;
  logic [9:0]  anchor2_luma;
  logic        anchor2_ready;
  logic        level2_job;
  logic        r0_row_push;
  logic [8:0]  r0_row_base;
  logic        r0_rows_full;
  logic        reserve_valid;
  logic [6:0]  reserve_width_div8;
  logic [8:0]  reserve_base;
  logic        r0_valid;
  logic [9:0]  r0_u;
  logic [9:0]  r0_v;
  logic        r0_row_last;
  logic        output_luma_take;
  logic        output_luma_valid;
  logic [9:0]  output_luma;
  logic        output_chroma_pop;
  logic [1:0]  output_frames_done;
  logic        output_chroma_valid;
  logic [9:0]  output_u;
  logic [9:0]  output_v;

  assign input_hold = delay_hold || decimator_hold;

  cnr_delay u_delay (
    .clk                  (clk),
    .rst_n                (unit_rst_n[2]),
    .scan_en              (scan_en),
    .geometry             (geometry),
    .pixel_valid          (pixel_valid),
    .pixel_y              (pixel_y),
    .pixel_u              (pixel_u),
    .pixel_v              (pixel_v),
    .pixel_row            (pixel_row),
    .pixel_col            (pixel_col),
    .pixel_parity         (pixel_parity),
    .pixel_frame_start    (pixel_frame_start),
    .pixel_row_last       (pixel_row_last),
    .output_frames_done   (output_frames_done),
    .hold                 (delay_hold),
    .input_frame_seen     (input_frame_seen),
    .input_frame_parity   (input_frame_parity),
    .luma_write_word      (luma_write_word),
    .insert_pop           (insert_pop),
    .insert_valid         (insert_valid),
    .insert_luma          (insert_luma),
    .insert_u             (insert_u),
    .insert_v             (insert_v),
    .insert_row_base      (insert_row_base),
    .consumer_row_base    (level0_row_base),
    .anchor1_pop          (anchor1_pop),
    .anchor1_valid        (anchor1_valid),
    .anchor1_luma         (anchor1_luma),
    .anchor2_pop          (anchor2_pop),
    .anchor2_valid        (),
    .anchor2_luma         (anchor2_luma),
    .level2_job           (level2_job),
    .anchor2_ready        (anchor2_ready),
    .r0_row_push          (r0_row_push),
    .r0_row_base          (r0_row_base),
    .r0_rows_full         (r0_rows_full),
    .reserve_valid        (reserve_valid),
    .reserve_width_div8   (reserve_width_div8),
    .reserve_base         (reserve_base),
    .r0_valid             (r0_valid),
    .r0_u                 (r0_u),
    .r0_v                 (r0_v),
    .r0_row_last          (r0_row_last),
    .output_luma_take     (output_luma_take),
    .output_luma_valid    (output_luma_valid),
    .output_luma          (output_luma),
    .output_chroma_pop    (output_chroma_pop),
    .output_chroma_valid  (output_chroma_valid),
    .output_u             (output_u),
    .output_v             (output_v)
  );

  // Scheduler and windows
  logic        level0_request_valid;
  logic [7:0]  level0_request_column;
  logic        level0_request_insert;
  logic [3:0]  level0_request_mirror;
  logic        level0_request_accept;
  logic        level0_column_valid;
  logic        level0_next_column_valid;
  logic [9:0]  level0_shift;
  logic        level0_shift_column;
  logic        coarse_request_valid;
  logic [7:0]  coarse_request_column;
  logic [5:0]  coarse_request_quad;
  logic        coarse_request_level2;
  logic        coarse_request_insert;
  logic [3:0]  coarse_request_mirror;
  logic        coarse_request_generate;
  logic        coarse_request_last;
  logic        coarse_request_reload;
  logic [5:0]  coarse_request_next_quad;
  logic        coarse_request_next_level2;
  logic        coarse_request_accept;
  logic        coarse_column_valid;
  logic        coarse_next_column_valid;
  logic [9:0]  coarse_shift;
  logic        coarse_shift_column;
  logic        level2_row_start;
  logic [5:0]  level2_row_quads;
  logic        job_fire;
  logic        level0_job_fired;
  logic [1:0]  job_level;
  logic        job_parity;
  logic [4:0][4:0] level0_pick;
  logic [4:0][4:0] coarse_pick;
  logic [4:0]  job_anchor;
  logic [6:0]  level1_rows_done;
  logic [7:0]  level1_columns_done;
  logic        level1_space;
  logic        level2_space;
  logic        context_space;


  cnr_level_scheduler #(.SLOT(SLOT)) u_scheduler (
    .clk                     (clk),
    .rst_n                   (unit_rst_n[3]),
    .geometry                (geometry),
    .pixel_valid             (pixel_valid),
    .input_frame_seen        (input_frame_seen),
    .input_frame_parity      (input_frame_parity),
    .level1_row_start        (level1_row_start),
    .pair_row_distance       (pair_row_distance),
    .luma_write_word         (luma_write_word),
    .level1_quads_read       (level1_quads_read),
    .level2_quads_read       (level2_quads_read),
    .level0_request_valid    (level0_request_valid),
    .level0_request_column   (level0_request_column),
    .level0_request_insert   (level0_request_insert),
    .level0_request_mirror   (level0_request_mirror),
    .level0_request_accept   (level0_request_accept),
    .level0_column_valid     (level0_column_valid),
    .level0_next_column_valid (level0_next_column_valid),
    .level0_shift            (level0_shift),
    .level0_shift_column     (level0_shift_column),
    .level0_row_base         (level0_row_base),
    .coarse_request_valid    (coarse_request_valid),
    .coarse_request_column   (coarse_request_column),
    .coarse_request_quad     (coarse_request_quad),
    .coarse_request_level2   (coarse_request_level2),
    .coarse_request_insert   (coarse_request_insert),
    .coarse_request_mirror   (coarse_request_mirror),
    .coarse_request_generate (coarse_request_generate),
    .coarse_request_last     (coarse_request_last),
    .coarse_request_reload   (coarse_request_reload),
    .coarse_request_next_quad (coarse_request_next_quad),
    .coarse_request_next_level2 (coarse_request_next_level2),
    .coarse_request_accept   (coarse_request_accept),
    .coarse_column_valid     (coarse_column_valid),
    .coarse_next_column_valid (coarse_next_column_valid),
    .coarse_shift            (coarse_shift),
    .coarse_shift_column     (coarse_shift_column),
    .level2_row_start        (level2_row_start),
    .level2_row_quads        (level2_row_quads),
    .job_fire                (job_fire),
    .level0_job_fired        (level0_job_fired),
    .level2_job_fired        (level2_job),
    .job_level               (job_level),
    .job_parity              (job_parity),
    .level0_pick             (level0_pick),
    .coarse_pick             (coarse_pick),
    .job_anchor              (job_anchor),
    .level1_rows_done        (level1_rows_done),
    .level1_columns_done     (level1_columns_done),
    .level1_space            (level1_space),
    .level2_space            (level2_space && anchor2_ready),
    .r0_rows_full            (r0_rows_full),
    .context_space           (context_space),
    .r0_row_push             (r0_row_push),
    .r0_row_base             (r0_row_base),
    .reserve_valid           (reserve_valid),
    .reserve_width_div8      (reserve_width_div8),
    .reserve_base            (reserve_base)
  );

  logic               filter_job_valid;
  logic [1:0]         filter_job_level;
  logic               filter_job_parity;
  logic [24:0][29:0]  filter_job_window;
  logic [3:0][9:0]    job_anchor_luma;
  logic [9:0]         job_fine_luma;

  cnr_level_window u_window (
    .clk                     (clk),
    .rst_n                   (unit_rst_n[4]),
    .level0_request_valid    (level0_request_valid),
    .level0_request_column   (level0_request_column),
    .level0_request_insert   (level0_request_insert),
    .level0_request_mirror   (level0_request_mirror),
    .level0_request_accept   (level0_request_accept),
    .level0_insert_valid     (insert_valid),
    .level0_insert_luma      (insert_luma),
    .level0_insert_u         (insert_u),
    .level0_insert_v         (insert_v),
    .level0_insert_row_base  (insert_row_base),
    .level0_insert_pop       (insert_pop),
    .level0_row_base         (level0_row_base),
    .level0_column_valid     (level0_column_valid),
    .level0_next_column_valid (level0_next_column_valid),
    .level0_shift            (level0_shift),
    .level0_shift_column     (level0_shift_column),
    .coarse_request_valid    (coarse_request_valid),
    .coarse_request_column   (coarse_request_column),
    .coarse_request_quad     (coarse_request_quad),
    .coarse_request_level2   (coarse_request_level2),
    .coarse_request_insert   (coarse_request_insert),
    .coarse_request_mirror   (coarse_request_mirror),
    .coarse_request_generate (coarse_request_generate),
    .coarse_request_last     (coarse_request_last),
    .coarse_request_reload   (coarse_request_reload),
    .coarse_request_next_quad (coarse_request_next_quad),
    .coarse_request_next_level2 (coarse_request_next_level2),
    .coarse_request_accept   (coarse_request_accept),
    .coarse_column_valid     (coarse_column_valid),
    .coarse_next_column_valid (coarse_next_column_valid),
    .coarse_shift            (coarse_shift),
    .coarse_shift_column     (coarse_shift_column),
    .level2_row_start        (level2_row_start),
    .level2_row_quads        (level2_row_quads),
    .area_next               (area_next),
    .area_enable             (area_enable),
    .area_write              (area_write),
    .area_address            (area_address),
    .area_write_data         (area_write_data),
    .area_read_data          (area_read_data),
    .level1_row_start        (level1_row_start),
    .level1_quads_written    (level1_quads_written),
    .level1_quads_read       (level1_quads_read),
    .level2_quads_reserved   (level2_quads_reserved),
    .level2_quads_read       (level2_quads_read),
    .job_fire                (job_fire),
    .level0_job_fired        (level0_job_fired),
    .job_level               (job_level),
    .job_parity              (job_parity),
    .level0_pick             (level0_pick),
    .coarse_pick             (coarse_pick),
    .job_anchor              (job_anchor),
    .job_valid               (filter_job_valid),
    .job_level_out           (filter_job_level),
    .job_parity_out          (filter_job_parity),
    .job_window              (filter_job_window),
    .job_anchor_luma         (job_anchor_luma),
    .job_fine_luma           (job_fine_luma)
  );

  // Level filter
  logic       result_valid;
  logic [9:0] result_u;
  logic [9:0] result_v;
  logic [1:0] result_level;

  cnr_level_filter #(.LANES(cnr_pkg::LANES), .TAG_BITS(2)) u_filter (
    .clk          (clk),
    .rst_n        (unit_rst_n[5]),
    .job_valid    (filter_job_valid),
    .job_level    (filter_job_level),
    .job_parity   (filter_job_parity),
    .job_window   (filter_job_window),
    .job_tag      (filter_job_level),
    .tables_even  (tables_even),
    .tables_odd   (tables_odd),
    .result_valid (result_valid),
    .result_u     (result_u),
    .result_v     (result_v),
    .result_tag   (result_level)
  );

  // Coarse rows and the upsampler
  logic            up_valid;
  logic            up_level;
  logic            up_parity;
  logic            up_row_odd;
  logic            up_col_odd;
  logic [9:0]      up_fine_luma;
  logic [9:0]      up_fine_u;
  logic [9:0]      up_fine_v;
  logic [3:0][9:0] up_support_luma;
  logic [3:0][9:0] up_support_u;
  logic [3:0][9:0] up_support_v;
  logic [1:0]      up_tag;
  logic            up_result_valid;
  logic [9:0]      up_result_u;
  logic [9:0]      up_result_v;
  logic [1:0]      up_result_tag;

  cnr_coarse_store u_coarse_store (
    .clk                 (clk),
    .rst_n               (unit_rst_n[6]),
    .geometry            (geometry),
    .result_valid        (result_valid),
    .result_level        (result_level),
    .result_u            (result_u),
    .result_v            (result_v),
    .context_next        (level0_job_fired),
    .context_anchor      (job_anchor_luma),
    .context_fine        (job_fine_luma),
    .anchor1_valid       (anchor1_valid),
    .anchor1_luma        (anchor1_luma),
    .anchor1_pop         (anchor1_pop),
    .anchor2_luma        (anchor2_luma),
    .anchor2_pop         (anchor2_pop),
    .up_valid            (up_valid),
    .up_level            (up_level),
    .up_parity           (up_parity),
    .up_row_odd          (up_row_odd),
    .up_col_odd          (up_col_odd),
    .up_fine_luma        (up_fine_luma),
    .up_fine_u           (up_fine_u),
    .up_fine_v           (up_fine_v),
    .up_support_luma     (up_support_luma),
    .up_support_u        (up_support_u),
    .up_support_v        (up_support_v),
    .up_tag              (up_tag),
    .up_result_valid     (up_result_valid),
    .up_result_u         (up_result_u),
    .up_result_v         (up_result_v),
    .up_result_tag       (up_result_tag),
    .r0_valid            (r0_valid),
    .r0_u                (r0_u),
    .r0_v                (r0_v),
    .r0_row_last         (r0_row_last),
    .level1_rows_done    (level1_rows_done),
    .level1_columns_done (level1_columns_done),
    .level1_space        (level1_space),
    .level2_space        (level2_space),
    .context_space       (context_space)
  );

  cnr_upsampler #(.TAG_BITS(2)) u_upsampler (
    .clk          (clk),
    .rst_n        (unit_rst_n[7]),
    .job_valid    (up_valid),
    .job_level    (up_level),
    .job_parity   (up_parity),
    .job_row_odd  (up_row_odd),
    .job_col_odd  (up_col_odd),
    .fine_luma    (up_fine_luma),
    .fine_u       (up_fine_u),
    .fine_v       (up_fine_v),
    .support_luma (up_support_luma),
    .support_u    (up_support_u),
    .support_v    (up_support_v),
    .job_tag      (up_tag),
    .tables_even  (tables_even),
    .tables_odd   (tables_odd),
    .result_valid (up_result_valid),
    .result_u     (up_result_u),
    .result_v     (up_result_v),
    .result_tag   (up_result_tag)
  );

  // Output
  cnr_output u_output (
    .clk           (clk),
    .rst_n         (unit_rst_n[8]),
    .scan_en       (scan_en),
    .geometry      (geometry),
    .luma_take     (output_luma_take),
    .luma_valid    (output_luma_valid),
    .luma          (output_luma),
    .chroma_pop    (output_chroma_pop),
    .frames_done   (output_frames_done),
    .chroma_valid  (output_chroma_valid),
    .chroma_u      (output_u),
    .chroma_v      (output_v),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
