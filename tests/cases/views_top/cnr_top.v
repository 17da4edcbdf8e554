// One cnr as a top level instantiates it, for reading its hand-off views back
module cnr_top (
  input         clk,
  input         rst_n,
  input         s_axis_tvalid,
  output        s_axis_tready,
  input  [31:0] s_axis_tdata,
  input         s_axis_tuser,
  input         s_axis_tlast,
  output        m_axis_tvalid,
  input         m_axis_tready,
  output [31:0] m_axis_tdata,
  output        m_axis_tuser,
  output        m_axis_tlast,
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in_valid,
  input  [31:0] ring_in_data,
  output        ring_out_valid,
  output [31:0] ring_out_data,
  input         scan_en,
  input         scan_mode,
  input  [8:0]  scan_in,
  output [8:0]  scan_out
);

  cnr u_cnr (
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

endmodule
