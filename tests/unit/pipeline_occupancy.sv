// Peak memory occupancy, input rate and level-0 filter latency of the
// pipeline, bound into cnr for a run of the top-level testbench
module pipeline_occupancy (input logic clk);
  localparam int SLOT = (25 + cnr_pkg::LANES - 1) / cnr_pkg::LANES;

  int luma_peak, chroma_peak, level1_peak, level2_peak, first_in, last_in, cycle, inputs;
  initial begin luma_peak = 0; chroma_peak = 0; level1_peak = 0; level2_peak = 0; first_in = -1; cycle = 0; inputs = 0; end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_input.pixel_valid) begin if (first_in < 0) first_in = cycle; last_in = cycle; inputs++; end
    if (u_delay.luma_used > luma_peak) luma_peak = u_delay.luma_used;
    if (int'(u_delay.chroma_used) > chroma_peak && u_delay.chroma_used < 9'd400) chroma_peak = u_delay.chroma_used;
    if (u_coarse_store.level1_used > level1_peak) level1_peak = u_coarse_store.level1_used;
    if (u_coarse_store.level2_used > level2_peak) level2_peak = u_coarse_store.level2_used;
  end

  // Level-0 jobs in flight: the window read of the newest column and
  // whether the job ran in steady state
  typedef struct {
    int read;
    bit steady;
  } job_t;

  job_t jobs[$];
  int   read_times[$];
  int   newest_read, row_job, last_job, job_before;
  int   histogram[int];
  int   measured, shortest, longest, steady_jobs, steady_shortest, steady_longest;
  initial begin newest_read = -1; row_job = 0; last_job = -1000; job_before = -1000; measured = 0; shortest = 0; longest = 0; steady_jobs = 0; steady_shortest = 0; steady_longest = 0; end

  // A tail job shifts in no column, so its newest column is the one read
  // for the job before it
  always @(posedge clk) begin
    if (u_window.level0_request_accept) read_times.push_back(cycle);
    if (u_scheduler.level0_fire && u_scheduler.level0_fire_column) newest_read = read_times.pop_front();

    if (u_scheduler.level0_job) begin
      job_t job;
      row_job = u_scheduler.level0_step_first ? 0 : row_job + 1;
      job.read = newest_read;
      job.steady = u_scheduler.level0_fire_column && row_job >= 2
                   && cycle - last_job == SLOT && last_job - job_before == SLOT;
      jobs.push_back(job);
      job_before = last_job;
      last_job = cycle;
    end

    if (u_filter.result_valid && u_filter.result_tag == 2'd0) begin
      job_t job;
      int latency;
      job = jobs.pop_front();
      latency = cycle - job.read;
      if (measured == 0 || latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
      measured++;
      if (histogram.exists(latency)) histogram[latency]++; else histogram[latency] = 1;
      if (job.steady) begin
        if (steady_jobs == 0 || latency < steady_shortest) steady_shortest = latency;
        if (latency > steady_longest) steady_longest = latency;
        steady_jobs++;
      end
    end
  end

  // Histogram: every time up to 40 cycles, then ranges
  function automatic string histogram_line();
    string line;
    int    ranges[2][2] = '{'{41, 99}, '{100, 999}};
    int    beyond;
    line = "FILTER_LATENCY_HISTOGRAM";
    foreach (histogram[latency]) begin
      if (latency <= 40) line = {line, $sformatf(" %0d:%0d", latency, histogram[latency])};
    end
    foreach (ranges[r]) begin
      int count;
      count = 0;
      foreach (histogram[latency]) begin
        if (latency >= ranges[r][0] && latency <= ranges[r][1]) count += histogram[latency];
      end
      if (count > 0) line = {line, $sformatf(" %0d-%0d:%0d", ranges[r][0], ranges[r][1], count)};
    end
    beyond = 0;
    foreach (histogram[latency]) begin
      if (latency >= 1000) beyond += histogram[latency];
    end
    if (beyond > 0) line = {line, $sformatf(" 1000+:%0d", beyond)};
    return line;
  endfunction

  function automatic int most_common();
    int time_most, count_most;
    time_most = 0;
    count_most = 0;
    foreach (histogram[latency]) begin
      if (histogram[latency] > count_most) begin time_most = latency; count_most = histogram[latency]; end
    end
    return time_most;
  endfunction

  // The steady state is a job that shifts in a column of its own, from the
  // third job of its row on, and takes its slot SLOT cycles after the
  // level-0 job before it, which took its own SLOT cycles after the one
  // before. The window reads a column two jobs ahead, so those two slots
  // set when the column was read.
  final begin
    if (steady_jobs == 0) begin
      $display("FILTER_LATENCY steady none, bound 28, from window SRAM read to normalized sample (level-0 jobs %0d, none in steady state)", measured);
    end else begin
      $display("FILTER_LATENCY steady %0d cycles, bound 28, from window SRAM read to normalized sample (level-0 jobs %0d, in steady state %0d from %0d to %0d, most common %0d, shortest %0d, longest %0d)",
               steady_longest, measured, steady_jobs, steady_shortest, steady_longest, most_common(), shortest, longest);
    end
    $display("%s", histogram_line());
    $display("OCCUPANCY luma %0d/512 chroma %0d/256 level1 %0d/192 level2 %0d/64 inputs %0d span %0d",
             luma_peak, chroma_peak, level1_peak, level2_peak, inputs, last_in - first_in + 1);
  end
endmodule
bind cnr pipeline_occupancy u_pipeline_occupancy (.clk(clk));
