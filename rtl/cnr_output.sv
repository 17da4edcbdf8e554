// Output stream. A counter walks the output frames in order, and a beat is
// formed when its luma pixel is at the head of the luma delay and, at a
// chroma site, its R0 pair is ready. Beats pass a two-entry FIFO into the
// port register, so that a stalled sink never loses a beat already formed.
module cnr_output (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,

  output logic                              luma_take,
  input  logic                              luma_valid,
  input  logic [9:0]                        luma,
  output logic                              chroma_pop,
  output logic [1:0]                        frames_done,
  input  logic                              chroma_valid,
  input  logic [9:0]                        chroma_u,
  input  logic [9:0]                        chroma_v,

  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic [31:0]                       m_axis_tdata,
  output logic                              m_axis_tuser,
  output logic                              m_axis_tlast
);

  // Frame constants of both copies, registered. A copy is loaded long before
  // its frame reaches the output.
  logic [1:0][9:0]  second_last_column;
  logic [1:0][12:0] second_last_row;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      second_last_column[p] <= (10'(geometry[p].width_div8) << 3) - 10'd2;
      second_last_row[p] <= (13'(geometry[p].height_div8) << 3) - 13'd2;
    end
  end

  // Position of the next beat, with its flags registered
  logic        parity;
  logic [12:0] row;
  logic [9:0]  column;
  logic        chroma_site;
  logic        frame_first;
  logic        row_last;
  logic        row_in_last;
  logic        frame_last;

  assign frame_last = row_last && row_in_last;

  // Beats
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_empty;
  logic        fifo_full;
  logic [33:0] fifo_head;

  assign luma_take = luma_valid && (!chroma_site || chroma_valid) && !fifo_full;
  assign chroma_pop = luma_take && chroma_site;
  assign fifo_push = luma_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      row <= '0;
      column <= '0;
      chroma_site <= 1'b1;
      frame_first <= 1'b1;
      row_last <= 1'b0;
      row_in_last <= 1'b0;
      frames_done <= '0;
    end else if (luma_take) begin
      column <= row_last ? 10'd0 : column + 10'd1;
      row_last <= !row_last && column == second_last_column[parity];
      chroma_site <= row_last ? row[0] : !row[0] && column[0];
      frame_first <= frame_last;
      if (row_last) begin
        row <= row + 13'd1;
        row_in_last <= row == second_last_row[parity];
      end
      if (frame_last) begin
        row <= '0;
        row_in_last <= 1'b0;
        parity <= !parity;
        frames_done <= frames_done + 2'd1;
      end
    end
  end

  cnr_fifo #(.WIDTH(34), .DEPTH(2)) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data ({frame_first, row_last,
                 2'b00,
                 chroma_site ? chroma_v : 10'd0,
                 chroma_site ? chroma_u : 10'd0,
                 luma}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .head      (fifo_head),
    .count     ()
  );

  // Port register
  logic port_valid;
  logic port_clock;

  assign fifo_pop = !fifo_empty && (!port_valid || m_axis_tready);
  assign m_axis_tvalid = port_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (fifo_pop) begin
      port_valid <= 1'b1;
    end else if (m_axis_tready) begin
      port_valid <= 1'b0;
    end
  end

  cnr_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  // TUSER and TLAST are reset, so that no control output is unknown while
  // no beat has left yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (fifo_pop) begin
      m_axis_tuser <= fifo_head[33];
      m_axis_tlast <= fifo_head[32];
    end
  end

  always_ff @(posedge port_clock) begin
    m_axis_tdata <= fifo_head[31:0];
  end

endmodule
