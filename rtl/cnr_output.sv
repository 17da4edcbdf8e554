// Output stream. A counter walks the output frames in order; a beat is formed
// when its luma word is at the head of the luma delay and, at a chroma site,
// its R0 pair is ready. Beats pass a four-entry FIFO into the port register,
// so that a stalled sink never loses a beat that is already formed.
module cnr_output (
  input  logic                              clk,
  input  logic                              rst_n,
  input  cnr_pipeline_pkg::geometry_t [1:0] geometry,

  output logic                              luma_take,
  output logic                              luma_word_end,
  output logic [4:0]                        luma_offset,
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

  // Position of the next beat
  logic        parity;
  logic [12:0] row;
  logic [9:0]  column;
  logic        chroma_site;
  logic        row_last;
  logic        frame_last;
  logic        pair_end;
  logic [9:0]  width;
  logic [12:0] height;

  assign width = 10'(geometry[parity].width_div8) << 3;
  assign height = 13'(geometry[parity].height_div8) << 3;
  assign chroma_site = !row[0] && !column[0];
  assign row_last = column == width - 10'd1;
  assign frame_last = row_last && row == height - 13'd1;
  assign pair_end = row[0] && row_last;
  assign luma_word_end = luma_offset == 5'd24 || pair_end;

  // Beats in flight, so that the FIFO never overflows
  logic       fifo_push;
  logic       fifo_pop;
  logic       fifo_empty;
  logic       fifo_full;
  logic [33:0] fifo_head;
  logic [2:0] fifo_count;

  assign luma_take = luma_valid && (!chroma_site || chroma_valid) && fifo_count < 3'd3;
  assign chroma_pop = luma_take && chroma_site;
  assign fifo_push = luma_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      row <= '0;
      column <= '0;
      luma_offset <= '0;
      frames_done <= '0;
    end else if (luma_take) begin
      column <= row_last ? 10'd0 : column + 10'd1;
      luma_offset <= luma_word_end ? 5'd0 : luma_offset + 5'd1;
      if (row_last) begin
        row <= row + 13'd1;
      end
      if (frame_last) begin
        row <= '0;
        parity <= !parity;
        frames_done <= frames_done + 2'd1;
      end
    end
  end

  cnr_fifo #(.WIDTH(34), .DEPTH(4)) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data ({row == 13'd0 && column == 10'd0, row_last,
                 2'b00,
                 chroma_site ? chroma_v : 10'd0,
                 chroma_site ? chroma_u : 10'd0,
                 luma}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  // Port register
  logic port_valid;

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

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      m_axis_tuser <= fifo_head[33];
      m_axis_tlast <= fifo_head[32];
      m_axis_tdata <= fifo_head[31:0];
    end
  end

endmodule
