// Column machine of one window stream. A column request reads four stored
// rows of one column into one of two column buffers, where the inserted row
// joins them. The buffer writes the four newest rows back and offers the
// five rows, mirrored for the pass's centre row, to the window registers
// until the scheduler shifts them in. Reads and write-backs share the
// memory port, so a column can complete every two cycles when it is free.
module cnr_window_column (
  input  logic              clk,
  input  logic              rst_n,

  // Request from the sequencer, held until the cycle after the accept
  input  logic              request_valid,
  input  logic [7:0]        request_address,
  input  logic              request_insert,
  input  logic [3:0]        request_mirror,
  input  logic              request_generate,
  input  logic              request_last,
  output logic              request_accept,

  // Inserted sample, taken in the cycle after the accept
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

  // Column for the window registers, shifted in at the end of a cycle with shift
  input  logic              shift,
  output logic              column_valid,
  output logic              next_column_valid,
  output logic [4:0][29:0]  column,

  // Unmirrored rows of a column in the cycle after its write-back, for the
  // level-2 averages of columns that carry request_generate: left and
  // right mark an even and an odd column
  output logic              written_left,
  output logic              written_right,
  output logic [29:0]       written_above,
  output logic [29:0]       written_insert,
  output logic              written_last,
  output logic [7:0]        written_address
);

  // Buffer b holds a column from its accept until it has been shifted in
  // and written back
  logic [1:0][3:0][29:0] rows;
  logic [1:0][29:0]      inserted;
  logic [1:0][3:0]       mirror;
  logic [1:0][7:0]       address;
  logic [1:0]            generate_flag;
  logic [1:0]            last_flag;
  logic [1:0]            held;
  logic [1:0]            ready;
  logic [1:0]            dirty;
  logic [1:0]            capture;
  logic                  fill_pointer;
  logic                  shift_pointer;
  logic                  write_pointer;
  logic                  write_back;

  logic                  inserted_pending;
  logic [3:0]            head_mirror;
  logic                  shift_next;

  // A read needs the buffer to fill to be written back and shifted in.
  // It waits for the cycle after the shift, although its data would only
  // arrive at the end of the next, because a read in the cycle of the
  // shift keeps a column a slot longer in its buffer than the filter
  // latency allows. The read goes first, and the write-back takes the
  // cycle after it, when the request is being reloaded.
  logic shifting;
  logic read_wanted;

  assign shifting = shift && column_valid;
  assign read_wanted = request_valid && !dirty[fill_pointer] && !held[fill_pointer]
                       && (!request_insert || insert_valid);
  assign request_accept = read_wanted && port_free;
  assign write_back = dirty[write_pointer] && port_free && !read_wanted;

  assign shift_next = shift_pointer ^ shifting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      ready <= '0;
      dirty <= '0;
      capture <= '0;
      fill_pointer <= 1'b0;
      shift_pointer <= 1'b0;
      write_pointer <= 1'b0;
      inserted_pending <= 1'b0;
      insert_take <= 1'b0;
    end else begin
      insert_take <= request_accept && request_insert;
      capture <= '0;
      if (shifting) begin
        held[shift_pointer] <= 1'b0;
        ready[shift_pointer] <= 1'b0;
        shift_pointer <= !shift_pointer;
      end
      if (request_accept) begin
        capture[fill_pointer] <= 1'b1;
        held[fill_pointer] <= 1'b1;
        fill_pointer <= !fill_pointer;
        inserted_pending <= request_insert;
      end
      for (int b = 0; b < 2; b++) begin
        if (capture[b]) begin
          ready[b] <= 1'b1;
          dirty[b] <= 1'b1;
        end
      end
      if (write_back) begin
        dirty[write_pointer] <= 1'b0;
        write_pointer <= !write_pointer;
      end
    end
  end

  // The request and the inserted sample are still there in the cycle of
  // the read data
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (capture[b]) begin
        rows[b] <= port_read_data[119:0];
        inserted[b] <= inserted_pending ? insert_sample : 30'd0;
        mirror[b] <= request_mirror;
        address[b] <= request_address;
        generate_flag[b] <= request_generate;
        last_flag[b] <= request_last;
      end
    end
  end

  // Mirror without repeating the edge row: bit 0 centre row 0, bit 1 row 1,
  // bit 2 row N-2, bit 3 row N-1. The head buffer's mirror has a register
  // of its own, because it selects among all 150 bits.
  logic [4:0][29:0] head_rows;

  always_ff @(posedge clk) begin
    head_mirror <= capture[shift_next] ? request_mirror : mirror[shift_next];
  end

  // Each row of the head buffer's select has a copy of the shift pointer
  logic [4:0] head_pointer;

  for (genvar r = 0; r < 5; r++) begin : g_head_pointer
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_pointer[r] <= 1'b0;
      end else begin
        head_pointer[r] <= shift_next;
      end
    end
  end

  assign column_valid = ready[shift_pointer];
  assign next_column_valid = ready[!shift_pointer];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      head_rows[r] = rows[head_pointer[r]][r];
    end
    head_rows[4] = inserted[head_pointer[4]];
  end

  always_comb begin
    column = head_rows;
    if (head_mirror[0]) begin
      column[0] = head_rows[4];
      column[1] = head_rows[3];
    end
    if (head_mirror[1]) begin
      column[0] = head_rows[2];
    end
    if (head_mirror[2]) begin
      column[4] = head_rows[2];
    end
    if (head_mirror[3]) begin
      column[3] = head_rows[1];
      column[4] = head_rows[0];
    end
  end

  // Port; the address does not wait for port_free, because a user of higher
  // priority takes the port then. The write data have a copy of the write
  // pointer of their own.
  logic data_pointer;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pointer <= 1'b0;
    end else begin
      data_pointer <= write_pointer ^ write_back;
    end
  end

  assign port_enable = write_back || request_accept;
  assign port_write = write_back;
  assign port_address = dirty[write_pointer] && !read_wanted ? address[write_pointer] : request_address;
  assign port_write_data = {8'd0, inserted[data_pointer], rows[data_pointer][3:1]};

  // A written buffer keeps its data for at least a cycle, because a refill
  // only captures two cycles after its accept
  logic written_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_left <= 1'b0;
      written_right <= 1'b0;
    end else begin
      written_left <= write_back && generate_flag[write_pointer] && !address[write_pointer][0];
      written_right <= write_back && generate_flag[write_pointer] && address[write_pointer][0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      written_buffer <= write_pointer;
      written_last <= last_flag[write_pointer];
      written_address <= address[write_pointer];
    end
  end

  assign written_above = rows[written_buffer][3];
  assign written_insert = inserted[written_buffer];

endmodule
