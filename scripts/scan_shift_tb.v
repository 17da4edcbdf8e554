// Scan shift through every chain of the cnr netlist, both clocks on the shift period
`timescale 1ns/1ps
module scan_shift_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [8:0] scan_in = 9'b0;
  wire [8:0] scan_out;
  integer cycles;
  integer seed;
  integer cycle;
  integer chain;

  cnr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (32'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Each cycle the outputs are read and the next inputs set at the falling
  // edge, so an output read in cycle k left scan_in in cycle k - length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("ERROR plusargs +cycles and +seed are needed");
      $finish;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      for (chain = 0; chain < 9; chain = chain + 1)
        scan_in[chain] = $random(seed);
      #1;
      $display("CYCLE %0d %b %b", cycle, scan_in, scan_out);
      #4;
      clk = 1'b1;
      ring_clk = 1'b1;
    end
    $display("DONE");
    $finish;
  end

endmodule
