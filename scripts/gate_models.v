// Models of the two SRAM macros for the gate-level simulations

// The kit's own models OR each write into the old word, so a word written
// after power-up reads back unknown. These store the whole word. The read
// data is unknown in every cycle but the one after a read, and an unknown
// enable, write or address spoils the words it may reach.
`timescale 1ns/1ps
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    rd_out <= 256'bx;
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx)
        for (word = 0; word < 256; word = word + 1) mem[word] <= 256'bx;
      else if (ce_in === 1'b1 && we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else
        mem[addr_in] <= 256'bx;
    end
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
  end
endmodule

`timescale 1ns/1ps
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    rd_out <= 128'bx;
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx)
        for (word = 0; word < 256; word = word + 1) mem[word] <= 128'bx;
      else if (ce_in === 1'b1 && we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else
        mem[addr_in] <= 128'bx;
    end
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
  end
endmodule
