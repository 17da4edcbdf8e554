// Four-state reset of the cnr netlist: every control output known after release
`timescale 1ps/1ps
module reset_sim_tb;

  localparam integer CLK_HIGH = 470;
  localparam integer CLK_LOW = 471;
  localparam integer RING_HALF = 5000;
  localparam integer PIXEL_RELEASE = 40200;
  localparam integer RING_RELEASE = 43300;
  localparam integer WIDTH = 64;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg [31:0] s_axis_tdata = 32'b0;
  reg s_axis_tuser = 1'b0;
  reg s_axis_tlast = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [31:0] ring_in_data = 32'b0;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [31:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [8:0] scan_out;

  cnr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  // Clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #RING_HALF ring_clk = ~ring_clk;

  // Resets
  initial begin
    #PIXEL_RELEASE rst_n = 1'b1;
  end

  initial begin
    #RING_RELEASE ring_rst_n = 1'b1;
  end

  // Pixel stream from the first cycle after release, TUSER on the first beat
  // and TLAST on every 64th. Ready is read at the falling edge, where it
  // holds the value that the next rising edge sees.
  integer beats = 0;
  reg ready_seen = 1'b0;
  always @(negedge clk)
    ready_seen <= s_axis_tready === 1'b1;

  always @(posedge clk) begin
    if (s_axis_tvalid && ready_seen)
      beats = beats + 1;
    if (rst_n) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {2'b0, 10'd512 + beats[9:0], 10'd512 - beats[9:0], beats[9:0] * 10'd7};
      s_axis_tuser <= beats == 0;
      s_axis_tlast <= beats % WIDTH == WIDTH - 1;
    end
  end

  // Ring: a width write, a commit, a status read and a beat for the next node
  reg [31:0] ring_beats [0:3];
  integer ring_sent = 0;
  initial begin
    ring_beats[0] = {1'b0, 1'b1, 2'd0, 2'd0, 10'h07C, 16'd64};
    ring_beats[1] = {1'b0, 1'b1, 2'd0, 2'd0, 10'h080, 16'd1};
    ring_beats[2] = {1'b0, 1'b0, 2'd0, 2'd0, 10'h081, 16'd0};
    ring_beats[3] = {1'b0, 1'b0, 2'd1, 2'd0, 10'h081, 16'd0};
  end

  // The node takes beats from the second ring_clk edge after release
  integer ring_edges = 0;
  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;
    if (ring_rst_n)
      ring_edges = ring_edges + 1;
    if (ring_edges >= 2 && ring_sent < 4) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_beats[ring_sent];
      ring_sent <= ring_sent + 1;
    end
  end

  // Control outputs are read just before each rising edge of their clock and
  // at its falling edge. For each output we count reads after release, the
  // unknown and high ones among them, and keep the last time it was unknown.
  integer unknown [0:4];
  integer high [0:4];
  integer reads [0:4];
  integer last_unknown [0:4];
  integer slot;
  initial begin
    for (slot = 0; slot < 5; slot = slot + 1) begin
      unknown[slot] = 0;
      high[slot] = 0;
      reads[slot] = 0;
      last_unknown[slot] = -1;
    end
  end

  task automatic read_output(input integer index, input value, input released);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        last_unknown[index] = $time;
        if (released)
          unknown[index] = unknown[index] + 1;
      end
      if (released) begin
        reads[index] = reads[index] + 1;
        high[index] = high[index] + (value === 1'b1);
      end
    end
  endtask

  task automatic read_pixel_outputs;
    begin
      read_output(0, s_axis_tready, rst_n);
      read_output(1, m_axis_tvalid, rst_n);
      read_output(2, m_axis_tuser, rst_n);
      read_output(3, m_axis_tlast, rst_n);
    end
  endtask

  always @(negedge clk) begin
    read_pixel_outputs;
    #(CLK_LOW - 1) read_pixel_outputs;
  end

  always @(negedge ring_clk) begin
    read_output(4, ring_out_valid, ring_rst_n);
    #(RING_HALF - 1) read_output(4, ring_out_valid, ring_rst_n);
  end

  // Report
  integer cycles;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR plusarg +cycles is needed");
      $finish;
    end
    #PIXEL_RELEASE;
    repeat (cycles) @(posedge clk);
    $display("OUTPUT s_axis_tready %0d %0d %0d %0d", reads[0], unknown[0], high[0], last_unknown[0]);
    $display("OUTPUT m_axis_tvalid %0d %0d %0d %0d", reads[1], unknown[1], high[1], last_unknown[1]);
    $display("OUTPUT m_axis_tuser %0d %0d %0d %0d", reads[2], unknown[2], high[2], last_unknown[2]);
    $display("OUTPUT m_axis_tlast %0d %0d %0d %0d", reads[3], unknown[3], high[3], last_unknown[3]);
    $display("OUTPUT ring_out_valid %0d %0d %0d %0d", reads[4], unknown[4], high[4], last_unknown[4]);
    $display("TRAFFIC %0d pixel beats taken, %0d ring beats sent", beats, ring_sent);
    $display("DONE at %0d ps", $time);
    $finish;
  end

endmodule
