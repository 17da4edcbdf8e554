// Input stream unit. A beat passes a port register, a counting stage and an
// output register. A frame starts only at a beat with TUSER, and beats
// between frames without it are discarded. Inside a frame the count against
// the geometry of the frame's own table copy decides the framing, and TUSER
// and TLAST are only compared with it. frame_start leaves the counting stage,
// one cycle ahead of the pixel.
module cnr_input (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [31:0]          s_axis_tdata,
  input  logic                 s_axis_tuser,
  input  logic                 s_axis_tlast,

  input  logic                 input_hold,
  input  cnr_pkg::cnr_tables_t tables_even,
  input  cnr_pkg::cnr_tables_t tables_odd,

  output logic                 pixel_valid,
  output logic [9:0]           pixel_y,
  output logic [9:0]           pixel_u,
  output logic [9:0]           pixel_v,
  output logic [11:0]          pixel_row,
  output logic [8:0]           pixel_col,
  output logic                 pixel_parity,
  output logic                 pixel_frame_start,
  output logic                 pixel_row_last,
  output logic                 pixel_frame_last,

  output logic                 frame_start,
  output logic                 frame_parity,
  output logic                 framing_mismatch
);


  // Port registers
  logic        ready;
  logic        port_valid;
  logic [29:0] port_data;
  logic        port_user;
  logic        port_last;

  assign s_axis_tready = ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      port_valid <= 1'b0;
    end else begin
      ready <= !input_hold;
      port_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata[29:0];
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  // Geometry of the frame being counted
  // The copy of a new frame is loaded only at the end of its first beat's
  // counting cycle, and this register lags one more cycle. Neither matters,
  // because the last column is at least 63 and every copy holds a legal
  // geometry.
  logic [5:0] last_col_div8;
  logic [8:0] last_row_div8;

  // Position of the next beat
  logic [8:0]  next_col;
  logic [11:0] next_row;
  logic        next_first;
  logic        next_parity;

  always_ff @(posedge clk) begin
    if (next_parity) begin
      last_col_div8 <= 6'(tables_odd.width_div8 - 7'd1);
      last_row_div8 <= 9'(tables_odd.height_div8 - 10'd1);
    end else begin
      last_col_div8 <= 6'(tables_even.width_div8 - 7'd1);
      last_row_div8 <= 9'(tables_even.height_div8 - 10'd1);
    end
  end

  // Counting
  logic row_last;
  logic frame_last;
  logic mismatch;
  logic take;

  assign row_last = (next_col[8:3] == last_col_div8) && (next_col[2:0] == 3'd7);
  assign frame_last = row_last && (next_row[11:3] == last_row_div8) && (next_row[2:0] == 3'd7);
  assign mismatch = (port_user != next_first) || (port_last != row_last);
  assign take = port_valid && (port_user || !next_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_col <= 9'd0;
      next_row <= 12'd0;
      next_first <= 1'b1;
      next_parity <= 1'b0;
    end else if (take) begin
      next_first <= frame_last;
      if (row_last) begin
        next_col <= 9'd0;
      end else begin
        next_col <= next_col + 9'd1;
      end
      if (frame_last) begin
        next_row <= 12'd0;
        next_parity <= !next_parity;
      end else if (row_last) begin
        next_row <= next_row + 12'd1;
      end
    end
  end

  // Counted beat
  logic        counted_valid;
  logic [29:0] counted_data;
  logic [11:0] counted_row;
  logic [8:0]  counted_col;
  logic        counted_parity;
  logic        counted_first;
  logic        counted_row_last;
  logic        counted_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      frame_start <= 1'b0;
      framing_mismatch <= 1'b0;
    end else begin
      counted_valid <= take;
      frame_start <= take && next_first;
      framing_mismatch <= take && mismatch;
    end
  end

  always_ff @(posedge clk) begin
    counted_data <= port_data;
    counted_row <= next_row;
    counted_col <= next_col;
    counted_parity <= next_parity;
    counted_first <= next_first;
    counted_row_last <= row_last;
    counted_frame_last <= frame_last;
    frame_parity <= next_parity;
  end

  // Pixel output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= counted_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_y <= counted_data[9:0];
    pixel_u <= counted_data[19:10];
    pixel_v <= counted_data[29:20];
    pixel_row <= counted_row;
    pixel_col <= counted_col;
    pixel_parity <= counted_parity;
    pixel_frame_start <= counted_first;
    pixel_row_last <= counted_row_last;
    pixel_frame_last <= counted_frame_last;
  end

endmodule
