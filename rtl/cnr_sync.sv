module cnr_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // Two-flop synchronizer for a level from the other clock domain
  logic stage1;

  always_ff @(posedge clk) begin
    stage1   <= data_in;
    data_out <= stage1;
  end

endmodule
