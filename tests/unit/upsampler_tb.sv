// Unit testbench of cnr_upsampler against the reference model's vectors
`timescale 1ns / 1ps

module upsampler_tb;

  localparam int unsigned TAG_BITS = 8;
  localparam int unsigned MAX_BLOCKS = 64;
  localparam int unsigned MAX_JOBS = 32768;
  localparam int unsigned TABLE_BITS = $bits(cnr_pkg::cnr_tables_t);
  localparam int unsigned JOB_BITS = 184;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Vectors
  logic [TABLE_BITS-1:0] table_memory [2*MAX_BLOCKS];
  logic [JOB_BITS-1:0]   job_memory [MAX_JOBS];
  string                 vectors;

  // Design under test
  logic                        job_valid = 1'b0;
  logic                        job_level;
  logic                        job_parity;
  logic                        job_row_odd;
  logic                        job_col_odd;
  logic [9:0]                  fine_luma;
  logic [9:0]                  fine_u;
  logic [9:0]                  fine_v;
  logic [3:0][9:0]             support_luma;
  logic [3:0][9:0]             support_u;
  logic [3:0][9:0]             support_v;
  logic [TAG_BITS-1:0]         job_tag;
  cnr_pkg::cnr_tables_t        tables_even;
  cnr_pkg::cnr_tables_t        tables_odd;
  logic                        result_valid;
  logic [9:0]                  result_u;
  logic [9:0]                  result_v;
  logic [TAG_BITS-1:0]         result_tag;

  cnr_upsampler #(
    .TAG_BITS(TAG_BITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_level(job_level),
    .job_parity(job_parity),
    .job_row_odd(job_row_odd),
    .job_col_odd(job_col_odd),
    .fine_luma(fine_luma),
    .fine_u(fine_u),
    .fine_v(fine_v),
    .support_luma(support_luma),
    .support_u(support_u),
    .support_v(support_v),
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
    job_level <= 1'($urandom);
    job_parity <= 1'($urandom);
    job_row_odd <= 1'($urandom);
    job_col_odd <= 1'($urandom);
    fine_luma <= 10'($urandom);
    fine_u <= 10'($urandom);
    fine_v <= 10'($urandom);
    support_luma <= 40'({$urandom, $urandom});
    support_u <= 40'({$urandom, $urandom});
    support_v <= 40'({$urandom, $urandom});
    job_tag <= TAG_BITS'($urandom);
  endtask

  task automatic send_job(int unsigned index);
    logic [JOB_BITS-1:0] line;
    expected_t           want;
    line = job_memory[index];
    job_valid <= 1'b1;
    job_level <= line[173];
    job_parity <= line[172];
    job_row_odd <= line[171];
    job_col_odd <= line[170];
    fine_luma <= line[169:160];
    fine_u <= line[159:150];
    fine_v <= line[149:140];
    support_luma <= line[139:100];
    support_u <= line[99:60];
    support_v <= line[59:20];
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
    $readmemh({vectors, "/upsampler_tables.hex"}, table_memory);
    $readmemh({vectors, "/upsampler_jobs.hex"}, job_memory);
    jobs = 0;
    while (jobs < MAX_JOBS && job_memory[jobs][182]) begin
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
      if (job_memory[index][181:174] != 8'(block)) begin
        wait_cycles(dut.LATENCY + 2);
        block = job_memory[index][181:174];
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
    if (dut.LATENCY != cnr_pkg::UPSAMPLER_LATENCY) begin
      $display("ERROR UPSAMPLER_LATENCY %0d differs from LATENCY %0d", cnr_pkg::UPSAMPLER_LATENCY, dut.LATENCY);
      errors++;
    end
    $display("%0d jobs, %0d results checked", jobs, checked);
    $display("UPSAMPLER_LATENCY %0d cycles (job to result)", latency_seen);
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
