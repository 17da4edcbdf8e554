// Registered copies of a synchronized reset, each placed beside the flops it
// drives, so that a reset reaching thousands of flops is timed like data.
module cnr_reset_copies #(
  parameter int unsigned COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              rst_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_copy_n
);

  // Synthesis would merge equal registers into one, so each copy is kept
  logic [COPIES-1:0] copy;

  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      copy[index] <= rst_sync_n;
    end
  end

  // Scan mode takes the reset straight from the pin
  assign rst_copy_n = scan_mode ? {COPIES{rst_n}} : copy;

endmodule
