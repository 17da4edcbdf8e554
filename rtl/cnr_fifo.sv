module cnr_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int unsigned COUNT_BITS = $clog2(DEPTH) + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;

  // One-hot pointers and registered flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + COUNT_BITS'(1);
        empty <= 1'b0;
        full <= count == COUNT_BITS'(DEPTH - 1);
      end else if (pop && !push) begin
        count <= count - COUNT_BITS'(1);
        empty <= count == COUNT_BITS'(1);
        full <= 1'b0;
      end
    end
  end

  // The free entry at the write pointer takes push_data in every cycle, so
  // that push only moves the pointer
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (!full && write_select[k]) begin
        entries[k] <= push_data;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | ({WIDTH{read_select[k]}} & entries[k]);
    end
  end

endmodule
