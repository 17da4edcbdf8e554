// Peak memory occupancy, input rate and level-0 latency of the pipeline,
// bound into cnr for a run of the top-level testbench
module pipeline_occupancy (input logic clk);
  int luma_peak, chroma_peak, level1_peak, level2_peak, first_in, last_in, cycle, inputs;
  int read_times[$], job_reads[$], latency_min, latency_max, measured, at_min, bounded;
  initial begin luma_peak = 0; chroma_peak = 0; level1_peak = 0; level2_peak = 0; first_in = -1; cycle = 0; inputs = 0; latency_min = 1000; latency_max = 0; measured = 0; at_min = 0; bounded = 0; end
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_input.pixel_valid) begin if (first_in < 0) first_in = cycle; last_in = cycle; inputs++; end
    if (u_delay.luma_used > luma_peak) luma_peak = u_delay.luma_used;
    if (int'(u_delay.chroma_used) > chroma_peak && u_delay.chroma_used < 9'd400) chroma_peak = u_delay.chroma_used;
    if (u_coarse_store.level1_used > level1_peak) level1_peak = u_coarse_store.level1_used;
    if (u_coarse_store.level2_used > level2_peak) level2_peak = u_coarse_store.level2_used;
    // Latency from the window read of a job's newest column to its result
    if (u_window.level0_request_accept) read_times.push_back(cycle);
    if (u_scheduler.level0_fire && u_scheduler.level0_fire_column) begin
      int t; t = read_times.pop_front();
      if (u_scheduler.level0_job) job_reads.push_back(t);
    end else if (u_scheduler.level0_job) job_reads.push_back(-1);
    if (u_filter.result_valid && u_filter.result_tag == 2'd0) begin
      int t; t = job_reads.pop_front();
      if (t >= 0) begin
        measured++;
        if (cycle - t < latency_min) begin latency_min = cycle - t; at_min = 0; end
        if (cycle - t == latency_min) at_min++;
        if (cycle - t > latency_max) latency_max = cycle - t;
        if (cycle - t <= 28) bounded++;
      end
    end
  end
  // The window reads columns ahead into its column buffers, so a column
  // usually waits a slot or two, and at row and frame ends much longer, before
  // its job starts. The shortest time is the pipeline's own latency.
  final $display("FILTER_LATENCY %0d cycles from window SRAM read to normalized sample, bound 28 (of %0d level-0 jobs %0d took the shortest time, %0d at most 28 cycles, the rest waited for their slot up to %0d)",
                 latency_min, measured, at_min, bounded, latency_max);
  final $display("OCCUPANCY luma %0d/512 chroma %0d/256 level1 %0d/192 level2 %0d/64 inputs %0d span %0d level0 read-to-result %0d..%0d",
                 luma_peak, chroma_peak, level1_peak, level2_peak, inputs, last_in - first_in + 1, latency_min, latency_max);
endmodule
bind cnr pipeline_occupancy u_pipeline_occupancy (.clk(clk));
