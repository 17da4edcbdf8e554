// Column machine of one window stream. A column request reads four stored
// rows of one column, adds the inserted row, writes the four newest rows back
// and leaves the five rows, mirrored for the pass's centre row, in
// next_column until the scheduler fires the step. Reads and writes alternate,
// so a step can complete every two cycles when the memory port is free.
module cnr_window_column (
  input  logic              clk,
  input  logic              rst_n,

  // Request from the scheduler
  input  logic              request_valid,
  input  logic [7:0]        request_address,
  input  logic              request_insert,
  input  logic [3:0]        request_mirror,
  output logic              request_accept,

  // Inserted sample, taken with the read
  input  logic              insert_valid,
  input  logic [29:0]       insert_sample,
  output logic              insert_take,

  // Memory port, granted when no higher-priority user needs it
  input  logic              port_free,
  output logic              port_enable,
  output logic              port_write,
  output logic [7:0]        port_address,
  output logic [127:0]      port_write_data,
  input  logic [127:0]      port_read_data,

  // Formed column
  input  logic              fire,
  output logic              column_valid,
  output logic [4:0][29:0]  next_column,

  // Unmirrored rows of the column, for the level-2 averages
  output logic              formed,
  output logic [29:0]       formed_above,
  output logic [29:0]       formed_insert
);

  logic              read_pending;
  logic              read_valid;
  logic [7:0]        read_address;
  logic [3:0]        read_mirror;
  logic [29:0]       read_insert;
  logic [3:0][29:0]  read_rows;
  logic              write_pending;
  logic [7:0]        write_address;
  logic [3:0][29:0]  write_rows;
  logic              form;
  logic [4:0][29:0]  rows;

  // A read is started only when the column can move on to next_column
  assign form = read_valid && (!column_valid || fire) && (!write_pending || port_free);
  assign request_accept = request_valid && port_free && !read_pending && (!read_valid || form)
                          && !write_pending && (!request_insert || insert_valid);
  assign insert_take = request_accept && request_insert;
  assign formed = form;
  assign formed_above = read_rows[3];
  assign formed_insert = read_insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      write_pending <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      read_pending <= request_accept;
      if (read_pending) begin
        read_valid <= 1'b1;
      end else if (form) begin
        read_valid <= 1'b0;
      end
      if (form) begin
        write_pending <= 1'b1;
      end else if (port_free) begin
        write_pending <= 1'b0;
      end
      if (form) begin
        column_valid <= 1'b1;
      end else if (fire) begin
        column_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      read_address <= request_address;
      read_mirror <= request_mirror;
      read_insert <= request_insert ? insert_sample : 30'd0;
    end
    if (read_pending) begin
      read_rows <= port_read_data[119:0];
    end
    if (form) begin
      write_address <= read_address;
      write_rows <= {read_insert, read_rows[3], read_rows[2], read_rows[1]};
      next_column <= rows;
    end
  end

  // Mirror without repeating the edge row: bit 0 centre row 0, bit 1 row 1,
  // bit 2 row N-2, bit 3 row N-1
  always_comb begin
    rows = {read_insert, read_rows[3], read_rows[2], read_rows[1], read_rows[0]};
    if (read_mirror[0]) begin
      rows[0] = rows[4];
      rows[1] = rows[3];
    end
    if (read_mirror[1]) begin
      rows[0] = rows[2];
    end
    if (read_mirror[2]) begin
      rows[4] = rows[2];
    end
    if (read_mirror[3]) begin
      rows[3] = rows[1];
      rows[4] = rows[0];
    end
  end

  // Port: the write-back first
  always_comb begin
    port_enable = write_pending || request_accept;
    port_write = write_pending;
    port_address = write_pending ? write_address : request_address;
    port_write_data = {8'd0, write_rows};
  end

endmodule
