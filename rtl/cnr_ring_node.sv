// One node of the register ring. A beat is captured in the input register,
// taken or forwarded in one combinational stage, and leaves from the output
// register on the next edge. The node holds the shadow table set and raises
// commit_request, a level to the pixel domain, until the acknowledge returns.
module cnr_ring_node (
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,

  output cnr_pkg::cnr_tables_t shadow_tables,
  output logic                 commit_request,
  input  logic                 commit_ack,
  input  logic                 pixel_reset_values,
  input  logic [7:0]           mismatch_count_gray
);


  import cnr_pkg::*;
  import cnr_defaults_pkg::*;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // Input register
  logic        beat_valid;
  logic [31:0] beat;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    beat <= ring_in_data;
  end

  // Beat fields
  logic       beat_response;
  logic       beat_write;
  logic [1:0] beat_hop;
  logic [9:0] beat_address;
  logic [15:0] beat_data;
  logic       take;

  assign beat_response = beat[31];
  assign beat_write = beat[30];
  assign beat_hop = beat[29:28];
  assign beat_address = beat[25:16];
  assign beat_data = beat[15:0];
  assign take = beat_valid && !beat_response && (beat_hop == 2'd0);

  // Crossings from the pixel domain
  logic       ack_seen;
  logic       reset_values_seen;
  logic [7:0] count_gray_seen;
  logic [7:0] mismatch_count;

  cnr_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (commit_ack),
    .data_out (ack_seen)
  );

  cnr_sync u_reset_values_sync (
    .clk      (ring_clk),
    .data_in  (pixel_reset_values),
    .data_out (reset_values_seen)
  );

  for (genvar i = 0; i < 8; i++) begin : g_count_sync
    cnr_sync u_count_sync (
      .clk      (ring_clk),
      .data_in  (mismatch_count_gray[i]),
      .data_out (count_gray_seen[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mismatch_count[i] = ^(count_gray_seen >> i);
    end
  end

  // The commit stays pending through the whole handshake, until the
  // acknowledge has fallen again, so that a new request never meets an old
  // acknowledge.
  logic pending;

  assign pending = commit_request || ack_seen;

  // Address decode
  logic is_exp;
  logic is_noise;
  logic is_spatial;
  logic is_up_scale;
  logic is_blend_beta;
  logic is_width;
  logic is_height;
  logic is_commit;
  logic is_status;
  logic is_count;
  logic is_table;
  logic is_read_only;
  logic is_mapped;

  assign is_exp = beat_address[9:6] == 4'h0;
  assign is_noise = (beat_address[9:6] == 4'h1) && (beat_address[5:4] != 2'd3);
  assign is_spatial = (beat_address[9:3] == 7'h0E) && (beat_address[2:0] < 3'd6);
  assign is_up_scale = beat_address[9:1] == 9'h03C;
  assign is_blend_beta = beat_address[9:1] == 9'h03D;
  assign is_width = beat_address == 10'h07C;
  assign is_height = beat_address == 10'h07D;
  assign is_commit = beat_address == 10'h080;
  assign is_status = beat_address == 10'h081;
  assign is_count = beat_address == 10'h082;
  assign is_table = is_exp || is_noise || is_spatial || is_up_scale || is_blend_beta || is_width || is_height;
  assign is_read_only = is_status || is_count;
  assign is_mapped = is_table || is_commit || is_read_only;

  // Shadow tables
  logic [EXP_ENTRIES-1:0][7:0]             exp_weight;
  logic [LEVELS*NOISE_BINS-1:0][7:0]       noise_scale;
  logic [SPATIAL_TAPS-1:0][7:0]            spatial_weight;
  logic [1:0][7:0]                         up_scale;
  logic [1:0][8:0]                         blend_beta;
  logic [6:0]                              width_div8;
  logic [9:0]                              height_div8;

  // Present value of the addressed register
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    if (is_exp) begin
      read_value = {8'd0, exp_weight[beat_address[5:0]]};
    end
    if (is_noise) begin
      read_value = {8'd0, noise_scale[beat_address[5:0]]};
    end
    if (is_spatial) begin
      read_value = {8'd0, spatial_weight[beat_address[2:0]]};
    end
    if (is_up_scale) begin
      read_value = {8'd0, up_scale[beat_address[0]]};
    end
    if (is_blend_beta) begin
      read_value = {7'd0, blend_beta[beat_address[0]]};
    end
    if (is_width) begin
      read_value = {6'd0, width_div8, 3'd0};
    end
    if (is_height) begin
      read_value = {3'd0, height_div8, 3'd0};
    end
    if (is_commit) begin
      read_value = {15'd0, pending};
    end
    if (is_status) begin
      read_value = {14'd0, reset_values_seen, pending};
    end
    if (is_count) begin
      read_value = {8'd0, mismatch_count};
    end
  end

  // Value a write would leave, and its range
  logic [15:0] write_value;
  logic        write_in_range;

  always_comb begin
    write_value = {8'd0, beat_data[7:0]};
    if (is_blend_beta) begin
      write_value = {7'd0, beat_data[8:0]};
    end
    if (is_width || is_height) begin
      write_value = beat_data;
    end
    if (is_commit) begin
      write_value = {15'd0, beat_data[0]};
    end
  end

  always_comb begin
    write_in_range = 1'b1;
    if (is_width) begin
      write_in_range = (beat_data[2:0] == 3'd0) && (beat_data >= 16'd64) && (beat_data <= 16'd512);
    end
    if (is_height) begin
      write_in_range = (beat_data[2:0] == 3'd0) && (beat_data >= 16'd32) && (beat_data <= 16'd4096);
    end
    if (is_blend_beta) begin
      write_in_range = beat_data[8:0] <= 9'd256;
    end
  end

  // Access outcome
  logic [1:0]  status;
  logic [15:0] response_data;
  logic        write_taken;

  always_comb begin
    status = STATUS_DONE;
    response_data = read_value;
    write_taken = 1'b0;
    if (!is_mapped) begin
      status = STATUS_ERROR;
      response_data = 16'd0;
    end else if (beat_write) begin
      if (is_read_only) begin
        status = STATUS_ERROR;
      end else if (pending) begin
        status = STATUS_BUSY;
      end else if (!write_in_range) begin
        status = STATUS_ERROR;
      end else begin
        response_data = write_value;
        write_taken = take;
      end
    end
  end

  // Commit request
  logic table_write;
  logic commit_set;

  assign table_write = write_taken && is_table;
  assign commit_set = write_taken && is_commit && beat_data[0];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else if (commit_set) begin
      commit_request <= 1'b1;
    end else if (ack_seen) begin
      commit_request <= 1'b0;
    end
  end

  // Shadow write
  // A ring reset returns the shadow to its reset values one edge after it has
  // cleared the request, so the pixel side, whose synchronizer still shows the
  // request for two or three clk cycles, never loads a shadow that changes.
  logic shadow_reset;
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_reset = !rst_n && !commit_request;
  assign shadow_enable = shadow_reset || table_write;

  cnr_clock_gate u_shadow_gate (
    .clk       (ring_clk),
    .enable    (shadow_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  // The clock gate alone holds the shadow between writes
  always_ff @(posedge shadow_clk) begin
    if (shadow_reset) begin
      exp_weight <= EXP_WEIGHT_RESET;
      noise_scale <= NOISE_SCALE_RESET;
      spatial_weight <= SPATIAL_WEIGHT_RESET;
      up_scale <= UP_SCALE_RESET;
      blend_beta <= BLEND_BETA_RESET;
      width_div8 <= WIDTH_DIV8_RESET;
      height_div8 <= HEIGHT_DIV8_RESET;
    end else begin
      if (is_exp) begin
        exp_weight[beat_address[5:0]] <= beat_data[7:0];
      end
      if (is_noise) begin
        noise_scale[beat_address[5:0]] <= beat_data[7:0];
      end
      if (is_spatial) begin
        spatial_weight[beat_address[2:0]] <= beat_data[7:0];
      end
      if (is_up_scale) begin
        up_scale[beat_address[0]] <= beat_data[7:0];
      end
      if (is_blend_beta) begin
        blend_beta[beat_address[0]] <= beat_data[8:0];
      end
      if (is_width) begin
        width_div8 <= beat_data[9:3];
      end
      if (is_height) begin
        height_div8 <= beat_data[12:3];
      end
    end
  end

  always_comb begin
    shadow_tables.exp_weight = exp_weight;
    shadow_tables.noise_scale = noise_scale;
    shadow_tables.spatial_weight = spatial_weight;
    shadow_tables.up_scale = up_scale;
    shadow_tables.blend_beta = blend_beta;
    shadow_tables.width_div8 = width_div8;
    shadow_tables.height_div8 = height_div8;
  end

  // Outgoing beat
  logic [31:0] outgoing;

  always_comb begin
    outgoing = beat;
    if (take) begin
      outgoing = {1'b1, beat_write, 2'd0, status, beat_address, response_data};
    end else if (!beat_response) begin
      outgoing[29:28] = beat_hop - 2'd1;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= beat_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= outgoing;
  end

endmodule
