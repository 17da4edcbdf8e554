// Simulation models of the kit macros and clock gate, for the pipeline's unit
// simulations. Reads return the word in the cycle after the read, writes
// store the whole word, and the read data is undefined in any other cycle.

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  logic [255:0] mem [256];
  always_ff @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= mem[addr_in];
  end
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  logic [127:0] mem [256];
  always_ff @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= mem[addr_in];
  end
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  logic [63:0] mem [256];
  always_ff @(posedge clk) begin
    rd_out <= 'x;
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= mem[addr_in];
  end
endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end
  assign GCLK = CLK && enable_latched;
endmodule
