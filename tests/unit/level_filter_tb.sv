// Unit testbench of cnr_level_filter against the reference model's vectors
`timescale 1ns / 1ps

module level_filter_tb;

  parameter int unsigned LANES = cnr_pkg::LANES;

  localparam int unsigned TAG_BITS = 8;
  localparam int unsigned SLOT = (25 + LANES - 1) / LANES;
  // In steady state the window spends 5 cycles from its SRAM read to the
  // job, and tests/unit/run_pipeline_occupancy.sh checks the sum against the
  // 28 cycles that the specification allows, so the filter alone is held to
  // the other 23.
  localparam int unsigned LATENCY_BOUND = 23;
  localparam int unsigned MAX_BLOCKS = 64;
  localparam int unsigned MAX_JOBS = 32768;
  localparam int unsigned TABLE_BITS = $bits(cnr_pkg::cnr_tables_t);
  localparam int unsigned JOB_BITS = 784;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Vectors
  logic [TABLE_BITS-1:0] table_memory [2*MAX_BLOCKS];
  logic [JOB_BITS-1:0]   job_memory [MAX_JOBS];
  string                 vectors;

  // Design under test
  logic                        job_valid = 1'b0;
  logic [1:0]                  job_level;
  logic                        job_parity;
  logic [24:0][29:0]           job_window;
  logic [TAG_BITS-1:0]         job_tag;
  cnr_pkg::cnr_tables_t        tables_even;
  cnr_pkg::cnr_tables_t        tables_odd;
  logic                        result_valid;
  logic [9:0]                  result_u;
  logic [9:0]                  result_v;
  logic [TAG_BITS-1:0]         result_tag;

  cnr_level_filter #(
    .LANES(LANES),
    .TAG_BITS(TAG_BITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_level(job_level),
    .job_parity(job_parity),
    .job_window(job_window),
    .job_tag(job_tag),
    .tables_even(tables_even),
    .tables_odd(tables_odd),
    .result_valid(result_valid),
    .result_u(result_u),
    .result_v(result_v),
    .result_tag(result_tag)
  );

  // Expected results in job order
  typedef struct packed {
    int unsigned index;
    int unsigned cycle;
    logic [9:0]  u;
    logic [9:0]  v;
  } expected_t;

  expected_t   expected [$];
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checked = 0;
  int unsigned latency_seen = 0;
  bit          latency_mismatch = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A result may still leave in the first cycle of a reset, never later
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && result_valid && reset_cycles > 0) begin
      $display("ERROR cycle %0d: result_valid during reset", cycle);
      errors++;
    end
    if (rst_n && result_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: result without a job", cycle);
        errors++;
      end else begin
        expected_t want;
        want = expected.pop_front();
        checked++;
        if (latency_seen == 0) begin
          latency_seen = cycle - want.cycle;
        end
        if (cycle - want.cycle != latency_seen) begin
          latency_mismatch = 1'b1;
        end
        if (result_u !== want.u || result_v !== want.v || result_tag !== TAG_BITS'(want.index)) begin
          if (errors < 20) begin
            $display("ERROR job %0d: u %0d v %0d tag %0d, expected u %0d v %0d tag %0d", want.index,
                     result_u, result_v, result_tag, want.u, want.v, TAG_BITS'(want.index));
          end
          errors++;
        end
      end
    end
  end

  // Inputs other than job_valid are scrambled between jobs
  task automatic scramble();
    job_level <= 2'($urandom);
    job_parity <= 1'($urandom);
    job_tag <= TAG_BITS'($urandom);
    for (int tap = 0; tap < 25; tap++) begin
      job_window[tap] <= 30'($urandom);
    end
  endtask

  task automatic send_job(int unsigned index);
    logic [JOB_BITS-1:0] line;
    expected_t           want;
    line = job_memory[index];
    job_valid <= 1'b1;
    job_level <= line[772:771];
    job_parity <= line[770];
    job_window <= line[769:20];
    job_tag <= TAG_BITS'(index);
    want.index = index;
    want.cycle = cycle;
    want.u = line[19:10];
    want.v = line[9:0];
    expected.push_back(want);
    @(posedge clk);
    job_valid <= 1'b0;
    scramble();
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_pipeline(int unsigned length);
    rst_n <= 1'b0;
    wait_cycles(length);
    expected.delete();
    rst_n <= 1'b1;
  endtask

  int unsigned jobs;
  int unsigned block;
  int unsigned reset_job;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/datapath";
    end
    for (int i = 0; i < MAX_JOBS; i++) begin
      job_memory[i] = '0;
    end
    $readmemh({vectors, "/filter_tables.hex"}, table_memory);
    $readmemh({vectors, "/filter_jobs.hex"}, job_memory);
    jobs = 0;
    while (jobs < MAX_JOBS && job_memory[jobs][781]) begin
      jobs++;
    end
    if (jobs == 0) begin
      $display("BENCH FAIL no vectors in %s", vectors);
      $finish;
    end
    reset_job = jobs / 2;

    scramble();
    wait_cycles(4);
    @(posedge clk);
    rst_n <= 1'b1;

    block = MAX_BLOCKS;
    for (int unsigned index = 0; index < jobs; index++) begin
      // New tables only once the pipeline is empty
      if (job_memory[index][780:773] != 8'(block)) begin
        wait_cycles(dut.LATENCY + 2);
        block = job_memory[index][780:773];
        tables_even <= table_memory[2*block];
        tables_odd <= table_memory[2*block+1];
        @(posedge clk);
      end

      // Reset with jobs in flight, then a job in the first cycle after it
      if (index == reset_job) begin
        wait_cycles(5);
        reset_pipeline(3);
      end else if ($urandom_range(3) == 0) begin
        wait_cycles($urandom_range(4));
      end

      send_job(index);
      wait_cycles(SLOT - 1);
      if (index == reset_job + 3) begin
        wait_cycles(5);
        reset_pipeline(1);
      end
    end

    wait_cycles(dut.LATENCY + 4);

    if (expected.size() != 0) begin
      $display("ERROR %0d results missing", expected.size());
      errors++;
    end
    if (latency_mismatch || latency_seen != dut.LATENCY) begin
      $display("ERROR latency varies or differs from LATENCY %0d", dut.LATENCY);
      errors++;
    end
    if (LANES == cnr_pkg::LANES && dut.LATENCY != cnr_pkg::FILTER_LATENCY) begin
      $display("ERROR FILTER_LATENCY %0d differs from LATENCY %0d", cnr_pkg::FILTER_LATENCY, dut.LATENCY);
      errors++;
    end
    $display("LANES %0d, %0d jobs, %0d results checked", LANES, jobs, checked);
    $display("FILTER_LATENCY %0d cycles from job to result, bound %0d", latency_seen, LATENCY_BOUND);
    if (latency_seen > LATENCY_BOUND) begin
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
