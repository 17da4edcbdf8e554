`timescale 1ns/1ps

// Self-checking top-level testbench of cnr
module cnr_tb;

  // Case sizes
  localparam int MAX_BEATS = 1179648;
  localparam int MAX_RING_BEATS = 4096;
  localparam int MAX_COUNT_WORDS = 1029;
  localparam int MAX_FRAMES = MAX_COUNT_WORDS - 5;
  localparam int MAX_EVENTS = 64;
  localparam int NO_GATE = 32'h7fffffff;

  // Run limits
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MAX_CYCLES = 2000000;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_POLLS = 20000;

  // Output back-pressure
  localparam int SINK_BURST_MAX = 32;
  localparam int LONG_STALL_CYCLES = 20000;
  localparam int LUMA_DELAY_PIXELS = 512 * 25;

  // Case events
  localparam int EVENT_READ_MISMATCH = 1;
  localparam int EVENT_PIXEL_RESET = 2;
  localparam int EVENT_FULL_RATE = 3;
  localparam int EVENT_RING_RESET = 4;
  localparam int EVENT_SHORT_RESET = 5;
  localparam int PIXEL_RESET_CYCLES = 12;
  localparam int COMMIT_LEAD_BEATS = 1500;
  localparam int FRAME_OUTPUT_CYCLES = 20000;
  localparam int SOURCE_PAUSE_CYCLES = 20000;
  localparam int DRAIN_MARGIN_CYCLES = 100;
  localparam int GAP_RUNS_SHOWN = 4;
  localparam int SHORT_RESET_START_CYCLES = 12;

  // Clk cycles after the last output beat of an earlier frame in which a
  // hold that waits for that frame may still end
  localparam int HOLD_END_CYCLES = 8;

  // Rising clk edge after an rst_n change at which the pixel reset changes
  localparam int PIXEL_RESET_EDGE = 3;

  // Rising ring_clk edge after a ring_rst_n change at which the ring reset changes
  localparam int RING_RESET_EDGE = 2;

  // Clk periods for which the pixel side may still see a commit request that fell
  localparam int REQUEST_SEEN_CYCLES = 3;

  // Ring register map
  localparam logic [9:0] ADDRESS_BLEND_BETA = 10'h07A;
  localparam logic [9:0] ADDRESS_WIDTH = 10'h07C;
  localparam logic [9:0] ADDRESS_HEIGHT = 10'h07D;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h080;
  localparam logic [9:0] ADDRESS_STATUS = 10'h081;
  localparam logic [9:0] ADDRESS_MISMATCH = 10'h082;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Design ports
  logic clk;
  logic rst_n;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [31:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  cnr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  int unsigned seed;
  real period_ns;
  real clock_high_ns;
  real clock_low_ns;
  int errors;
  int max_errors;
  longint max_cycles;

  // Case data
  logic [35:0] input_beats [MAX_BEATS];
  logic [35:0] output_beats [MAX_BEATS];
  logic [39:0] ring_lines [MAX_RING_BEATS];
  logic [31:0] count_words [MAX_COUNT_WORDS];
  string case_name;
  int input_total;
  int output_total;
  int ring_total;
  int frame_total;
  int mismatch_expected;
  int frame_first [MAX_FRAMES];
  int ring_first [MAX_FRAMES + 1];
  int output_first [MAX_FRAMES + 1];
  logic [35:0] kept_beats [MAX_BEATS];
  bit has_kept;
  logic [55:0] event_lines [MAX_EVENTS];
  int event_total;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];

  // Pixel side state, updated at rising clk edges
  longint clock_cycle;
  longint progress_cycle;
  int pixel_fall_edges;
  logic [PIXEL_RESET_EDGE-1:0] rst_n_samples;
  bit pixel_reset_now;
  int reset_edges;
  int reset_edges_ports_high;
  realtime last_rise_time;
  int fall_edge_inputs;
  int fall_edge_outputs;
  bit output_jump_pending;
  int output_restart_frame;
  bit pixel_checking;
  bit release_check_armed;
  bit release_check_reset_seen;
  bit source_active;
  bit source_restart;
  int source_limit;
  int input_gate;
  int pause_gate;
  bit drain_at_geometry_change;
  int valid_percent;
  int ready_percent;
  int input_index;
  int input_accepted;
  longint first_input_cycle;
  longint last_input_cycle;
  longint last_output_cycle;
  longint input_hold_cycles;
  bit full_rate_expected;
  bit sink_active;
  int output_index;
  int output_frame;
  int output_row;
  int output_column;
  bit output_held;
  logic [33:0] output_held_beat;
  int unsigned source_random;
  int unsigned sink_random;

  // Input cycle of each beat, and the lag of the output behind it
  int input_cycle_of [MAX_BEATS];
  bit lag_tracking;
  int largest_lag_beats;
  int largest_lag_cycles;
  int largest_lag_output;

  // Geometry groups of the output rate run: held input cycles, cycles
  // without an output beat inside the group, and each frame's largest lag
  bit rate_tracking;
  int rate_input_frame;
  int rate_group_of [MAX_FRAMES];
  int rate_group_total;
  int group_first_frame [MAX_FRAMES];
  int group_end_frame [MAX_FRAMES];
  int group_held_cycles [MAX_FRAMES];
  int group_gap_cycles [MAX_FRAMES];
  int group_gap_runs [MAX_FRAMES];
  int group_startup_gap_cycles [MAX_FRAMES];
  int group_first_gap_beat [MAX_FRAMES];
  longint group_first_gap_cycle [MAX_FRAMES];
  int group_run_beat [MAX_FRAMES][GAP_RUNS_SHOWN];
  int group_run_length [MAX_FRAMES][GAP_RUNS_SHOWN];
  longint last_gap_cycle;
  int frame_lag [MAX_FRAMES];
  int frame_held_cycles [MAX_FRAMES];
  int frame_gap_cycles [MAX_FRAMES];
  int frame_unlisted_held_cycles [MAX_FRAMES];
  int frame_unlisted_held_beat [MAX_FRAMES];
  longint frame_unlisted_held_cycle [MAX_FRAMES];

  // Output frames checked against the committed set and the kept one
  bit frame_primary_ok [MAX_FRAMES];
  bit frame_kept_ok [MAX_FRAMES];
  bit frame_mix_reported [MAX_FRAMES];
  longint output_frame_done_cycle [MAX_FRAMES];

  // Sink bursts and long output stalls
  typedef enum int {STALL_NONE, STALL_HOLDING, STALL_RELEASED} stall_phase_t;
  bit sink_bursts;
  bit sink_burst_ready;
  int sink_burst_left;
  longint sink_cycles;
  longint sink_ready_cycles;
  int long_stall_beats [$];
  int long_stall_left;
  stall_phase_t stall_phase;
  longint stall_start_cycle;
  longint stall_last_ready_cycle;
  longint stall_release_cycle;
  int stall_start_output;
  int stall_start_accepted;

  // Ring side state
  typedef struct {
    logic [31:0] request;
    logic [31:0] expected;
    logic [31:0] mask;
    bit present;
    bit dropped;
    bit cut_by_reset;
    int ticket;
  } ring_slot_t;

  ring_slot_t ring_waiting [$];
  ring_slot_t ring_flight [2];
  logic [31:0] ring_responses [int];
  bit ring_response_dropped [int];
  int ring_pushed;
  int ring_completed;
  int ring_fall_edges;
  int ring_release_edges;
  bit ring_reset_now;
  bit ring_checking;
  int unsigned ring_random;

  // Register model of the ring node
  logic [15:0] model_registers [128];
  logic [15:0] saved_registers [128];
  bit model_pending;
  bit model_pending_known;
  bit model_defaults;
  bit model_defaults_known;
  logic [7:0] model_mismatch;
  bit model_mismatch_known;
  bit commit_since_pixel_reset;

  // Schedule control
  int ring_reset_frame;
  bit schedule_done;

  // Reporting

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;

    // Nothing more of the calling process may run
    #1;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  function automatic string beat_text(input logic [33:0] beat);
    return $sformatf("user %0d last %0d Y %0d U %0d V %0d top %0d", beat[33], beat[32],
                     beat[9:0], beat[19:10], beat[29:20], beat[31:30]);
  endfunction

  // Random numbers

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit random_chance(inout int unsigned state, input int percent);
    int unsigned value;
    value = next_random(state);
    return (value % 100) < percent;
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts off the pixel clock grid and drifts against it.
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // Case files

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic clear_case();
    input_total = 0;
    output_total = 0;
    ring_total = 0;
    frame_total = 0;
    mismatch_expected = 0;
    event_total = 0;
    has_kept = 1'b0;
    case_name = "";
  endtask

  task automatic load_case(input string name);
    clear_case();
    append_case(name);
  endtask

  // A case appended to the loaded one runs on from its last frame without a
  // reset. Its first frame writes back the reset value of every table that the
  // cases before it wrote, so that it starts on the tables it was made with.
  // Without writes, the case repeats the frames of the last one appended,
  // which the shadow already holds.
  task automatic append_case(input string name, input bit with_writes = 1'b1);
    string directory;
    int input_base;
    int output_base;
    int ring_base;
    int frame_base;
    int ring_count;
    int frame;
    bit written [128];
    directory = {case_root, "/", name};
    case_name = (case_name == "") ? name : {case_name, "+", name};
    if (!file_exists({directory, "/count.hex"}) || !file_exists({directory, "/input.hex"})
        || !file_exists({directory, "/output.hex"}) || !file_exists({directory, "/ring.hex"})) begin
      fail($sformatf("case %s is missing a file in %s", name, directory));
      finish_run();
    end
    input_base = input_total;
    output_base = output_total;
    frame_base = frame_total;

    // Tables back to their reset values
    foreach (written[a]) begin
      written[a] = 1'b0;
    end
    for (int r = 0; r < ring_total; r++) begin
      if (is_table(ring_lines[r][25:16])) begin
        written[ring_lines[r][22:16]] = 1'b1;
      end
    end
    ring_base = ring_total;
    for (int a = 0; a < 128; a++) begin
      if (written[a] && with_writes) begin
        ring_lines[ring_base] = {8'(frame_base), write_request(10'(a), reset_value(10'(a)))};
        ring_base = ring_base + 1;
      end
    end

    foreach (count_words[i]) begin
      count_words[i] = 32'hffffffff;
    end
    $readmemh({directory, "/count.hex"}, count_words);
    ring_count = with_writes ? int'(count_words[2]) : 0;
    if (int'(count_words[0]) <= 0 || input_base + int'(count_words[0]) > MAX_BEATS
        || int'(count_words[1]) <= 0 || output_base + int'(count_words[1]) > MAX_BEATS
        || ring_count < 0 || ring_base + ring_count > MAX_RING_BEATS
        || int'(count_words[3]) <= 0 || frame_base + int'(count_words[3]) > MAX_FRAMES
        || count_words[5 + count_words[3] - 1] == 32'hffffffff) begin
      fail($sformatf("case %s has unusable counts", name));
      finish_run();
    end
    input_total = input_base + int'(count_words[0]);
    output_total = output_base + int'(count_words[1]);
    ring_total = ring_base + ring_count;
    frame_total = frame_base + int'(count_words[3]);
    mismatch_expected = (mismatch_expected + int'(count_words[4])) % 256;
    for (int f = frame_base; f < frame_total; f++) begin
      frame_first[f] = input_base + int'(count_words[5 + f - frame_base]);
    end

    // Sentinels show a file shorter than its count
    input_beats[input_total - 1] = 36'hfffffffff;
    output_beats[output_total - 1] = 36'hfffffffff;
    if (ring_count > 0) begin
      ring_lines[ring_total - 1] = 40'hffffffffff;
    end
    $readmemh({directory, "/input.hex"}, input_beats, input_base);
    $readmemh({directory, "/output.hex"}, output_beats, output_base);
    if (with_writes) begin
      $readmemh({directory, "/ring.hex"}, ring_lines, ring_base);
    end
    if (input_beats[input_total - 1] == 36'hfffffffff || output_beats[output_total - 1] == 36'hfffffffff
        || (ring_count > 0 && ring_lines[ring_total - 1] == 40'hffffffffff)) begin
      fail($sformatf("case %s has a file shorter than its count", name));
      finish_run();
    end

    // Output of the frames whose commit a ring reset may clear
    if (file_exists({directory, "/output_kept.hex"})) begin
      kept_beats[output_total - 1] = 36'hfffffffff;
      $readmemh({directory, "/output_kept.hex"}, kept_beats, output_base);
      if (kept_beats[output_total - 1] == 36'hfffffffff) begin
        fail($sformatf("case %s has a kept output shorter than its count", name));
        finish_run();
      end
      has_kept = 1'b1;
    end
    else begin
      for (int i = output_base; i < output_total; i++) begin
        kept_beats[i] = output_beats[i];
      end
    end

    // Output frame starts, one for each frame
    frame = frame_base;
    for (int i = output_base; i < output_total; i++) begin
      if (output_beats[i][33]) begin
        if (frame < frame_total) begin
          output_first[frame] = i;
        end
        frame = frame + 1;
      end
    end
    output_first[frame_total] = output_total;
    if (frame != frame_total) begin
      fail($sformatf("case %s has %0d output frames for %0d frames", name, frame - frame_base,
                     frame_total - frame_base));
      finish_run();
    end

    // Geometry of each frame from its first TLAST
    for (int f = frame_base; f < frame_total; f++) begin
      frame_width[f] = 0;
      for (int i = output_first[f]; i < output_first[f + 1] && frame_width[f] == 0; i++) begin
        if (output_beats[i][32]) begin
          frame_width[f] = i - output_first[f] + 1;
        end
      end
      if (frame_width[f] == 0 || (output_first[f + 1] - output_first[f]) % frame_width[f] != 0) begin
        fail($sformatf("case %s frame %0d has no whole rows", name, f - frame_base));
        finish_run();
      end
      frame_height[f] = (output_first[f + 1] - output_first[f]) / frame_width[f];
    end

    // Events, each at an input beat
    if (file_exists({directory, "/events.hex"})) begin
      for (int e = event_total; e < MAX_EVENTS; e++) begin
        event_lines[e] = '1;
      end
      $readmemh({directory, "/events.hex"}, event_lines, event_total);
      while (event_total < MAX_EVENTS && event_lines[event_total] != '1) begin
        event_lines[event_total][31:0] = event_lines[event_total][31:0] + 32'(input_base);
        event_total = event_total + 1;
      end
    end
    for (int r = ring_base; r < ring_total; r++) begin
      ring_lines[r][39:32] = ring_lines[r][39:32] + 8'(frame_base);
    end

    // Ring writes grouped by frame
    frame = 0;
    ring_first[0] = 0;
    for (int r = 0; r < ring_total; r++) begin
      if (int'(ring_lines[r][39:32]) < frame || int'(ring_lines[r][39:32]) >= frame_total
          || ring_lines[r][31:28] != 4'b0100 || ring_lines[r][27:26] != 2'b00) begin
        fail($sformatf("case %s ring line %0d is not an ordered write request", case_name, r));
        finish_run();
      end
      while (frame < int'(ring_lines[r][39:32])) begin
        frame = frame + 1;
        ring_first[frame] = r;
      end
    end
    while (frame < frame_total) begin
      frame = frame + 1;
      ring_first[frame] = ring_total;
    end
    $display("case %s: %0d input beats, %0d output beats, %0d ring writes, %0d frames, %0d events", case_name,
             input_total, output_total, ring_total, frame_total, event_total);
  endtask

  // Register model

  function automatic logic [15:0] reset_value(input logic [9:0] address);
    real weight;
    if (address < 10'h040) begin
      weight = 255.0 * (2.0 ** (-real'(address) / 8.0));
      return 16'($rtoi($floor(weight + 0.5)));
    end
    if (address < 10'h070) begin
      return 16'd64;
    end
    case (address)
      10'h070: return 16'd255;
      10'h071: return 16'd204;
      10'h072: return 16'd164;
      10'h073: return 16'd105;
      10'h074: return 16'd84;
      10'h075: return 16'd43;
      10'h078, 10'h079: return 16'd64;
      10'h07A, 10'h07B: return 16'd128;
      ADDRESS_WIDTH: return 16'd512;
      ADDRESS_HEIGHT: return 16'd32;
      default: return 16'd0;
    endcase
  endfunction

  function automatic bit is_table(input logic [9:0] address);
    return address < 10'h076 || (address >= 10'h078 && address <= ADDRESS_HEIGHT);
  endfunction

  function automatic bit is_mapped(input logic [9:0] address);
    return is_table(address) || (address >= ADDRESS_COMMIT && address <= ADDRESS_MISMATCH);
  endfunction

  function automatic logic [15:0] field_mask(input logic [9:0] address);
    if (address == ADDRESS_WIDTH || address == ADDRESS_HEIGHT) begin
      return 16'hffff;
    end
    if (address == ADDRESS_BLEND_BETA || address == ADDRESS_BLEND_BETA + 10'd1) begin
      return 16'h01ff;
    end
    return 16'h00ff;
  endfunction

  function automatic bit geometry_valid(input logic [9:0] address, input logic [15:0] value);
    if (value[2:0] != 3'd0) begin
      return 1'b0;
    end
    if (address == ADDRESS_WIDTH) begin
      return value >= 16'd64 && value <= 16'd512;
    end
    return value >= 16'd32 && value <= 16'd4096;
  endfunction

  task automatic model_ring_reset();
    for (int a = 0; a < 128; a++) begin
      model_registers[a] = reset_value(10'(a));
    end
    model_pending = 1'b0;
    model_pending_known = 1'b1;
  endtask

  task automatic model_pixel_reset();
    model_defaults = 1'b1;
    model_defaults_known = 1'b0;
    model_mismatch = 8'd0;
    model_mismatch_known = 1'b0;
    commit_since_pixel_reset = 1'b0;
  endtask

  // Value of a mapped register and the bits of it that the bench knows
  task automatic model_value(input logic [9:0] address, output logic [15:0] value, output logic [15:0] known);
    value = 16'd0;
    known = 16'hffff;
    if (is_table(address)) begin
      value = model_registers[address[6:0]];
    end
    else if (address == ADDRESS_COMMIT) begin
      value[0] = model_pending;
      known[0] = model_pending_known;
    end
    else if (address == ADDRESS_STATUS) begin
      value[0] = model_pending;
      value[1] = model_defaults;
      known[0] = model_pending_known;
      known[1] = model_defaults_known;
    end
    else if (address == ADDRESS_MISMATCH) begin
      value[7:0] = model_mismatch;
      known[7:0] = {8{model_mismatch_known}};
    end
  endtask

  // Expected ring output for a request, applying its effect to the model
  task automatic model_request(input logic [31:0] request, output logic [31:0] expected, output logic [31:0] mask);
    logic [9:0] address;
    logic [15:0] value;
    logic [15:0] known;
    logic [15:0] data;
    expected = request;
    mask = 32'hffffffff;
    address = request[25:16];
    data = request[15:0];
    if (request[31]) begin
      return;
    end
    if (request[29:28] != 2'd0) begin
      expected[29:28] = request[29:28] - 2'd1;
      return;
    end
    expected[31] = 1'b1;
    expected[27:26] = STATUS_DONE;
    if (!is_mapped(address)) begin
      expected[27:26] = STATUS_ERROR;
      expected[15:0] = 16'd0;
      return;
    end
    model_value(address, value, known);
    expected[15:0] = value;
    mask[15:0] = known;
    if (!request[30]) begin
      return;
    end
    if (address == ADDRESS_STATUS || address == ADDRESS_MISMATCH) begin
      expected[27:26] = STATUS_ERROR;
      return;
    end
    if (!model_pending_known) begin
      fail($sformatf("bench error: write to 0x%03h while the commit state is unknown", address));
      return;
    end
    if (model_pending) begin
      expected[27:26] = STATUS_BUSY;
      return;
    end
    if ((address == ADDRESS_WIDTH || address == ADDRESS_HEIGHT) && !geometry_valid(address, data)) begin
      expected[27:26] = STATUS_ERROR;
      return;
    end
    if ((address == ADDRESS_BLEND_BETA || address == ADDRESS_BLEND_BETA + 10'd1) && data[8:0] > 9'd256) begin
      expected[27:26] = STATUS_ERROR;
      return;
    end
    if (address == ADDRESS_COMMIT) begin
      if (data[0]) begin
        model_pending = 1'b1;
      end
      expected[15:0] = {15'd0, data[0]};
      return;
    end
    model_registers[address[6:0]] = data & field_mask(address);
    expected[15:0] = model_registers[address[6:0]];
  endtask

  // Ring driver

  function automatic logic [31:0] read_request(input logic [9:0] address);
    logic [15:0] filler;
    filler = 16'(next_random(ring_random));
    return {1'b0, 1'b0, 2'd0, 2'd0, address, filler};
  endfunction

  function automatic logic [31:0] write_request(input logic [9:0] address, input logic [15:0] data);
    return {1'b0, 1'b1, 2'd0, 2'd0, address, data};
  endfunction

  // Queue a beat. A beat that the design must drop is not modelled.
  task automatic ring_push(input logic [31:0] request, input bit modelled, output int ticket);
    ring_slot_t slot;
    slot.request = request;
    slot.expected = request;
    slot.mask = 32'd0;
    if (modelled) begin
      model_request(request, slot.expected, slot.mask);
    end
    slot.present = 1'b1;
    slot.dropped = 1'b0;
    slot.cut_by_reset = 1'b0;
    slot.ticket = ring_pushed;
    ticket = ring_pushed;
    ring_pushed = ring_pushed + 1;
    ring_waiting.push_back(slot);
  endtask

  task automatic ring_send(input logic [31:0] request);
    int ticket;
    ring_push(request, 1'b1, ticket);
  endtask

  task automatic ring_wait(input int ticket, output logic [31:0] response);
    while (ring_completed <= ticket) begin
      @(negedge ring_clk);
    end
    response = ring_responses[ticket];
  endtask

  task automatic ring_drain();
    while (ring_completed != ring_pushed) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(input logic [31:0] request, output logic [31:0] response);
    int ticket;
    ring_push(request, 1'b1, ticket);
    ring_wait(ticket, response);
  endtask

  // The ring reset reaches the node just after the second rising ring_clk edge
  // after ring_rst_n falls, and leaves it just after the second edge after
  // ring_rst_n rises. ring_flight[0] holds the beat captured at this edge and
  // ring_flight[1] the one whose response leaves at it. Only the beat captured
  // at the first edge after the fall gets a response. The one captured at the
  // second would leave at the third, where the output register takes the
  // reset, so it is dropped like every later beat until release.
  always @(posedge ring_clk) begin
    bit reset_before;
    reset_before = ring_reset_now;
    ring_reset_now = ring_rst_n ? (ring_release_edges < RING_RESET_EDGE) : (ring_fall_edges >= RING_RESET_EDGE);
    if (!ring_rst_n) begin
      ring_release_edges = 0;
      if (ring_fall_edges < RING_RESET_EDGE) begin
        ring_fall_edges = ring_fall_edges + 1;
      end
    end
    else begin
      ring_fall_edges = 0;
      if (ring_release_edges < RING_RESET_EDGE) begin
        ring_release_edges = ring_release_edges + 1;
      end
    end
    if (ring_reset_now) begin
      ring_flight[0].dropped = 1'b1;
      ring_flight[1].dropped = 1'b1;
      if (!reset_before) begin
        ring_flight[1].cut_by_reset = 1'b1;
      end
    end
  end

  // Beats go out and come back at falling edges: a beat driven at one falling
  // edge is captured at the next rising edge and must show two falling edges on.
  always @(negedge ring_clk) begin
    ring_slot_t slot;
    slot = ring_flight[1];
    if (ring_checking) begin
      if (slot.present && !slot.dropped) begin
        if (!ring_out_valid) begin
          fail($sformatf("ring request %08h got no response two edges later", slot.request));
        end
        else if (((ring_out_data ^ slot.expected) & slot.mask) != 32'd0) begin
          fail($sformatf("ring request %08h returned %08h, expected %08h under mask %08h", slot.request,
                         ring_out_data, slot.expected, slot.mask));
        end
      end
      else if (ring_out_valid && slot.present && slot.cut_by_reset) begin
        fail($sformatf("ring request %08h, captured at the second ring_clk edge after the fall, left as %08h at the third, where the ring reset drops it",
                       slot.request, ring_out_data));
      end
      else if (ring_out_valid) begin
        fail($sformatf("ring beat %08h appeared with no request two edges before", ring_out_data));
      end
    end
    if (slot.present && slot.cut_by_reset && !ring_out_valid) begin
      $display("ring request %08h, captured at the second ring_clk edge after the fall, was dropped", slot.request);
    end
    if (slot.present) begin
      ring_responses[slot.ticket] = ring_out_data;
      ring_response_dropped[slot.ticket] = slot.dropped || !ring_out_valid;
      ring_completed = slot.ticket + 1;
      progress_cycle = clock_cycle;
    end
    ring_flight[1] = ring_flight[0];
    if (ring_waiting.size() > 0) begin
      slot = ring_waiting.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= slot.request;
      ring_flight[0] = slot;
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= next_random(ring_random);
      ring_flight[0].present = 1'b0;
      ring_flight[0].dropped = 1'b0;
      ring_flight[0].cut_by_reset = 1'b0;
    end
  end

  // Pixel source, sink and checks

  // Ready bursts of 1 to SINK_BURST_MAX cycles, and idle bursts whose mean
  // length gives ready_percent
  function automatic int burst_length(input bit ready);
    int idle_span;
    if (ready) begin
      return 1 + int'(next_random(sink_random) % SINK_BURST_MAX);
    end
    idle_span = (SINK_BURST_MAX + 1) * (100 - ready_percent) / ready_percent - 1;
    if (idle_span < 1) begin
      idle_span = 1;
    end
    return 1 + int'(next_random(sink_random) % idle_span);
  endfunction

  // The output has moved for the first time since a long stall began, so the
  // input must have been held in the cycle before.
  task automatic check_stall_end();
    int accepted;
    accepted = input_accepted - stall_start_accepted;
    if (!s_axis_tvalid || input_index >= source_limit) begin
      fail("bench error: the source ran out of beats during a long output stall");
    end
    else if (stall_last_ready_cycle == clock_cycle) begin
      fail($sformatf("s_axis_tready high at the end of the long output stall from output beat %0d",
                     stall_start_output));
    end
    if (accepted > LUMA_DELAY_PIXELS) begin
      fail($sformatf("%0d input beats accepted while no output beat moved, more than the luma delay holds",
                     accepted));
    end
    $display("long output stall from output beat %0d: %0d cycles, %0d input beats accepted, s_axis_tready low for the last %0d",
             stall_start_output, clock_cycle - stall_start_cycle, accepted, clock_cycle - stall_last_ready_cycle);
    stall_phase = STALL_RELEASED;
    stall_release_cycle = clock_cycle;
  endtask

  // The pixel reset reaches the logic at the third rising edge after rst_n
  // falls, so beats still move at the first three, and leaves it at the third
  // rising edge after rst_n rises. Each edge thus blocks the ports when rst_n
  // was low at the edge three before, which also holds for a pulse across a
  // single edge.
  always @(posedge clk) begin
    logic [33:0] beat;
    logic [33:0] expected;
    logic [33:0] kept;
    bit primary_match;
    bit kept_match;
    bit output_moved;
    int lag;
    last_rise_time = $realtime;
    clock_cycle = clock_cycle + 1;
    pixel_reset_now = !rst_n_samples[PIXEL_RESET_EDGE-1];
    rst_n_samples = {rst_n_samples[PIXEL_RESET_EDGE-2:0], rst_n};
    if (pixel_checking && pixel_reset_now) begin
      reset_edges = reset_edges + 1;
      if (s_axis_tready || m_axis_tvalid) begin
        reset_edges_ports_high = reset_edges_ports_high + 1;
      end
    end
    if (!rst_n) begin
      if (pixel_fall_edges < PIXEL_RESET_EDGE) begin
        pixel_fall_edges = pixel_fall_edges + 1;
        if (pixel_checking && s_axis_tvalid && s_axis_tready) begin
          fall_edge_inputs = fall_edge_inputs + 1;
        end
        if (pixel_checking && m_axis_tvalid && m_axis_tready) begin
          fall_edge_outputs = fall_edge_outputs + 1;
        end
      end
    end
    else begin
      pixel_fall_edges = 0;
    end

    // The output restarts with the first frame that starts after the reset
    if (output_jump_pending && pixel_reset_now) begin
      output_jump_pending = 1'b0;
      output_index = output_first[output_restart_frame];
      output_frame = output_restart_frame - 1;
      output_row = 0;
      output_column = 0;
      output_held = 1'b0;
    end

    // Input handshake
    if (pixel_checking && s_axis_tvalid && s_axis_tready) begin
      if (pixel_reset_now) begin
        fail($sformatf("input beat %0d accepted while the pixel side is in reset", input_index));
      end
      else begin
        if (input_accepted == 0) begin
          first_input_cycle = clock_cycle;
        end
        last_input_cycle = clock_cycle;
        input_cycle_of[input_index] = int'(clock_cycle);
        input_accepted = input_accepted + 1;
        input_index = input_index + 1;
        progress_cycle = clock_cycle;
      end
    end
    if (pixel_checking && !pixel_reset_now && s_axis_tvalid && !s_axis_tready) begin
      input_hold_cycles = input_hold_cycles + 1;
      if (rate_tracking) begin
        while (rate_input_frame + 1 < frame_total && input_index >= frame_first[rate_input_frame + 1]) begin
          rate_input_frame = rate_input_frame + 1;
        end
        group_held_cycles[rate_group_of[rate_input_frame]] += 1;
        frame_held_cycles[rate_input_frame] += 1;
        if (!hold_listed(rate_input_frame)) begin
          if (frame_unlisted_held_cycles[rate_input_frame] == 0) begin
            frame_unlisted_held_beat[rate_input_frame] = input_index;
            frame_unlisted_held_cycle[rate_input_frame] = clock_cycle;
          end
          frame_unlisted_held_cycles[rate_input_frame] += 1;
        end
      end
      if (full_rate_expected) begin
        fail($sformatf("input beat %0d held at cycle %0d on frames of one geometry with the sink always ready",
                       input_index, clock_cycle));
        full_rate_expected = 1'b0;
      end
    end
    if (release_check_armed && pixel_reset_now) begin
      release_check_reset_seen = 1'b1;
    end
    else if (release_check_armed && release_check_reset_seen) begin
      release_check_armed = 1'b0;
      release_check_reset_seen = 1'b0;
      if (!(s_axis_tvalid && s_axis_tready)) begin
        fail("the beat offered in the first cycle after the pixel reset was not accepted");
      end
    end

    // Output handshake
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (pixel_checking && output_held && !pixel_reset_now) begin
      if (!m_axis_tvalid || beat != output_held_beat) begin
        fail($sformatf("output beat %0d changed before it moved: %s, then valid %0d %s", output_index,
                       beat_text(output_held_beat), m_axis_tvalid, beat_text(beat)));
      end
    end
    output_held = 1'b0;
    output_moved = 1'b0;
    if (pixel_checking && m_axis_tvalid && m_axis_tready) begin
      if (pixel_reset_now) begin
        fail("output beat sent while the pixel side is in reset");
      end
      else if (!sink_active || output_index >= output_total) begin
        fail($sformatf("output beat beyond the expected %0d: %s", output_total, beat_text(beat)));
      end
      else begin
        expected = output_beats[output_index][33:0];
        kept = kept_beats[output_index][33:0];
        if (expected[33]) begin
          if (output_index > 0) begin
            output_frame = output_frame + 1;
          end
          output_row = 0;
          output_column = 0;
          frame_primary_ok[output_frame] = 1'b1;
          frame_kept_ok[output_frame] = 1'b1;
          frame_mix_reported[output_frame] = 1'b0;
        end
        primary_match = beat == expected;
        kept_match = beat == kept;
        if (!primary_match && !kept_match) begin
          fail($sformatf("output beat %0d (frame %0d row %0d column %0d) of case %s at cycle %0d, input beat %0d: got %s, expected %s",
                         output_index, output_frame, output_row, output_column, case_name, clock_cycle,
                         input_index, beat_text(beat), beat_text(expected)));
        end
        frame_primary_ok[output_frame] = frame_primary_ok[output_frame] && primary_match;
        frame_kept_ok[output_frame] = frame_kept_ok[output_frame] && kept_match;
        if (has_kept && !frame_primary_ok[output_frame] && !frame_kept_ok[output_frame]
            && !frame_mix_reported[output_frame] && (primary_match || kept_match)) begin
          fail($sformatf("output frame %0d of case %s mixes the committed and the kept table set (beat %0d)",
                         output_frame, case_name, output_index));
          frame_mix_reported[output_frame] = 1'b1;
        end
        if (rate_tracking && int'(clock_cycle) - input_cycle_of[output_index] > frame_lag[output_frame]) begin
          frame_lag[output_frame] = int'(clock_cycle) - input_cycle_of[output_index];
        end
        if (lag_tracking) begin
          lag = input_accepted - output_index - 1;
          if (lag > largest_lag_beats) begin
            largest_lag_beats = lag;
            largest_lag_output = output_index;
          end
          if (int'(clock_cycle) - input_cycle_of[output_index] > largest_lag_cycles) begin
            largest_lag_cycles = int'(clock_cycle) - input_cycle_of[output_index];
          end
        end
        output_index = output_index + 1;
        output_moved = 1'b1;
        last_output_cycle = clock_cycle;
        if (output_index == output_first[output_frame + 1]) begin
          output_frame_done_cycle[output_frame] = clock_cycle;
        end
        output_column = output_column + 1;
        if (expected[32]) begin
          output_row = output_row + 1;
          output_column = 0;
        end
        progress_cycle = clock_cycle;
      end
    end
    else if (pixel_checking && m_axis_tvalid && !pixel_reset_now) begin
      output_held = 1'b1;
      output_held_beat = beat;
    end
    if (rate_tracking && pixel_checking && !output_moved) begin
      track_output_gap();
    end

    // Next input beat
    if (source_restart || !(s_axis_tvalid && !s_axis_tready)) begin
      source_restart = 1'b0;
      if (source_active && input_index < source_limit && input_index < input_gate && input_index < pause_gate
          && random_chance(source_random, valid_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= input_beats[input_index][31:0];
        s_axis_tlast <= input_beats[input_index][32];
        s_axis_tuser <= input_beats[input_index][33];
      end
      else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= next_random(source_random);
        s_axis_tlast <= source_random[20];
        s_axis_tuser <= source_random[21];
      end
    end

    // Input side of a long output stall
    if (pixel_checking && stall_phase == STALL_HOLDING) begin
      if (s_axis_tready) begin
        stall_last_ready_cycle = clock_cycle;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_stall_end();
      end
    end
    else if (pixel_checking && stall_phase == STALL_RELEASED) begin
      if (s_axis_tready) begin
        $display("  s_axis_tready rose %0d cycles after the output moved again", clock_cycle - stall_release_cycle);
        stall_phase = STALL_NONE;
      end
      else if (clock_cycle - stall_release_cycle >= LONG_STALL_CYCLES) begin
        fail($sformatf("s_axis_tready still low %0d cycles after the output moved again", LONG_STALL_CYCLES));
        stall_phase = STALL_NONE;
      end
    end

    // Sink readiness
    if (long_stall_left > 0) begin
      long_stall_left = long_stall_left - 1;
      m_axis_tready <= 1'b0;
    end
    else if (sink_active && long_stall_beats.size() > 0 && output_index >= long_stall_beats[0]) begin
      void'(long_stall_beats.pop_front());
      long_stall_left = LONG_STALL_CYCLES - 1;
      stall_phase = STALL_HOLDING;
      stall_start_cycle = clock_cycle;
      stall_last_ready_cycle = clock_cycle;
      stall_start_output = output_index;
      stall_start_accepted = input_accepted;
      m_axis_tready <= 1'b0;
    end
    else if (sink_bursts) begin
      if (sink_burst_left == 0) begin
        sink_burst_ready = !sink_burst_ready;
        sink_burst_left = burst_length(sink_burst_ready);
      end
      sink_burst_left = sink_burst_left - 1;
      sink_cycles = sink_cycles + 1;
      if (sink_burst_ready) begin
        sink_ready_cycles = sink_ready_cycles + 1;
      end
      m_axis_tready <= sink_burst_ready;
    end
    else begin
      m_axis_tready <= random_chance(sink_random, ready_percent);
    end
  end

  // The stream ports are registers gated by the synchronized pixel reset, so
  // they may change only at a rising clk edge, whatever the phase of rst_n
  always @(s_axis_tready or m_axis_tvalid) begin
    if (pixel_checking && $realtime != last_rise_time) begin
      fail($sformatf("s_axis_tready (now %0d) or m_axis_tvalid (now %0d) changed %0.3f ns after the last rising clk edge",
                     s_axis_tready, m_axis_tvalid, $realtime - last_rise_time));
    end
  end

  // Watchdog
  always @(negedge clk) begin
    if (clock_cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat moved for %0d cycles (input %0d of %0d, output %0d of %0d, ring %0d of %0d)",
                     WATCHDOG_CYCLES, input_index, input_total, output_index, output_total, ring_completed,
                     ring_pushed));
      finish_run();
    end
    if (clock_cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Sequence tasks

  task automatic pixel_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits that look at counters every cycle slow the simulation, so these poll
  task automatic pixel_pause();
    #(period_ns * 16.0);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic poll_commit_taken();
    logic [31:0] response;
    for (int attempt = 0; attempt < MAX_POLLS; attempt++) begin
      ring_access(read_request(ADDRESS_STATUS), response);
      if (!response[0]) begin
        if (model_pending) begin
          commit_since_pixel_reset = 1'b1;
          model_defaults = 1'b0;
          model_defaults_known = 1'b0;
        end
        model_pending = 1'b0;
        model_pending_known = 1'b1;
        return;
      end
    end
    fail("the pending commit was never taken");
    finish_run();
  endtask

  // Writes of frame f and their commit, sent when frame f-1 has started
  task automatic send_frame_tables(input int frame);
    int ticket;
    logic [31:0] response;
    for (int r = ring_first[frame]; r < ring_first[frame + 1]; r++) begin
      ring_send(ring_lines[r][31:0]);
    end
    ring_push(write_request(ADDRESS_COMMIT, 16'd1), 1'b1, ticket);
    model_pending_known = 1'b0;
    model_defaults_known = 1'b0;
    ring_wait(ticket, response);
  endtask

  task automatic run_ring_schedule(input int start_frame, input int end_frame);
    for (int f = start_frame; f < end_frame; f++) begin
      if (ring_first[f] == ring_first[f + 1]) begin
        continue;
      end
      input_gate = frame_first[f];
      if (f > 0) begin
        while (input_index <= frame_first[f - 1]) begin
          pixel_pause();
        end
      end
      poll_commit_taken();
      if (f == ring_reset_frame) begin
        ring_reset_in_traffic();
      end
      send_frame_tables(f);
      $display("frame %0d: %0d table writes and a commit done at cycle %0d, input beat %0d", f,
               ring_first[f + 1] - ring_first[f], clock_cycle, input_index);
      if (drain_at_geometry_change && f > 0
          && (frame_width[f] != frame_width[f - 1] || frame_height[f] != frame_height[f - 1])) begin
        while (output_index < output_first[f]) begin
          pixel_pause();
        end
        pixel_cycles(DRAIN_MARGIN_CYCLES);
        $display("frame %0d: %0d x %0d after the output of %0d x %0d drained, cycle %0d", f, frame_width[f],
                 frame_height[f], frame_width[f - 1], frame_height[f - 1], clock_cycle);
      end

      // The commit needs a few pixel cycles to cross before the frame starts
      ring_cycles(1);
      pixel_cycles(8);
      input_gate = NO_GATE;
    end
    schedule_done = 1'b1;
  endtask

  task automatic start_stream(input int limit, input int valid_chance, input int ready_chance);
    input_index = 0;
    input_accepted = 0;
    input_hold_cycles = 0;
    output_index = 0;
    output_frame = 0;
    output_row = 0;
    output_column = 0;
    output_held = 1'b0;
    source_limit = limit;
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    input_gate = NO_GATE;
    source_active = 1'b1;
    sink_active = 1'b1;
  endtask

  task automatic finish_stream();
    while (input_index != input_total || output_index != output_total || !schedule_done) begin
      pixel_pause();
    end
    pixel_cycles(500);
    source_active = 1'b0;
    $display("case %s: %0d input and %0d output beats compared by cycle %0d, input held for %0d cycles",
             case_name, input_index, output_index, clock_cycle, input_hold_cycles);
    if (output_jump_pending) begin
      fail("bench error: a pixel reset never reached the pixel side");
    end
  endtask

  task automatic check_final_status();
    poll_commit_taken();
    ring_cycles(8);
    model_defaults = !commit_since_pixel_reset;
    model_defaults_known = 1'b1;
    model_mismatch = 8'(mismatch_expected);
    model_mismatch_known = 1'b1;
    ring_send(read_request(ADDRESS_STATUS));
    ring_send(read_request(ADDRESS_MISMATCH));
    ring_send(read_request(ADDRESS_COMMIT));
    ring_drain();
  endtask

  task automatic run_case(input string name, input int valid_chance, input int ready_chance);
    load_case(name);
    run_loaded(valid_chance, ready_chance);
  endtask

  task automatic run_loaded(input int valid_chance, input int ready_chance);
    schedule_done = 1'b0;
    start_stream(input_total, valid_chance, ready_chance);
    if (ring_first[0] != ring_first[1]) begin
      input_gate = 0;
    end
    fork
      run_ring_schedule(0, frame_total);
      run_events();
    join_none
    finish_stream();
    check_final_status();
  endtask

  // Waits until the input has taken the beats before the given one. The
  // last cycles are waited one by one, so the wait ends in the cycle in
  // which that beat is offered.
  task automatic wait_input(input int beat);
    while (input_index < beat - 64) begin
      pixel_pause();
    end
    while (input_index < beat) begin
      @(negedge clk);
    end
  endtask

  // Mismatch count reads, pixel resets and the full-rate check, at the input
  // beats of the case's events
  task automatic run_events();
    int kind;
    int phase;
    int beat;
    for (int e = 0; e < event_total; e++) begin
      kind = int'(event_lines[e][55:48]);
      phase = int'(event_lines[e][47:40]);
      beat = int'(event_lines[e][31:0]);
      case (kind)
        EVENT_READ_MISMATCH: begin
          wait_input(beat);
          model_mismatch = event_lines[e][39:32];
          model_mismatch_known = 1'b1;
          ring_send(read_request(ADDRESS_MISMATCH));
          ring_drain();
          model_mismatch_known = 1'b0;
          $display("mismatch count read at input beat %0d, expected %0d", input_index, event_lines[e][39:32]);
        end
        EVENT_PIXEL_RESET: pixel_reset_at(beat, phase);
        EVENT_FULL_RATE: begin
          wait_input(beat);
          full_rate_expected = phase[0];
        end
        EVENT_RING_RESET: begin
        end
        EVENT_SHORT_RESET: short_reset_at(beat, 100 * phase + 10);
        default: begin
          fail($sformatf("case %s has an unknown event %014h", case_name, event_lines[e]));
        end
      endcase
    end
  endtask

  // Pixel reset while the source streams on, phase percent of the clk period
  // after an edge at which beats moved in and out. The source holds its beat
  // through the reset, and the output restarts with the first frame that
  // starts after it.
  task automatic pixel_reset_at(input int beat, input int phase);
    logic [31:0] response;
    int next_frame;
    while (input_index < beat - COMMIT_LEAD_BEATS) begin
      pixel_pause();
    end
    poll_commit_taken();
    wait_input(beat);
    for (int i = 0; ; i++) begin
      if (i == 1000 || input_index >= source_limit - 16) begin
        fail("bench error: the streams stopped before the pixel reset");
        finish_run();
      end
      @(posedge clk);
      #(period_ns * phase / 100.0);
      if (last_input_cycle == clock_cycle && last_output_cycle == clock_cycle) begin
        break;
      end
    end
    rst_n = 1'b0;
    model_pixel_reset();
    fall_edge_inputs = 0;
    fall_edge_outputs = 0;
    next_frame = 0;
    while (next_frame < frame_total && frame_first[next_frame] <= input_index) begin
      next_frame = next_frame + 1;
    end
    output_restart_frame = next_frame;
    output_jump_pending = 1'b1;
    $display("pixel reset asserted %0d%% of the period after the edge of cycle %0d, input beat %0d, output beat %0d, next frame %0d",
             phase, clock_cycle, input_index, output_index, next_frame);
    pixel_cycles(PIXEL_RESET_CYCLES + int'(next_random(ring_random) % 8));
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    release_check_armed = 1'b1;
    $display("  %0d input and %0d output beats moved at the three edges after the fall", fall_edge_inputs,
             fall_edge_outputs);

    // The flag crosses as a level, so wait before reading it
    ring_cycles(6);
    model_defaults = 1'b1;
    model_defaults_known = 1'b1;
    ring_access(read_request(ADDRESS_STATUS), response);
  endtask

  // Ring reset with the commit of frame f pending and its first beat held.
  // The node takes the reset, and lowers the request, at the third ring_clk
  // edge after ring_rst_n falls, and the gate opens so that the first beat
  // moves at rising clk edge offset after that edge, 0 being the first. That
  // ring edge is chosen at least 0.1 ns away from every clk edge.
  task automatic timed_ring_reset(input int frame, input int offset);
    realtime reset_edge;
    realtime first_rise;
    real distance;
    int rises;
    longint gate_cycle;
    forever begin
      @(posedge ring_clk);
      reset_edge = $realtime + 10.0 * (RING_RESET_EDGE + 1);
      distance = reset_edge - last_rise_time;
      distance = distance - period_ns * $floor(distance / period_ns);
      if (distance > 0.1 && distance < period_ns - 0.1) begin
        break;
      end
    end
    #2.0;
    ring_rst_n = 1'b0;
    model_ring_reset();

    // Rising edge 0 is the first after the negedge below
    @(negedge clk);
    first_rise = $realtime + clock_low_ns;
    rises = 0;
    while (first_rise + rises * period_ns < reset_edge) begin
      rises = rises + 1;
    end
    repeat (rises + offset - 1) @(negedge clk);
    input_gate = (frame + 1 < frame_total) ? frame_first[frame + 1] : NO_GATE;
    gate_cycle = clock_cycle;
    while (input_index <= frame_first[frame]) begin
      if (clock_cycle > gate_cycle + 1000) begin
        fail($sformatf("the first beat of frame %0d was not taken within 1000 cycles", frame));
        finish_run();
      end
      @(negedge clk);
    end
    if (longint'(input_cycle_of[frame_first[frame]]) != gate_cycle + 2) begin
      fail($sformatf("bench error: the first beat of frame %0d moved %0d cycles after the planned edge, s_axis_tready was low",
                     frame, longint'(input_cycle_of[frame_first[frame]]) - gate_cycle - 2));
    end
    $display("ring reset with the commit of frame %0d pending: ring_clk edge at %0.3f ns, first beat at clk edge %0d after it (%0.3f ns)",
             frame, reset_edge, offset, first_rise + (rises + offset) * period_ns - reset_edge);

    ring_cycles(3);
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_cycles(2);
  endtask

  // Frames whose case event asks for a ring reset take their commit through
  // timed_ring_reset. Every other frame takes its commit as usual.
  task automatic ring_reset_commits();
    logic [31:0] response;
    int offset;
    bit trial;
    bit took;
    longint wait_cycle;
    load_case("ring_commit");
    if (!has_kept) begin
      fail("case ring_commit has no kept output");
      finish_run();
    end
    schedule_done = 1'b0;
    start_stream(input_total, 100, 100);
    input_gate = 0;
    for (int f = 0; f < frame_total; f++) begin
      trial = 1'b0;
      offset = 0;
      for (int e = 0; e < event_total; e++) begin
        if (int'(event_lines[e][55:48]) == EVENT_RING_RESET && int'(event_lines[e][31:0]) == frame_first[f]) begin
          trial = 1'b1;
          offset = int'(event_lines[e][47:40]) - 8;
        end
      end
      while (input_index < frame_first[f]) begin
        pixel_pause();
      end
      poll_commit_taken();
      send_frame_tables(f);
      if (!trial) begin
        ring_cycles(1);
        pixel_cycles(8);
        input_gate = (f + 1 < frame_total) ? frame_first[f + 1] : NO_GATE;
        continue;
      end

      // No frame can start, so the commit stays pending while the output drains
      model_pending_known = 1'b1;
      while (output_index < output_first[f]) begin
        pixel_pause();
      end
      pixel_cycles(100);
      model_defaults_known = 1'b1;
      ring_access(read_request(ADDRESS_STATUS), response);
      timed_ring_reset(f, offset);
      model_defaults_known = 1'b0;
      ring_access(read_request(ADDRESS_STATUS), response);

      // The frame's output tells which set it took. A copy with the reset
      // geometry would wait for beats that never come.
      wait_cycle = clock_cycle + 2 * (output_first[f + 1] - output_first[f]) + FRAME_OUTPUT_CYCLES;
      while (output_index < output_first[f + 1]) begin
        if (clock_cycle > wait_cycle) begin
          fail($sformatf("frame %0d has sent only %0d of its %0d output beats, so its copy has another geometry",
                         f, output_index - output_first[f], output_first[f + 1] - output_first[f]));
          finish_run();
        end
        pixel_pause();
      end
      took = frame_primary_ok[f] && !frame_kept_ok[f];
      if (frame_primary_ok[f] && frame_kept_ok[f]) begin
        fail($sformatf("bench error: frame %0d has the same output on both sets", f));
      end
      else if (took) begin
        $display("  frame %0d ran on the committed set", f);
      end
      else if (frame_kept_ok[f]) begin
        $display("  frame %0d ran on the set of the frame before", f);
      end
      // The pixel side may see the request for up to three clk periods after
      // it falls, so only frames from edge 3 on must keep the set before
      if (took && offset >= REQUEST_SEEN_CYCLES) begin
        fail($sformatf("frame %0d took the commit at clk edge %0d after the ring reset cleared it", f, offset));
      end
      if (!took && offset < 0) begin
        fail($sformatf("frame %0d did not take the commit, which was still pending at its first beat (clk edge %0d)",
                       f, offset));
      end

      // Status bit 1 shows whether a frame on reset values took the commit
      if (took) begin
        commit_since_pixel_reset = 1'b1;
        model_defaults = 1'b0;
      end
      model_defaults_known = 1'b1;
      ring_access(read_request(ADDRESS_STATUS), response);
    end
    schedule_done = 1'b1;
    finish_stream();
    check_final_status();
  endtask

  // A tall frame and then the wide frames of case workload, the sink ready in
  // bursts 30% of the cycles and stalled for LONG_STALL_CYCLES in the middle of
  // the tall frame and in its bottom rows
  task automatic back_pressure();
    int tall_beats;
    load_case("max_height");
    tall_beats = output_total;
    append_case("workload");
    long_stall_beats.push_back(tall_beats / 2);
    long_stall_beats.push_back(tall_beats - 8 * 64);
    sink_bursts = 1'b1;
    run_loaded(100, 30);
    $display("sink ready in %0d of %0d cycles outside the long stalls", sink_ready_cycles, sink_cycles);
    if (long_stall_beats.size() != 0 || stall_phase != STALL_NONE) begin
      fail("bench error: a long output stall did not take place");
    end
  endtask

  // Source pauses early in frames 1 and 2 of case workload (512 x 32). The
  // bottom rows of the frame before ride on the passes that insert the paused
  // frame's first level-1 and level-2 rows, so its output stops at row H-16
  // for a pause from row 3 and at row H-8 for one from row 8, and goes on
  // when the source resumes.
  task automatic source_pauses();
    int frame;
    int beat;
    int sent;
    int expected;
    if (frame_total < 3 || frame_first[1] - frame_first[0] != 512 * 32) begin
      fail("bench error: source_pause needs case workload, frames of 512 x 32");
      return;
    end
    for (int p = 0; p < 2; p++) begin
      frame = p + 1;
      beat = frame_first[frame] + (p == 0 ? 3 : 8) * 512;
      expected = (p == 0 ? 32 - 16 : 32 - 8) * 512;
      wait_input(beat);
      input_gate = beat + 1;
      pixel_cycles(SOURCE_PAUSE_CYCLES);
      sent = output_index - output_first[frame - 1];
      $display("source paused %0d cycles from input beat %0d (frame %0d row %0d): frame %0d had sent %0d of %0d output beats",
               SOURCE_PAUSE_CYCLES, beat + 1, frame, (beat - frame_first[frame]) / 512, frame - 1, sent,
               output_first[frame] - output_first[frame - 1]);
      if (sent != expected) begin
        fail($sformatf("frame %0d sent %0d output beats during the source pause, expected %0d", frame - 1, sent,
                       expected));
      end
      input_gate = NO_GATE;
    end
  endtask

  // Output rate on frames of one geometry

  // A cycle in which no output beat moved, counted against its geometry
  // group when it falls between the group's first and last output beat
  task automatic track_output_gap();
    int frame;
    int group;
    int run;
    if (output_index == 0 || output_index >= output_total) begin
      return;
    end
    frame = (output_index == output_first[output_frame + 1]) ? output_frame + 1 : output_frame;
    group = rate_group_of[frame];
    if (output_index > output_first[group_first_frame[group]]
        && output_index < output_first[group_end_frame[group]]) begin
      frame_gap_cycles[frame] += 1;

      // The first frame after a drain may wait for the filter, which sets
      // the lag, so its gaps are counted apart and do not fail
      if (frame == group_first_frame[group]) begin
        group_startup_gap_cycles[group] += 1;
        return;
      end
      if (group_gap_cycles[group] == 0) begin
        group_first_gap_beat[group] = output_index;
        group_first_gap_cycle[group] = clock_cycle;
      end
      group_gap_cycles[group] += 1;

      // Runs of gap cycles before one beat, the first few kept and the last
      // one in the slot after them
      if (last_gap_cycle != clock_cycle - 1 || group_gap_runs[group] == 0) begin
        group_gap_runs[group] += 1;
        run = (group_gap_runs[group] <= GAP_RUNS_SHOWN) ? group_gap_runs[group] - 1 : GAP_RUNS_SHOWN - 1;
        group_run_beat[group][run] = output_index;
        group_run_length[group][run] = 0;
      end
      run = (group_gap_runs[group] <= GAP_RUNS_SHOWN) ? group_gap_runs[group] - 1 : GAP_RUNS_SHOWN - 1;
      group_run_length[group][run] += 1;
      last_gap_cycle = clock_cycle;
    end
  endtask

  function automatic int frame_of_output(input int beat);
    int frame;
    frame = 0;
    while (frame + 1 < frame_total && output_first[frame + 1] <= beat) begin
      frame = frame + 1;
    end
    return frame;
  endfunction

  function automatic bit frame_still_leaving(input int frame);
    return output_index < output_first[frame + 1]
           || clock_cycle - output_frame_done_cycle[frame] <= HOLD_END_CYCLES;
  endfunction

  // Holds of a frame after the first of its geometry that the interface
  // specification lists (section Pixel stream): while a frame of another
  // geometry is still leaving the output, and in the frame's last beats
  // until the frame before has left. We take the last row as its last beats.
  function automatic bit hold_listed(input int frame);
    int first;
    int frame_end;
    first = group_first_frame[rate_group_of[frame]];
    if (frame == first) begin
      return 1'b1;
    end
    if (first > 0 && frame_still_leaving(first - 1)) begin
      return 1'b1;
    end
    frame_end = (frame + 1 < frame_total) ? frame_first[frame + 1] : input_total;
    return input_index >= frame_end - frame_width[frame] && frame_still_leaving(frame - 1);
  endfunction

  // Frames of one geometry in a row form a group
  task automatic group_by_geometry();
    for (int f = 0; f < frame_total; f++) begin
      if (f == 0 || frame_width[f] != frame_width[f - 1] || frame_height[f] != frame_height[f - 1]) begin
        group_first_frame[rate_group_total] = f;
        group_held_cycles[rate_group_total] = 0;
        group_gap_cycles[rate_group_total] = 0;
        group_gap_runs[rate_group_total] = 0;
        group_startup_gap_cycles[rate_group_total] = 0;
        rate_group_total = rate_group_total + 1;
      end
      rate_group_of[f] = rate_group_total - 1;
      group_end_frame[rate_group_total - 1] = f + 1;
      frame_lag[f] = 0;
      frame_held_cycles[f] = 0;
      frame_gap_cycles[f] = 0;
      frame_unlisted_held_cycles[f] = 0;
    end
  endtask

  // Cases rate_64 and rate_widths with the source always valid and the sink
  // always ready. Each new geometry starts once the output of the one before
  // has drained, so every group of frames of one geometry must come in and
  // leave at one beat a cycle.
  task automatic output_rate();
    int first;
    int last;
    int frame;
    int beat;
    int failed;
    bit grew;
    string lags;
    load_case("rate_64");
    append_case("rate_widths");
    group_by_geometry();
    max_errors = MAX_ERRORS + 3 * rate_group_total;
    max_cycles = 2 * MAX_CYCLES;
    drain_at_geometry_change = 1'b1;
    full_rate_expected = 1'b1;
    rate_tracking = 1'b1;
    run_loaded(100, 100);

    failed = 0;
    for (int g = 0; g < rate_group_total; g++) begin
      first = group_first_frame[g];
      last = group_end_frame[g] - 1;
      lags = "";
      grew = 1'b0;
      for (int f = first; f <= last; f++) begin
        lags = {lags, $sformatf(" %0d", frame_lag[f])};
        if (f > first && frame_lag[f] > frame_lag[f - 1]) begin
          grew = 1'b1;
        end
      end
      $display("%0d x %0d, frames %0d to %0d: input held for %0d cycles, %0d cycles without an output beat after frame %0d (%0d in it), largest lag by frame:%s",
               frame_width[first], frame_height[first], first, last, group_held_cycles[g], group_gap_cycles[g],
               first, group_startup_gap_cycles[g], lags);
      if (group_held_cycles[g] != 0) begin
        fail($sformatf("%0d x %0d: the input was held for %0d cycles", frame_width[first], frame_height[first],
                       group_held_cycles[g]));
      end
      if (group_gap_cycles[g] != 0) begin
        lags = "";
        for (int r = 0; r < GAP_RUNS_SHOWN && r < group_gap_runs[g]; r++) begin
          beat = group_run_beat[g][r];
          frame = frame_of_output(beat);
          lags = {lags, (r == GAP_RUNS_SHOWN - 1 && group_gap_runs[g] > GAP_RUNS_SHOWN) ? ", ..., last" : ",",
                  $sformatf(" %0d before frame %0d row %0d column %0d", group_run_length[g][r], frame,
                            (beat - output_first[frame]) / frame_width[frame],
                            (beat - output_first[frame]) % frame_width[frame])};
        end
        fail($sformatf("%0d x %0d: %0d cycles without an output beat in %0d runs, the first at cycle %0d%s",
                       frame_width[first], frame_height[first], group_gap_cycles[g], group_gap_runs[g],
                       group_first_gap_cycle[g], lags));
      end
      if (grew) begin
        fail($sformatf("%0d x %0d: the lag grew from frame to frame", frame_width[first], frame_height[first]));
      end
      if (group_held_cycles[g] != 0 || group_gap_cycles[g] != 0 || grew) begin
        failed = failed + 1;
      end
    end
    $display("%0d of %0d geometries failed", failed, rate_group_total);

    // Lag of the second frame of the first 64-wide and the 512-wide group
    for (int width = 64; width <= 512; width += 448) begin
      frame = -1;
      for (int g = rate_group_total - 1; g >= 0; g--) begin
        if (frame_width[group_first_frame[g]] == width && group_end_frame[g] - group_first_frame[g] >= 2) begin
          frame = group_first_frame[g] + 1;
        end
      end
      if (frame < 0) begin
        fail($sformatf("bench error: no group of two or more %0d-wide frames", width));
      end
      else begin
        $display("FIGURE output_lag_cycles_%0dx%0d %0d", width, frame_height[frame], frame_lag[frame]);
      end
    end
  endtask

  // Case falls with the source always valid and the sink always ready, and
  // no drain between geometries. The first frame after each change of the
  // width may be held. A later frame of its geometry may be held only as
  // hold_listed allows, and it must leave at one beat a cycle.
  task automatic width_falls();
    int narrow;
    int beat;
    int other;
    load_case("falls");
    group_by_geometry();
    rate_tracking = 1'b1;
    run_loaded(100, 100);

    // The commits must not have stopped the source
    if (last_input_cycle - first_input_cycle + 1 != input_accepted + input_hold_cycles) begin
      fail($sformatf("bench error: the source was idle for %0d cycles between its first and last beat",
                     last_input_cycle - first_input_cycle + 1 - input_accepted - input_hold_cycles));
    end

    for (int f = 0; f < frame_total; f++) begin
      $display("frame %0d, %0d x %0d: input held for %0d cycles, %0d cycles without an output beat, largest lag %0d cycles",
               f, frame_width[f], frame_height[f], frame_held_cycles[f], frame_gap_cycles[f], frame_lag[f]);
      if (f == group_first_frame[rate_group_of[f]]) begin
        continue;
      end
      if (frame_unlisted_held_cycles[f] != 0) begin
        beat = frame_unlisted_held_beat[f] - frame_first[f];
        other = group_first_frame[rate_group_of[f]] - 1;
        fail($sformatf("frame %0d, %0d x %0d after a frame of its geometry: the input was held for %0d cycles that the interface specification does not list, the first at cycle %0d (row %0d column %0d), %0d cycles after frame %0d of another geometry left the output",
                       f, frame_width[f], frame_height[f], frame_unlisted_held_cycles[f],
                       frame_unlisted_held_cycle[f], beat / frame_width[f], beat % frame_width[f],
                       (other < 0) ? 0 : frame_unlisted_held_cycle[f] - output_frame_done_cycle[other], other));
      end
      if (frame_gap_cycles[f] != 0) begin
        fail($sformatf("frame %0d, %0d x %0d after a frame of its geometry: %0d cycles without an output beat",
                       f, frame_width[f], frame_height[f], frame_gap_cycles[f]));
      end
    end

    narrow = group_first_frame[2];
    if (rate_group_total != 5 || group_end_frame[2] - narrow < 2 || frame_total - group_first_frame[4] < 2) begin
      fail("bench error: case falls needs five geometries, the third and the last with two or more frames");
    end
    else begin
      $display("FIGURE held_cycles_first_%0dx%0d %0d", frame_width[narrow], frame_height[narrow],
               frame_held_cycles[narrow]);
    end
  endtask

  // Frames that start while the frame before is flushed after an idle input

  int pause_beats [$];
  int pause_cycles [$];
  string chain_case;

  // The source stops before each listed beat for the listed number of
  // cycles, counted as rising edges at which s_axis_tvalid is low.
  task automatic run_pauses();
    int beat;
    int cycles;
    int idle;
    int frame;
    int previous;
    while (pause_beats.size() > 0) begin
      beat = pause_beats.pop_front();
      cycles = pause_cycles.pop_front();
      pause_gate = beat;
      wait_input(beat);
      repeat (cycles - 1) @(negedge clk);
      pause_gate = NO_GATE;
      while (input_index <= beat) begin
        @(negedge clk);
      end
      idle = input_cycle_of[beat] - input_cycle_of[beat - 1] - 1;
      frame = 0;
      while (frame + 1 < frame_total && frame_first[frame + 1] <= beat) begin
        frame = frame + 1;
      end
      previous = (frame_first[frame] == beat) ? frame - 1 : frame;
      $display("source idle for %0d cycles before input beat %0d (frame %0d beat %0d), frame %0d had sent %0d of %0d output beats",
               idle, beat, frame, beat - frame_first[frame], previous, output_index - output_first[previous],
               output_first[previous + 1] - output_first[previous]);
      if (idle < cycles) begin
        fail($sformatf("bench error: the source was idle for %0d cycles before input beat %0d, planned %0d", idle,
                       beat, cycles));
      end
    end
  endtask

  // Frames of one case chained with an idle gap before each. A chain that
  // goes on from the same case takes a gap before its first frame too, and
  // only the first copy of a new case writes its tables.
  task automatic add_chain(input string name, input int gaps [$]);
    bit continuing;
    int frames;
    int chain_first;
    int position;
    continuing = (chain_case == name);
    frames = gaps.size() + (continuing ? 0 : 1);
    chain_first = frame_total;
    for (int copy = 0; frame_total - chain_first < frames; copy++) begin
      append_case(name, !continuing && copy == 0);
    end
    for (int f = chain_first; f < frame_total; f++) begin
      position = f - chain_first - (continuing ? 0 : 1);
      if (position >= 0 && position < gaps.size()) begin
        pause_beats.push_back(frame_first[f]);
        pause_cycles.push_back(gaps[position]);
      end
    end
    chain_case = name;
  endtask

  // Parts: 512 x 32 gaps on which the block hangs and on which its chroma is
  // wrong, 280 x 32 and 64 x 32 gaps, 1,216 discarded beats between two
  // 64 x 32 frames, a pause inside a 136 x 32 frame followed at once by a
  // frame on a new set, the same with a short pause, and short gaps between
  // 512 x 32 and 64 x 32 frames. +part=NAME runs one part alone.
  task automatic idle_flush();
    string part;
    string parts [8];
    int gaps [$];
    int pause_beat;
    bit any;
    parts = '{"hang_512", "chroma_512", "chroma_280", "chroma_64", "discard_64", "pause_136", "pause_300",
              "short_gaps"};
    part = "all";
    void'($value$plusargs("part=%s", part));
    clear_case();
    chain_case = "";
    any = 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (part != "all" && part != parts[p]) begin
        continue;
      end
      any = 1'b1;
      gaps.delete();
      case (p)
        0: begin
          gaps.push_back(8000);
          for (int gap = 7800; gap <= 8520; gap += 60) gaps.push_back(gap);
          add_chain("idle_512", gaps);
        end
        1: begin
          for (int gap = 8580; gap <= 9300; gap += 60) gaps.push_back(gap);
          add_chain("idle_512", gaps);
        end
        2: begin
          for (int gap = 4300; gap <= 5100; gap += 100) gaps.push_back(gap);
          add_chain("idle_280", gaps);
        end
        3: begin
          gaps.push_back(1216);
          for (int gap = 1100; gap <= 1300; gap += 50) gaps.push_back(gap);
          add_chain("idle_64", gaps);
        end
        4: add_chain("idle_64_discard", gaps);
        5, 6: begin
          chain_case = "";
          add_chain("idle_136", gaps);
          pause_beat = frame_first[frame_total - 1] - 71;
          pause_beats.push_back(pause_beat);
          pause_cycles.push_back(p == 5 ? 2339 : 300);
        end
        default: begin
          for (int gap = 64; gap <= 1024; gap *= 2) gaps.push_back(gap);
          add_chain("idle_512", gaps);
          gaps.delete();
          for (int gap = 64; gap <= 512; gap *= 2) gaps.push_back(gap);
          add_chain("idle_64", gaps);
        end
      endcase
    end
    if (!any) begin
      fail($sformatf("unknown part %s of idle_flush", part));
      finish_run();
    end
    drain_at_geometry_change = 1'b1;
    full_rate_expected = 1'b1;
    fork
      run_pauses();
    join_none
    run_loaded(100, 100);
    if (pause_beats.size() != 0) begin
      fail("bench error: a source pause did not take place");
    end
  endtask

  // Pixel reset pulse across exactly one rising clk edge, with the source
  // stopped before a frame start: rst_n falls in the middle of a low phase of
  // clk and rises in the middle of the next one. Only the edge three after
  // the one inside the pulse blocks the ports, and the ports must be low
  // there. The frame follows SHORT_RESET_START_CYCLES cycles after the rise.
  task automatic short_reset_at(input int beat, input int wait_cycles);
    logic [31:0] response;
    int next_frame;
    next_frame = 0;
    while (next_frame < frame_total && frame_first[next_frame] < beat) begin
      next_frame = next_frame + 1;
    end
    if (next_frame == frame_total || frame_first[next_frame] != beat) begin
      fail($sformatf("bench error: the short pixel reset at input beat %0d is not before a frame start", beat));
      finish_run();
    end
    pause_gate = beat;
    wait_input(beat);
    pixel_cycles(wait_cycles);
    #(clock_low_ns / 2.0);
    rst_n = 1'b0;
    model_pixel_reset();
    output_restart_frame = next_frame;
    output_jump_pending = 1'b1;
    reset_edges = 0;
    reset_edges_ports_high = 0;
    $display("short pixel reset at cycle %0d, %0d cycles after input beat %0d, output beat %0d of frame %0d",
             clock_cycle, wait_cycles, beat - 1, output_index, frame_of_output(output_index));
    @(negedge clk);
    #(clock_low_ns / 2.0);
    rst_n = 1'b1;
    pixel_cycles(SHORT_RESET_START_CYCLES);
    if (reset_edges != 1) begin
      fail($sformatf("bench error: the short pixel reset blocked %0d clk edges, planned one", reset_edges));
    end
    if (reset_edges_ports_high != 0) begin
      fail("s_axis_tready or m_axis_tvalid high at the clk edge at which the short pixel reset reaches the logic");
    end
    pause_gate = NO_GATE;

    // The flag crosses as a level, so wait before reading it
    ring_cycles(6);
    model_defaults = 1'b1;
    model_defaults_known = 1'b1;
    ring_access(read_request(ADDRESS_STATUS), response);
  endtask

  // Read every mapped register and some unmapped ones
  task automatic read_all_registers();
    for (int a = 0; a < 10'h084; a++) begin
      ring_send(read_request(10'(a)));
    end
    ring_send(read_request(10'h0ff));
    ring_send(read_request(10'h3ff));
    ring_drain();
  endtask

  // Writes that bring the shadow back to a saved copy
  task automatic restore_registers();
    for (int a = 0; a <= int'(ADDRESS_HEIGHT); a++) begin
      if (is_table(10'(a)) && model_registers[a] != saved_registers[a]) begin
        ring_send(write_request(10'(a), saved_registers[a]));
      end
    end
    ring_drain();
  endtask

  function automatic logic [9:0] random_table_address();
    logic [9:0] address;
    address = 10'(next_random(ring_random) % 124);
    if (address >= 10'h076) begin
      address = address + 10'd2;
    end
    if (address == ADDRESS_WIDTH || address == ADDRESS_HEIGHT) begin
      address = 10'h030;
    end
    return address;
  endfunction

  // Ring reset during ring and pixel traffic. The burst runs on through the
  // first two ring_clk edges after the fall. The node answers the beat captured
  // at the first and drops the one captured at the second, and the beats
  // captured from the third edge until release are not modelled. The beat
  // driven two falling edges after release is the first that the node must
  // take.
  task automatic ring_reset_in_traffic();
    int ticket;
    logic [9:0] address;
    logic [31:0] response;
    while (output_index < 16) begin
      pixel_pause();
    end
    for (int a = 0; a < 128; a++) begin
      saved_registers[a] = model_registers[a];
    end
    for (int i = 0; i < 12; i++) begin
      address = random_table_address();
      ring_send(write_request(address, 16'(next_random(ring_random))));
      ring_send(read_request(address));
    end
    ring_cycles(4 + int'(next_random(ring_random) % 6));
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    $display("ring reset asserted at cycle %0d with input beat %0d and output beat %0d, last moved at cycles %0d and %0d",
             clock_cycle, input_index, output_index, last_input_cycle, last_output_cycle);
    if (ring_waiting.size() < 2) begin
      fail("bench error: the ring burst ended before the ring reset");
    end
    repeat (RING_RESET_EDGE) @(posedge ring_clk);
    #2.0;
    ring_waiting.delete();
    model_ring_reset();
    for (int i = 0; i < 6; i++) begin
      ring_push(write_request(random_table_address(), 16'(next_random(ring_random))), 1'b0, ticket);
      ring_cycles(1);
    end
    ring_drain();
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_push(write_request(10'h011, 16'h00a5), 1'b0, ticket);
    ring_push(write_request(10'h012, 16'h005a), 1'b0, ticket);
    address = random_table_address();
    ring_push(write_request(address, 16'h0033), 1'b1, ticket);
    ring_send(read_request(address));
    ring_wait(ticket, response);
    if (ring_response_dropped[ticket]) begin
      fail("the ring access in the first cycle after the ring reset was dropped");
    end

    // The pixel side keeps its copies and the flag
    model_defaults_known = 1'b1;
    read_all_registers();
    restore_registers();
  endtask

  // Pixel reset in mid-traffic. Case commits runs into frame 1, and case
  // reset_pixel must then come out exactly on the reset tables. Beats of
  // case commits still move at the three edges after the fall.
  task automatic pixel_reset_in_traffic();
    logic [31:0] response;
    int wait_cycles;
    load_case("commits");
    schedule_done = 1'b0;
    start_stream(frame_first[2], 100, 100);
    input_gate = 0;
    fork
      run_ring_schedule(0, 2);
    join_none
    while (!schedule_done) begin
      pixel_pause();
    end
    poll_commit_taken();
    while (input_index <= frame_first[1] + 64 || output_index <= 64) begin
      pixel_pause();
    end
    wait_cycles = int'(next_random(ring_random) % 200);
    pixel_cycles(wait_cycles);

    // Reset half a cycle after an edge at which beats moved both ways
    for (int i = 0; last_input_cycle != clock_cycle || last_output_cycle != clock_cycle; i++) begin
      if (i == 1000 || input_index >= source_limit - 16) begin
        fail("bench error: the streams stopped before the pixel reset");
        finish_run();
      end
      @(negedge clk);
    end
    rst_n = 1'b0;
    model_pixel_reset();
    fall_edge_inputs = 0;
    fall_edge_outputs = 0;
    $display("pixel reset asserted at cycle %0d with input beat %0d and output beat %0d", clock_cycle,
             input_index, output_index);
    pixel_cycles(PIXEL_RESET_EDGE);
    $display("  %0d input and %0d output beats moved at the three edges after the fall", fall_edge_inputs,
             fall_edge_outputs);
    load_case("reset_pixel");
    schedule_done = 1'b0;
    start_stream(input_total, 100, 100);
    source_restart = 1'b1;
    pixel_cycles(12);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    release_check_armed = 1'b1;
    fork
      run_ring_schedule(0, frame_total);
    join_none

    // The flag crosses as a level, so wait before reading it
    ring_cycles(6);
    model_defaults_known = 1'b1;
    ring_access(read_request(ADDRESS_STATUS), response);
    finish_stream();
    check_final_status();
  endtask

  // Ring protocol with the pixel side idle, then cases zero_weight and
  // min_geometry at full rate, the first taking the commit
  task automatic ring_protocol();
    logic [31:0] response;
    logic [9:0] address;
    logic [15:0] data;
    logic [31:0] beat;
    int ticket;
    load_case("zero_weight");
    append_case("min_geometry");

    // Reset values, the defaults flag of the power-on pixel reset
    model_defaults_known = 1'b1;
    model_mismatch_known = 1'b1;
    read_all_registers();

    // Table writes and reads back to back, unused bits dropped
    for (int i = 0; i < 48; i++) begin
      address = random_table_address();
      data = 16'(next_random(ring_random));
      ring_send(write_request(address, data));
      ring_send(read_request(address));
    end
    for (int a = 0; a < 10'h07C; a++) begin
      if (is_table(10'(a))) begin
        ring_send(write_request(10'(a), 16'(next_random(ring_random))));
      end
    end
    read_all_registers();

    // Geometry and blend_beta in and out of range
    ring_send(write_request(ADDRESS_WIDTH, 16'd64));
    ring_send(write_request(ADDRESS_WIDTH, 16'd56));
    ring_send(write_request(ADDRESS_WIDTH, 16'd520));
    ring_send(write_request(ADDRESS_WIDTH, 16'd100));
    ring_send(write_request(ADDRESS_WIDTH, 16'd0));
    ring_send(write_request(ADDRESS_WIDTH, 16'h8200));
    ring_send(read_request(ADDRESS_WIDTH));
    ring_send(write_request(ADDRESS_WIDTH, 16'd512));
    ring_send(write_request(ADDRESS_WIDTH, 16'd513));
    ring_send(write_request(ADDRESS_WIDTH, 16'd136));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd4096));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd4104));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd24));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd36));
    ring_send(write_request(ADDRESS_HEIGHT, 16'h1020));
    ring_send(read_request(ADDRESS_HEIGHT));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd32));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd31));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd1000));
    ring_send(read_request(ADDRESS_HEIGHT));
    ring_send(write_request(ADDRESS_BLEND_BETA, 16'd256));
    ring_send(write_request(ADDRESS_BLEND_BETA, 16'd257));
    ring_send(write_request(ADDRESS_BLEND_BETA + 10'd1, 16'h01ff));
    ring_send(write_request(ADDRESS_BLEND_BETA + 10'd1, 16'hfe00));
    ring_send(write_request(ADDRESS_BLEND_BETA + 10'd1, 16'h0e80));
    ring_send(read_request(ADDRESS_BLEND_BETA));
    ring_send(read_request(ADDRESS_BLEND_BETA + 10'd1));

    // Read-only and unmapped addresses
    ring_send(write_request(ADDRESS_STATUS, 16'hffff));
    ring_send(write_request(ADDRESS_MISMATCH, 16'h00ff));
    ring_send(read_request(ADDRESS_STATUS));
    ring_send(read_request(ADDRESS_MISMATCH));
    for (int i = 0; i < 16; i++) begin
      address = 10'(next_random(ring_random));
      if (address < 10'h083) begin
        address = 10'h076 + 10'(i % 2);
      end
      ring_send(read_request(address));
      ring_send(write_request(address, 16'(next_random(ring_random))));
    end
    ring_send(write_request(10'h07E, 16'd1));
    ring_send(write_request(10'h07F, 16'd1));
    ring_send(write_request(10'h083, 16'd1));
    ring_send(write_request(10'h100, 16'd7));
    ring_send(write_request(10'h17C, 16'd64));
    ring_send(write_request(10'h280, 16'd1));
    ring_send(read_request(10'h281));
    ring_send(read_request(10'h200));
    read_all_registers();

    // Beats for other nodes and returning responses pass without effect
    for (int i = 0; i < 24; i++) begin
      address = (i % 3 == 0) ? ADDRESS_COMMIT : random_table_address();
      beat = {1'b0, 1'(i % 2), 2'(1 + i % 3), 2'd0, address, 16'(next_random(ring_random) | 1)};
      ring_send(beat);
      beat = next_random(ring_random);
      beat[31] = 1'b1;
      if (i % 2 == 0) begin
        beat[30:16] = {1'b1, 2'd0, 2'(i % 3), (i % 3 == 0) ? ADDRESS_COMMIT : random_table_address()};
      end
      ring_send(beat);
    end
    read_all_registers();

    // Commit register without a commit
    ring_send(write_request(ADDRESS_COMMIT, 16'd0));
    ring_send(write_request(ADDRESS_COMMIT, 16'hfffe));
    ring_send(read_request(ADDRESS_COMMIT));
    ring_send(read_request(ADDRESS_STATUS));

    // A commit stays pending while no frame starts, and writes are refused
    ring_send(write_request(ADDRESS_COMMIT, 16'd1));
    ring_send(read_request(ADDRESS_COMMIT));
    ring_send(read_request(ADDRESS_STATUS));
    for (int i = 0; i < 16; i++) begin
      address = random_table_address();
      ring_send(write_request(address, 16'(next_random(ring_random))));
      ring_send(read_request(address));
    end
    ring_send(write_request(ADDRESS_WIDTH, 16'd64));
    ring_send(write_request(ADDRESS_WIDTH, 16'd56));
    ring_send(write_request(ADDRESS_HEIGHT, 16'd64));
    ring_send(write_request(ADDRESS_BLEND_BETA, 16'd300));
    ring_send(write_request(ADDRESS_COMMIT, 16'd1));
    ring_send(write_request(ADDRESS_COMMIT, 16'd0));
    ring_send(write_request(ADDRESS_STATUS, 16'd0));
    ring_send(write_request(10'h090, 16'd0));
    ring_send(read_request(10'h090));
    ring_cycles(40);
    read_all_registers();

    // A ring reset clears the pending commit and the shadow
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    model_ring_reset();
    ring_cycles(4);
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_push(read_request(ADDRESS_STATUS), 1'b0, ticket);
    ring_push(read_request(ADDRESS_STATUS), 1'b0, ticket);
    ring_push(read_request(ADDRESS_STATUS), 1'b1, ticket);
    ring_wait(ticket, response);
    if (ring_response_dropped[ticket]) begin
      fail("the ring access in the first cycle after the ring reset was dropped");
    end
    read_all_registers();

    // Tables of frame 0, then the stream takes the commit
    for (int r = ring_first[0]; r < ring_first[1]; r++) begin
      ring_send(ring_lines[r][31:0]);
    end
    ring_send(write_request(ADDRESS_COMMIT, 16'd1));
    ring_send(read_request(ADDRESS_STATUS));
    ring_drain();
    ring_cycles(20);
    ring_send(read_request(ADDRESS_STATUS));
    ring_send(write_request(10'h000, 16'd1));
    ring_drain();
    model_pending_known = 1'b0;
    model_defaults_known = 1'b0;
    schedule_done = 1'b0;
    full_rate_expected = 1'b1;
    start_stream(input_total, 100, 100);
    fork
      run_ring_schedule(1, frame_total);
    join_none
    finish_stream();
    check_final_status();
  endtask

  // Main sequence

  initial begin
    errors = 0;
    max_errors = MAX_ERRORS;
    max_cycles = MAX_CYCLES;
    seed = 1;
    case_root = "tests/cases";
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    source_random = 32'h9e3779b9 ^ (seed * 32'd2654435761);
    sink_random = 32'h7f4a7c15 ^ (seed * 32'd40503);
    ring_random = 32'h2545f491 ^ (seed * 32'd69069);
    if (source_random == 0) source_random = 1;
    if (sink_random == 0) sink_random = 1;
    if (ring_random == 0) ring_random = 1;

    clock_cycle = 0;
    progress_cycle = 0;
    pixel_fall_edges = 0;
    rst_n_samples = '1;
    pixel_reset_now = 1'b1;
    reset_edges = 0;
    reset_edges_ports_high = 0;
    last_rise_time = 0.0;
    fall_edge_inputs = 0;
    fall_edge_outputs = 0;
    output_jump_pending = 1'b0;
    output_restart_frame = 0;
    lag_tracking = 1'b0;
    largest_lag_beats = 0;
    largest_lag_cycles = 0;
    largest_lag_output = 0;
    event_total = 0;
    has_kept = 1'b0;
    pixel_checking = 1'b0;
    release_check_armed = 1'b0;
    release_check_reset_seen = 1'b0;
    source_active = 1'b0;
    source_restart = 1'b0;
    source_limit = 0;
    input_gate = NO_GATE;
    pause_gate = NO_GATE;
    drain_at_geometry_change = 1'b0;
    rate_tracking = 1'b0;
    rate_input_frame = 0;
    rate_group_total = 0;
    last_gap_cycle = -2;
    valid_percent = 100;
    ready_percent = 100;
    input_index = 0;
    input_accepted = 0;
    input_total = 0;
    output_total = 0;
    first_input_cycle = 0;
    last_input_cycle = 0;
    last_output_cycle = 0;
    sink_active = 1'b0;
    output_index = 0;
    output_frame = 0;
    output_row = 0;
    output_column = 0;
    output_held = 1'b0;
    output_held_beat = 34'd0;
    sink_bursts = 1'b0;
    sink_burst_ready = 1'b0;
    sink_burst_left = 0;
    sink_cycles = 0;
    sink_ready_cycles = 0;
    long_stall_left = 0;
    stall_phase = STALL_NONE;
    stall_start_cycle = 0;
    stall_last_ready_cycle = 0;
    stall_release_cycle = 0;
    stall_start_output = 0;
    stall_start_accepted = 0;
    ring_pushed = 0;
    ring_completed = 0;
    ring_fall_edges = 0;
    ring_release_edges = 0;
    ring_reset_now = 1'b0;
    ring_checking = 1'b0;
    ring_flight[0].present = 1'b0;
    ring_flight[0].dropped = 1'b0;
    ring_flight[0].cut_by_reset = 1'b0;
    ring_flight[1].present = 1'b0;
    ring_flight[1].dropped = 1'b0;
    ring_flight[1].cut_by_reset = 1'b0;
    ring_reset_frame = -1;
    schedule_done = 1'b0;
    case_name = "none";
    model_ring_reset();
    model_pixel_reset();

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'd0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 9'd0;

    // Power-on reset of both domains
    $display("test %s, seed %0d, clk period %0.3f ns (high %0.3f, low %0.3f), ring_clk period 10 ns",
             test_name, seed, period_ns, clock_high_ns, clock_low_ns);
    pixel_cycles(4);
    pixel_checking = 1'b1;
    ring_cycles(3);
    ring_checking = 1'b1;
    ring_cycles(1);
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    pixel_cycles(3);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    pixel_cycles(8);
    ring_cycles(4);

    case (test_name)
      "workload": begin
        full_rate_expected = 1'b1;
        lag_tracking = 1'b1;
        run_case("workload", 100, 100);
        if (input_hold_cycles != 0) begin
          fail($sformatf("the workload input was held for %0d cycles", input_hold_cycles));
        end
        $display("largest lag of an output beat behind its input beat: %0d input beats (output beat %0d), %0d cycles",
                 largest_lag_beats, largest_lag_output, largest_lag_cycles);
        $display("FIGURE pixels_per_kcycle %0d",
                 (longint'(input_accepted) * 1000) / (last_input_cycle - first_input_cycle + 1));
      end
      "random": run_case("random", 70, 60);
      "pixel_reset": pixel_reset_in_traffic();
      "ring_reset": begin
        ring_reset_frame = 1;
        full_rate_expected = 1'b1;
        run_case("zero_weight", 100, 100);
      end
      "commits": run_case("commits", 100, 100);
      "min_geometry": begin
        full_rate_expected = 1'b1;
        run_case("min_geometry", 100, 100);
      end
      "max_height": begin
        full_rate_expected = 1'b1;
        run_case("max_height", 100, 100);
      end
      "framing": begin
        full_rate_expected = 1'b1;
        run_case("framing", 100, 100);
      end
      "ring": ring_protocol();
      "zero_weight": begin
        full_rate_expected = 1'b1;
        run_case("zero_weight", 100, 100);
      end
      "backpressure": back_pressure();
      "table_copies": begin
        load_case("table_copies");
        long_stall_beats.push_back(output_first[3] + 1000);
        run_loaded(100, 100);
        $display("frame 2 took its first beat at cycle %0d, the last output beat of frame 0 left at cycle %0d",
                 input_cycle_of[frame_first[2]], output_frame_done_cycle[0]);
        if (long_stall_beats.size() != 0 || stall_phase != STALL_NONE) begin
          fail("bench error: the long output stall did not take place");
        end
      end
      "resync": run_case("resync", 100, 100);
      "source_pause": begin
        load_case("workload");
        fork
          source_pauses();
        join_none
        run_loaded(100, 100);
      end
      "ring_commit": ring_reset_commits();
      "output_rate": output_rate();
      "falls": width_falls();
      "idle_flush": idle_flush();
      "short_reset": begin
        full_rate_expected = 1'b1;
        run_case("short_reset", 100, 100);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
