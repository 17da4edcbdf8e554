// Stream bench for input holds, output lag and frame drains on long frame lists
//
// Frames come from a list of "width height gap" lines, where gap is the
// number of idle cycles before the frame's first beat. The sink is always
// ready and the pixel values are random, because only the timing is measured.
// The hold causes are read from flags inside cnr_delay and cnr.
module stream_tb;
  localparam int MAX_FRAMES = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [8:0]  scan_out;

  cnr dut (
    .clk, .rst_n,
    .s_axis_tvalid, .s_axis_tready, .s_axis_tdata, .s_axis_tuser, .s_axis_tlast,
    .m_axis_tvalid, .m_axis_tready, .m_axis_tdata, .m_axis_tuser, .m_axis_tlast,
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out
  );

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Frame list
  int     frame_count;
  int     width [MAX_FRAMES];
  int     height [MAX_FRAMES];
  int     gap [MAX_FRAMES];
  longint first_beat [MAX_FRAMES + 1];
  int     total_beats;
  bit     geometry_ready [MAX_FRAMES];

  // Pause of the source after one beat
  int     pause_beat = -1;
  int     pause_cycles = 0;
  longint pause_end = -1;
  int     output_at_pause_end = -1;

  // Results per frame
  int     held [MAX_FRAMES];
  int     held_late [MAX_FRAMES];
  longint late_first [MAX_FRAMES];
  longint late_last [MAX_FRAMES];
  int     cause_luma [MAX_FRAMES];
  int     cause_chroma [MAX_FRAMES];
  int     cause_table [MAX_FRAMES];
  int     cause_waiting [MAX_FRAMES];
  int     lag_first [MAX_FRAMES];
  int     lag_min [MAX_FRAMES];
  int     lag_max [MAX_FRAMES];
  int     output_gaps [MAX_FRAMES];
  longint input_start [MAX_FRAMES];
  longint input_end [MAX_FRAMES];
  longint output_start [MAX_FRAMES];
  longint output_end [MAX_FRAMES];

  longint cycle = 0;
  int     input_count = 0;
  int     output_count = 0;
  int     input_cycle [];

  function automatic int frame_of(int beat);
    for (int f = 0; f < frame_count; f++) begin
      if (beat < first_beat[f + 1]) return f;
    end
    return frame_count;
  endfunction

  task automatic ring_write(int address, int data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, 1'b1, 2'd0, 2'd0, 10'(address), 16'(data)};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic write_geometry(int f);
    ring_write('h07C, width[f]);
    ring_write('h07D, height[f]);
    ring_write('h080, 1);
    geometry_ready[f] = 1'b1;
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_data[27:26] != 2'd0) begin
      $display("FAIL ring response %08h with status %0d", ring_out_data, ring_out_data[27:26]);
      $finish;
    end
  end

  // Frame list and reset
  initial begin
    int file;
    int items;
    int w;
    int h;
    int g;
    string path;

    if (!$value$plusargs("frames=%s", path)) begin
      $display("FAIL no +frames=FILE");
      $finish;
    end
    void'($value$plusargs("pause_beat=%d", pause_beat));
    void'($value$plusargs("pause_cycles=%d", pause_cycles));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    frame_count = 0;
    while (!$feof(file) && frame_count < MAX_FRAMES) begin
      items = $fscanf(file, "%d %d %d\n", w, h, g);
      if (items == 3) begin
        width[frame_count] = w;
        height[frame_count] = h;
        gap[frame_count] = g;
        frame_count++;
      end
    end
    $fclose(file);

    first_beat[0] = 0;
    for (int f = 0; f < frame_count; f++) begin
      first_beat[f + 1] = first_beat[f] + width[f] * height[f];
      held[f] = 0;
      held_late[f] = 0;
      late_first[f] = -1;
      late_last[f] = -1;
      cause_luma[f] = 0;
      cause_chroma[f] = 0;
      cause_table[f] = 0;
      cause_waiting[f] = 0;
      lag_min[f] = 1 << 30;
      lag_max[f] = 0;
      output_gaps[f] = 0;
      output_end[f] = -1;
      geometry_ready[f] = 1'b0;
    end
    total_beats = int'(first_beat[frame_count]);
    input_cycle = new[total_beats];

    #20 ring_rst_n = 1'b1;
    rst_n = 1'b1;
    #100;
    if (width[0] != 512 || height[0] != 32) write_geometry(0);
    else geometry_ready[0] = 1'b1;
  end

  // Source, sink and counters
  int     frame = 0;
  int     beat = 0;
  int     gap_left = 0;
  int     pause_left = 0;
  longint earlier_left;
  bit     late;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // Frame and beat of the source
      if (s_axis_tvalid && s_axis_tready) begin
        input_cycle[input_count] = int'(cycle);
        if (beat == 0) begin
          input_start[frame] = cycle;

          // The next geometry is written once this frame has taken its commit
          if (frame + 1 < frame_count
              && (width[frame + 1] != width[frame] || height[frame + 1] != height[frame])) begin
            fork
              automatic int next = frame + 1;
              begin
                repeat (25) @(posedge ring_clk);
                write_geometry(next);
              end
            join_none
          end else if (frame + 1 < frame_count) begin
            geometry_ready[frame + 1] = 1'b1;
          end
        end
        if (input_count == pause_beat) pause_left = pause_cycles;
        input_count++;
        beat++;
        if (beat == width[frame] * height[frame]) begin
          input_end[frame] = cycle;
          frame++;
          beat = 0;
          if (frame < frame_count) gap_left = gap[frame];
        end
      end else if (s_axis_tvalid) begin
        held[frame]++;
      end

      // A hold more than eight cycles after every earlier frame has left
      late = frame > 0 && frame < frame_count && output_count >= first_beat[frame]
             && cycle - output_end[frame - 1] > 8;
      if (late && s_axis_tvalid && !s_axis_tready) begin
        held_late[frame]++;
        if (late_first[frame] < 0) late_first[frame] = cycle - output_end[frame - 1];
        late_last[frame] = cycle - output_end[frame - 1];
      end
      if (late) begin
        if (dut.u_delay.luma_used >= 10'(cnr_pipeline_pkg::LUMA_HOLD_WORDS)) cause_luma[frame]++;
        if (dut.u_delay.chroma_hold) cause_chroma[frame]++;
        if (dut.u_delay.frame_hold) cause_table[frame]++;
        if (dut.decimator_hold) cause_waiting[frame]++;
      end

      // Output beats and their lag behind the input
      if (m_axis_tvalid) begin
        int f;
        int lag;
        f = frame_of(output_count);
        lag = int'(cycle) - input_cycle[output_count];
        if (output_count == first_beat[f]) begin
          output_start[f] = cycle;
          lag_first[f] = lag;
        end
        if (lag > lag_max[f]) lag_max[f] = lag;
        if (lag < lag_min[f]) lag_min[f] = lag;
        output_count++;
        if (output_count == first_beat[f + 1]) output_end[f] = cycle;
      end else if (output_count > 0 && output_count < input_count
                   && output_count != first_beat[frame_of(output_count)]) begin
        output_gaps[frame_of(output_count)]++;
      end

      // Next beat
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        s_axis_tvalid <= 1'b0;
        if (pause_left > 0) begin
          pause_left--;
          if (pause_left == 0) begin
            pause_end = cycle;
            output_at_pause_end = output_count;
          end
        end else if (gap_left > 0) begin
          gap_left--;
        end else if (frame < frame_count && (beat > 0 || geometry_ready[frame])) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= {2'b00, 10'($urandom), 10'($urandom), 10'($urandom)};
          s_axis_tuser <= beat == 0;
          s_axis_tlast <= beat % width[frame] == width[frame] - 1;
        end
      end

      // Report
      if (output_count == total_beats
          || (input_count == total_beats && int'(cycle) - input_cycle[total_beats - 1] > 300000)) begin
        for (int f = 0; f < frame_count; f++) begin
          $display("FRAME %0d width %0d height %0d gap %0d held %0d late %0d first %0d last %0d luma %0d chroma %0d table %0d waiting %0d lag %0d %0d %0d gaps %0d input %0d %0d output %0d %0d",
                   f, width[f], height[f], gap[f], held[f], held_late[f], late_first[f], late_last[f],
                   cause_luma[f], cause_chroma[f], cause_table[f], cause_waiting[f],
                   lag_first[f], lag_min[f], lag_max[f], output_gaps[f],
                   input_start[f], input_end[f], output_start[f], output_end[f]);
        end
        if (pause_beat >= 0) begin
          $display("PAUSE end %0d output %0d frame %0d beats %0d", pause_end, output_at_pause_end,
                   frame_of(output_at_pause_end), output_at_pause_end - first_beat[frame_of(output_at_pause_end)]);
        end
        $display("DONE output %0d of %0d at cycle %0d", output_count, total_beats, cycle);
        $finish;
      end
    end
  end
endmodule
