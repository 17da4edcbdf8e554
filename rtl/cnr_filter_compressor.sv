// Carry-save reduction of ROWS operands to a sum and a carry row with layers
// of full adders, leaving the final carry-propagate add to the caller. The
// rows must be unsigned and their total must fit in WIDTH bits.
module cnr_filter_compressor #(
  parameter int unsigned ROWS = 3,
  parameter int unsigned WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a layer
  function automatic int unsigned rows_after(int unsigned rows);
    return rows - rows / 3;
  endfunction

  function automatic int unsigned layer_count(int unsigned rows);
    int unsigned layers;
    layers = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      layers++;
    end
    return layers;
  endfunction

  function automatic int unsigned rows_at(int unsigned rows, int unsigned layer);
    for (int unsigned i = 0; i < layer; i++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  localparam int unsigned LAYERS = layer_count(ROWS);

  // Full-adder layers
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam int unsigned IN_ROWS = rows_at(ROWS, layer);
    localparam int unsigned OUT_ROWS = rows_after(IN_ROWS);
    localparam int unsigned TRIPLES = IN_ROWS / 3;

    logic [IN_ROWS-1:0][WIDTH-1:0]  in_rows;
    logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows;

    if (layer == 0) begin : g_first
      assign in_rows = operands;
    end else begin : g_next
      assign in_rows = g_layer[layer-1].out_rows;
    end

    always_comb begin
      for (int unsigned t = 0; t < TRIPLES; t++) begin
        out_rows[2*t] = in_rows[3*t] ^ in_rows[3*t+1] ^ in_rows[3*t+2];
        out_rows[2*t+1] = ((in_rows[3*t] & in_rows[3*t+1])
                         | (in_rows[3*t] & in_rows[3*t+2])
                         | (in_rows[3*t+1] & in_rows[3*t+2])) << 1;
      end
      for (int unsigned row = 3 * TRIPLES; row < IN_ROWS; row++) begin
        out_rows[row-TRIPLES] = in_rows[row];
      end
    end
  end

  if (LAYERS > 0) begin : g_result
    assign sum = g_layer[LAYERS-1].out_rows[0];
    assign carry = g_layer[LAYERS-1].out_rows[1];
  end else if (ROWS == 2) begin : g_pair
    assign sum = operands[0];
    assign carry = operands[1];
  end else begin : g_single
    assign sum = operands[0];
    assign carry = '0;
  end

endmodule
