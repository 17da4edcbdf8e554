// Pixel-side table copies, one for each frame parity. At a frame start the
// copy of the new parity is loaded from the ring's shadow when a commit is
// pending and not yet acknowledged, and from the other copy otherwise. The
// shadow is held still by the ring node while its request is high, so it is
// sampled here without a synchronizer of its own.
module cnr_table_set #(
  parameter int unsigned RESET_COPIES = 1
) (
  input  logic                    clk,
  input  logic [RESET_COPIES-1:0] rst_n,
  input  logic                 scan_en,

  input  cnr_pkg::cnr_tables_t shadow_tables,
  input  logic                 commit_request,
  output logic                 commit_ack,
  output logic                 reset_values,

  input  logic                 frame_start,
  input  logic                 frame_parity,
  input  logic                 framing_mismatch,
  output logic [7:0]           mismatch_count_gray,

  output cnr_pkg::cnr_tables_t tables_even,
  output cnr_pkg::cnr_tables_t tables_odd
);


  import cnr_pkg::*;
  import cnr_defaults_pkg::*;

  // Commit request crossing
  logic request_seen;

  cnr_sync u_request_sync (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (request_seen)
  );

  // Commit handshake
  logic        commit_ready;
  logic        take_commit;

  assign commit_ready = request_seen && !commit_ack;
  assign take_commit = frame_start && commit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      commit_ack <= 1'b0;
    end else if (take_commit) begin
      commit_ack <= 1'b1;
    end else if (!request_seen) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      reset_values <= 1'b1;
    end else if (take_commit) begin
      reset_values <= 1'b0;
    end
  end

  // Copy loads
  logic        load_even;
  logic        load_odd;
  logic        enable_even;
  logic        enable_odd;
  logic        clk_even;
  logic        clk_odd;
  cnr_tables_t source_even;
  cnr_tables_t source_odd;

  assign load_even = frame_start && !frame_parity;
  assign load_odd = frame_start && frame_parity;
  assign enable_even = load_even || !rst_n[0];
  assign enable_odd = load_odd || !rst_n[0];
  assign source_even = commit_ready ? shadow_tables : tables_odd;
  assign source_odd = commit_ready ? shadow_tables : tables_even;

  cnr_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (enable_even),
    .scan_en   (scan_en),
    .gated_clk (clk_even)
  );

  cnr_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (enable_odd),
    .scan_en   (scan_en),
    .gated_clk (clk_odd)
  );

  // Each reset copy clears an equal slice of the table bits
  localparam int unsigned TABLE_BITS = $bits(cnr_tables_t);

  logic [TABLE_BITS-1:0] clear;

  for (genvar index = 0; index < TABLE_BITS; index++) begin : g_clear
    assign clear[index] = !rst_n[index * RESET_COPIES / TABLE_BITS];
  end

  // The clock gates alone hold each copy between loads
  always_ff @(posedge clk_even) begin
    tables_even <= (source_even & ~clear) | (RESET_TABLES & clear);
  end

  always_ff @(posedge clk_odd) begin
    tables_odd <= (source_odd & ~clear) | (RESET_TABLES & clear);
  end

  // Framing mismatch count
  logic [7:0] mismatch_count;

  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      mismatch_count <= 8'd0;
      mismatch_count_gray <= 8'd0;
    end else begin
      mismatch_count <= mismatch_count + {7'd0, framing_mismatch};
      mismatch_count_gray <= mismatch_count ^ (mismatch_count >> 1);
    end
  end

endmodule
