`timescale 1ns/1ps

// Unit testbench of the input unit with its table set
module input_tb #(
  parameter bit RESET_ASSERT_ASYNC = 1'b0
);

  import cnr_pkg::*;
  import cnr_defaults_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #0.4705 clk = !clk;

  // Synchronized assertion as at the top level, unless a fault run sets it
  cnr_reset_sync #(
    .ASSERT_ASYNC (RESET_ASSERT_ASYNC)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_pin_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_n)
  );

  // Units under test
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = 32'd0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        input_hold = 1'b0;
  cnr_tables_t shadow_tables = RESET_TABLES;
  logic        commit_request = 1'b0;
  logic        commit_ack;
  logic        reset_values;
  logic [7:0]  count_gray;
  cnr_tables_t tables_even;
  cnr_tables_t tables_odd;
  logic        pixel_valid;
  logic [9:0]  pixel_y;
  logic [9:0]  pixel_u;
  logic [9:0]  pixel_v;
  logic [11:0] pixel_row;
  logic [8:0]  pixel_col;
  logic        pixel_parity;
  logic        pixel_frame_start;
  logic        pixel_row_last;
  logic        pixel_frame_last;
  logic        frame_start;
  logic        frame_parity;
  logic        framing_mismatch;

  cnr_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .pixel_frame_last  (pixel_frame_last),
    .frame_start       (frame_start),
    .frame_parity      (frame_parity),
    .framing_mismatch  (framing_mismatch)
  );

  cnr_table_set u_table_set (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .shadow_tables       (shadow_tables),
    .commit_request      (commit_request),
    .commit_ack          (commit_ack),
    .reset_values        (reset_values),
    .frame_start         (frame_start),
    .frame_parity        (frame_parity),
    .framing_mismatch    (framing_mismatch),
    .mismatch_count_gray (count_gray),
    .tables_even         (tables_even),
    .tables_odd          (tables_odd)
  );

  // Results
  int errors = 0;
  int test_errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      if (test_errors < 10) begin
        $display("FAIL %s", what);
      end
      errors++;
      test_errors++;
    end
  endtask

  task automatic test_begin();
    test_errors = 0;
  endtask

  task automatic test_end(input string name);
    if (test_errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d errors)", name, test_errors);
    end
  endtask

  // Committed geometry, in pixels and rows, waiting for the next frame start
  int plan_width [$];
  int plan_height [$];
  int default_width = 512;
  int default_height = 32;

  // Reference count of accepted beats
  typedef struct {
    int          edge_number;
    logic [29:0] data;
    int          row;
    int          col;
    bit          parity;
    bit          first;
    bit          row_last;
    bit          frame_last;
    int          width;
    int          height;
  } pixel_t;

  pixel_t expected [$];
  int  edge_count = 0;
  int  reference_col = 0;
  int  reference_row = 0;
  bit  reference_first = 1'b1;
  bit  reference_parity = 1'b0;
  int  reference_width = 512;
  int  reference_height = 32;
  int  expected_mismatches = 0;
  int  seen_mismatches = 0;
  int  accepted = 0;
  int  discarded = 0;
  int  first_accept_edge = -1;
  bit  hold_taken = 1'b0;
  int  frame_start_edge = -10;
  bit  frame_start_parity = 1'b0;
  int  frames_seen = 0;
  bit  check_pixels = 1'b1;

  task automatic reference_reset();
    reference_col = 0;
    reference_row = 0;
    reference_first = 1'b1;
    reference_parity = 1'b0;
    expected.delete();
  endtask

  always @(posedge clk) begin
    pixel_t pixel;
    bit     row_last;
    bit     frame_last;
    edge_count++;

    // Ready follows input_hold by one edge, and the reset at once
    check(s_axis_tready == (rst_n && !hold_taken), $sformatf("edge %0d: tready %b", edge_count, s_axis_tready));
    hold_taken = rst_n ? input_hold : 1'b0;

    // Accepted beat
    if (s_axis_tvalid && s_axis_tready) begin
      accepted++;
      if (first_accept_edge < 0) begin
        first_accept_edge = edge_count;
      end
    end

    // Between frames a beat without TUSER is dropped
    if (s_axis_tvalid && s_axis_tready && reference_first && !s_axis_tuser) begin
      discarded++;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (reference_first) begin
        reference_width = plan_width.size() > 0 ? plan_width.pop_front() : default_width;
        reference_height = plan_height.size() > 0 ? plan_height.pop_front() : default_height;
        default_width = reference_width;
        default_height = reference_height;
      end
      row_last = reference_col == reference_width - 1;
      frame_last = row_last && reference_row == reference_height - 1;
      if (s_axis_tuser != reference_first || s_axis_tlast != row_last) begin
        expected_mismatches++;
      end
      pixel.edge_number = edge_count;
      pixel.data = s_axis_tdata[29:0];
      pixel.row = reference_row;
      pixel.col = reference_col;
      pixel.parity = reference_parity;
      pixel.first = reference_first;
      pixel.row_last = row_last;
      pixel.frame_last = frame_last;
      pixel.width = reference_width;
      pixel.height = reference_height;
      expected.push_back(pixel);
      reference_first = frame_last;
      reference_col = row_last ? 0 : reference_col + 1;
      if (frame_last) begin
        reference_row = 0;
        reference_parity = !reference_parity;
      end else if (row_last) begin
        reference_row++;
      end
    end

    // Outputs set by the previous edge
    if (framing_mismatch) begin
      seen_mismatches++;
    end
    if (frame_start) begin
      frame_start_edge = edge_count;
      frame_start_parity = frame_parity;
    end
    if (pixel_valid && check_pixels) begin
      if (expected.size() == 0) begin
        check(1'b0, "pixel without an accepted beat");
      end else begin
        pixel = expected.pop_front();
        check(edge_count == pixel.edge_number + 3, $sformatf("pixel of edge %0d at edge %0d", pixel.edge_number, edge_count));
        check({pixel_v, pixel_u, pixel_y} == pixel.data, "pixel data");
        check(pixel_row == 12'(pixel.row) && pixel_col == 9'(pixel.col),
              $sformatf("position %0d,%0d expected %0d,%0d", pixel_row, pixel_col, pixel.row, pixel.col));
        check(pixel_parity == pixel.parity, $sformatf("parity at %0d,%0d", pixel.row, pixel.col));
        check(pixel_frame_start == pixel.first, $sformatf("frame start flag at %0d,%0d", pixel.row, pixel.col));
        check(pixel_row_last == pixel.row_last, $sformatf("row last flag at %0d,%0d", pixel.row, pixel.col));
        check(pixel_frame_last == pixel.frame_last, $sformatf("frame last flag at %0d,%0d", pixel.row, pixel.col));
        if (pixel.first) begin
          frames_seen++;
          check(frame_start_edge == edge_count - 1, "frame_start one cycle ahead of the first pixel");
          check(frame_start_parity == pixel.parity, "frame_parity");
          if (pixel.parity) begin
            check(tables_odd.width_div8 * 8 == pixel.width && tables_odd.height_div8 * 8 == pixel.height, "odd copy holds the frame's geometry");
          end else begin
            check(tables_even.width_div8 * 8 == pixel.width && tables_even.height_div8 * 8 == pixel.height, "even copy holds the frame's geometry");
          end
        end
      end
    end
    if (frame_start && !(expected.size() > 0 && expected[0].first)) begin
      check(1'b0, "frame_start without a first pixel behind it");
    end
  end

  // Source
  bit source_random = 1'b0;
  bit hold_random = 1'b0;

  always @(negedge clk) begin
    if (hold_random) begin
      input_hold = ($urandom_range(0, 9) == 0);
    end
  end

  // One beat, held until it is accepted
  task automatic send_beat(input bit user, input bit last, input logic [29:0] data);
    if (source_random) begin
      while ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
    end
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = {2'b00, data};
    @(posedge clk);
    while (!(s_axis_tvalid && s_axis_tready)) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // A frame with optional framing faults at one beat
  typedef enum int {CLEAN, NO_USER, EXTRA_USER, NO_LAST, EXTRA_LAST, BOTH} fault_t;

  task automatic send_frame(input int width, input int height, input fault_t fault, input int fault_beat);
    for (int row = 0; row < height; row++) begin
      for (int col = 0; col < width; col++) begin
        bit user;
        bit last;
        int beat_index;
        beat_index = row * width + col;
        user = (row == 0 && col == 0);
        last = (col == width - 1);
        if (beat_index == fault_beat) begin
          case (fault)
            NO_USER: user = 1'b0;
            EXTRA_USER: user = 1'b1;
            NO_LAST: last = 1'b0;
            EXTRA_LAST: last = 1'b1;
            BOTH: begin
              user = !user;
              last = !last;
            end
            default: ;
          endcase
        end
        send_beat(user, last, 30'($urandom));
      end
    end
  endtask

  task automatic drain();
    s_axis_tvalid = 1'b0;
    input_hold = 1'b0;
    repeat (8) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d beats never came out", expected.size()));
  endtask

  // Commit a geometry through the table set
  task automatic commit_geometry(input int width, input int height);
    cnr_tables_t tables;
    tables = RESET_TABLES;
    tables.width_div8 = 7'(width / 8);
    tables.height_div8 = 10'(height / 8);
    shadow_tables = tables;
    commit_request = 1'b1;
    plan_width.push_back(width);
    plan_height.push_back(height);
  endtask

  always @(negedge clk) begin
    if (commit_request && commit_ack) begin
      commit_request = 1'b0;
    end
  end

  function automatic int mismatch_count();
    logic [7:0] binary;
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(count_gray >> i);
    end
    return int'(binary);
  endfunction

  // Tests
  initial begin : main
    int rise_edge;
    int drop_edge;
    int fall_edge;
    int accepted_before;
    int frames_before;
    int discarded_before;
    int mismatches_before;

    // Ready during and after the first reset
    test_begin();
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 1'b1;
    s_axis_tdata = 32'h0000_0155;
    repeat (6) @(negedge clk);
    check(s_axis_tready == 1'b0 && accepted == 0, "no beat taken in reset");
    commit_geometry(64, 32);
    rst_pin_n = 1'b1;
    rise_edge = edge_count;
    @(posedge rst_n);
    check(edge_count == rise_edge + 2, $sformatf("reset released %0d edges after the pin", edge_count - rise_edge));
    wait (first_accept_edge >= 0);
    check(first_accept_edge == rise_edge + 3, $sformatf("first beat taken %0d edges after the pin", first_accept_edge - rise_edge));
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    for (int i = 1; i < 64 * 32; i++) begin
      send_beat(1'b0, (i % 64) == 63, 30'($urandom));
    end
    drain();
    check(frames_seen == 1, "one frame");
    check(expected_mismatches == 0 && seen_mismatches == 0, "no mismatches");
    check(commit_request == 1'b0 && reset_values == 1'b0, "the first frame took the commit");
    test_end("tready during and after reset, first-cycle access");

    // Back-to-back frames at full width
    test_begin();
    send_frame(64, 32, CLEAN, -1);
    commit_geometry(512, 32);
    repeat (20) @(negedge clk);
    send_frame(512, 32, CLEAN, -1);
    send_frame(512, 32, CLEAN, -1);
    drain();
    check(frames_seen == 4, $sformatf("%0d frames", frames_seen));
    check(expected_mismatches == 0 && seen_mismatches == 0, "no mismatches");
    check(accepted == 64 * 32 * 2 + 512 * 32 * 2, "every beat accepted");
    test_end("back-to-back frames, counting and parity");

    // Geometry changes, random gaps and hold
    test_begin();
    source_random = 1'b1;
    hold_random = 1'b1;
    fork
      send_frame(512, 32, CLEAN, -1);
      begin
        repeat (200) @(negedge clk);
        commit_geometry(72, 40);
      end
    join
    send_frame(72, 40, CLEAN, -1);
    send_frame(72, 40, CLEAN, -1);
    fork
      send_frame(72, 40, CLEAN, -1);
      begin
        repeat (200) @(negedge clk);
        commit_geometry(136, 64);
      end
    join
    send_frame(136, 64, CLEAN, -1);
    drain();
    check(frames_seen == 9, $sformatf("%0d frames", frames_seen));
    check(expected_mismatches == 0 && seen_mismatches == 0, "no mismatches");
    test_end("geometry commits, gaps and input_hold");

    // Framing faults, one count per faulty beat inside a frame
    test_begin();
    source_random = 1'b0;

    // The random hold may have left input_hold high
    hold_random = 1'b0;
    input_hold = 1'b0;
    frames_before = frames_seen;
    discarded_before = discarded;
    send_frame(136, 64, NO_USER, 0);
    send_frame(136, 64, EXTRA_USER, 700);
    send_frame(136, 64, NO_LAST, 135);
    send_frame(136, 64, EXTRA_LAST, 50);
    send_frame(136, 64, BOTH, 271);
    send_frame(136, 64, BOTH, 0);
    drain();

    // The two frames without TUSER on their first beat never start
    check(frames_seen - frames_before == 4, $sformatf("%0d frames", frames_seen - frames_before));
    check(discarded - discarded_before == 2 * 136 * 64, $sformatf("%0d beats discarded", discarded - discarded_before));
    check(expected_mismatches == 4, $sformatf("reference counted %0d", expected_mismatches));
    check(seen_mismatches == 4, $sformatf("framing_mismatch pulsed %0d times", seen_mismatches));
    check(mismatch_count() == 4, $sformatf("mismatch count %0d", mismatch_count()));
    test_end("missing and extra TUSER and TLAST");

    // Frames shorter and longer than programmed: the count decides
    test_begin();
    frames_before = frames_seen;
    discarded_before = discarded;
    mismatches_before = expected_mismatches;
    send_frame(128, 64, CLEAN, -1);
    send_frame(144, 64, CLEAN, -1);
    send_frame(136, 60, CLEAN, -1);
    send_frame(136, 68, CLEAN, -1);
    drain();

    // The 136 x 64 count ends the 128-wide frame 512 beats into the 144-wide
    // one and the 60-row frame 544 beats into the 68-row one, and the rest of
    // each of those is discarded. The 128-wide frame has 118 TLAST mismatches,
    // the counted part of the 144-wide one seven more and its early TUSER, and
    // the 68-row frame only its early TUSER.
    check(frames_seen - frames_before == 2, $sformatf("%0d frames", frames_seen - frames_before));
    check(discarded - discarded_before == (144 * 64 - 512) + (136 * 68 - 544),
          $sformatf("%0d beats discarded", discarded - discarded_before));
    check(expected_mismatches - mismatches_before == 127,
          $sformatf("reference counted %0d", expected_mismatches - mismatches_before));
    check(seen_mismatches == expected_mismatches, "pulses match the reference");
    check(mismatch_count() == expected_mismatches % 256, "mismatch count");
    test_end("frames of the wrong size, count decides");

    // Pixel reset alone in mid-frame
    test_begin();
    source_random = 1'b1;
    plan_width.delete();
    plan_height.delete();
    fork
      begin
        fork
          send_frame(136, 64, CLEAN, -1);
        join_none
        repeat (3000) @(negedge clk);
        #0.2;
        rst_pin_n = 1'b0;
        fall_edge = edge_count;
        #0.01;
        check(s_axis_tready == 1'b1, "tready stays high when the reset pin falls");
        accepted_before = accepted;
        disable fork;
      end
    join
    check_pixels = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;

    // Handshakes at the two edges before the reset takes effect still complete
    wait (!rst_n);
    check(edge_count == fall_edge + 2, $sformatf("reset took effect %0d edges after the pin", edge_count - fall_edge));
    #0.01;
    check(s_axis_tready == 1'b0, "tready falls with the synchronized reset");
    check(accepted == accepted_before + 2, $sformatf("%0d beats taken after the pin fell", accepted - accepted_before));
    accepted_before = accepted;
    @(negedge clk);
    reference_reset();
    default_width = 512;
    default_height = 32;
    repeat (4) @(negedge clk);
    check(accepted == accepted_before, "no beat taken while the reset is asserted");
    check(mismatch_count() == 0, "pixel reset clears the mismatch count");
    check(tables_even == RESET_TABLES && tables_odd == RESET_TABLES && reset_values, "copies at reset values");
    check_pixels = 1'b1;
    first_accept_edge = -1;
    expected_mismatches = 0;
    seen_mismatches = 0;
    frames_seen = 0;
    discarded = 0;
    rst_pin_n = 1'b1;
    rise_edge = edge_count;
    wait (first_accept_edge >= 0);
    check(first_accept_edge == rise_edge + 3, $sformatf("first beat taken %0d edges after the pin", first_accept_edge - rise_edge));
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    for (int i = 1; i < 512 * 32; i++) begin
      send_beat(1'b0, (i % 512) == 511, 30'($urandom));
    end
    send_frame(512, 32, CLEAN, -1);
    drain();
    check(frames_seen == 1, $sformatf("%0d frames after the reset", frames_seen));
    check(discarded == 512 * 32, $sformatf("%0d beats discarded ahead of the first TUSER", discarded));
    check(frame_start_parity == 1'b0, "first frame after the reset at parity 0");
    check(expected_mismatches == 0 && seen_mismatches == 0 && mismatch_count() == 0, "beats without TUSER after the reset are no mismatch");
    test_end("pixel reset in mid-frame, count restarts at parity 0");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
