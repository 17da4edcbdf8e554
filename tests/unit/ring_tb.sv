`timescale 1ns/1ps

// Unit testbench of two chained ring nodes and their pixel-side table sets
module ring_tb #(
  parameter bit RING_RESET_ASSERT_ASYNC = 1'b0
);

  import cnr_pkg::*;
  import cnr_defaults_pkg::*;

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] ERROR = 2'd2;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  realtime clk_half_period = 0.4705ns;

  always #(clk_half_period) clk = !clk;

  initial begin
    #3.3;
    forever #5 ring_clk = !ring_clk;
  end

  cnr_reset_sync u_pixel_reset (
    .clk        (clk),
    .rst_n      (rst_pin_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_n)
  );

  // The top asserts the ring reset on a ring_clk edge
  cnr_reset_sync #(
    .ASSERT_ASYNC (RING_RESET_ASSERT_ASYNC)
  ) u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_pin_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_rst_n)
  );

  // Two pipes on one ring
  logic        ring_valid [3];
  logic [31:0] ring_data [3];
  cnr_tables_t shadow_tables [2];
  logic        commit_request [2];
  logic        commit_ack [2];
  logic        reset_values [2];
  logic [7:0]  count_gray [2];
  cnr_tables_t tables_even [2];
  cnr_tables_t tables_odd [2];
  logic        frame_start [2];
  logic        frame_parity [2];
  logic        framing_mismatch [2];

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    cnr_ring_node u_node (
      .ring_clk            (ring_clk),
      .rst_n               (ring_rst_n),
      .scan_en             (scan_en),
      .ring_in_valid       (ring_valid[pipe]),
      .ring_in_data        (ring_data[pipe]),
      .ring_out_valid      (ring_valid[pipe+1]),
      .ring_out_data       (ring_data[pipe+1]),
      .shadow_tables       (shadow_tables[pipe]),
      .commit_request      (commit_request[pipe]),
      .commit_ack          (commit_ack[pipe]),
      .pixel_reset_values  (reset_values[pipe]),
      .mismatch_count_gray (count_gray[pipe])
    );

    cnr_table_set u_table_set (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .shadow_tables       (shadow_tables[pipe]),
      .commit_request      (commit_request[pipe]),
      .commit_ack          (commit_ack[pipe]),
      .reset_values        (reset_values[pipe]),
      .frame_start         (frame_start[pipe]),
      .frame_parity        (frame_parity[pipe]),
      .framing_mismatch    (framing_mismatch[pipe]),
      .mismatch_count_gray (count_gray[pipe]),
      .tables_even         (tables_even[pipe]),
      .tables_odd          (tables_odd[pipe])
    );
  end

  // Results
  int errors = 0;
  int test_errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
      test_errors++;
    end
  endtask

  task automatic test_begin();
    test_errors = 0;
  endtask

  task automatic test_end(input string name);
    if (test_errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d errors)", name, test_errors);
    end
  endtask

  // Register model of each shadow
  logic [15:0] model [2][128];

  function automatic bit is_table_address(input int address);
    if (address < 'h70) return 1'b1;
    if (address >= 'h70 && address < 'h76) return 1'b1;
    if (address >= 'h78 && address < 'h7E) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [15:0] default_value(input int address);
    cnr_tables_t tables;
    tables = RESET_TABLES;
    if (address < 'h40) return 16'(tables.exp_weight[address]);
    if (address < 'h70) return 16'(tables.noise_scale[(address - 'h40) / 16][address % 16]);
    if (address < 'h76) return 16'(tables.spatial_weight[address - 'h70]);
    if (address == 'h78 || address == 'h79) return 16'(tables.up_scale[address - 'h78]);
    if (address == 'h7A || address == 'h7B) return 16'(tables.blend_beta[address - 'h7A]);
    if (address == 'h7C) return 16'd512;
    if (address == 'h7D) return 16'd32;
    return 16'd0;
  endfunction

  task automatic model_reset(input int pipe);
    for (int address = 0; address < 128; address++) begin
      model[pipe][address] = default_value(address);
    end
  endtask

  function automatic cnr_tables_t model_tables(input int pipe);
    cnr_tables_t tables;
    for (int i = 0; i < 64; i++) tables.exp_weight[i] = model[pipe][i][7:0];
    for (int i = 0; i < 48; i++) tables.noise_scale[i / 16][i % 16] = model[pipe]['h40 + i][7:0];
    for (int i = 0; i < 6; i++) tables.spatial_weight[i] = model[pipe]['h70 + i][7:0];
    tables.up_scale[0] = model[pipe]['h78][7:0];
    tables.up_scale[1] = model[pipe]['h79][7:0];
    tables.blend_beta[0] = model[pipe]['h7A][8:0];
    tables.blend_beta[1] = model[pipe]['h7B][8:0];
    tables.width_div8 = model[pipe]['h7C][9:3];
    tables.height_div8 = model[pipe]['h7D][12:3];
    return tables;
  endfunction

  // A legal value, different from the reset value, for each table address
  function automatic logic [15:0] pattern_value(input int address, input int seed);
    if (address == 'h7C) return 16'(64 + 8 * ((address + seed) % 56));
    if (address == 'h7D) return 16'(32 + 8 * ((address * 7 + seed) % 508));
    if (address == 'h7A || address == 'h7B) return 16'((address * 37 + seed) % 257);
    return 16'((address * 13 + seed * 7 + 5) % 256);
  endfunction

  // Ring driver and monitors
  int ring_edges = 0;
  logic [31:0] response_beat [$];
  int response_edge [$];
  logic [31:0] link_beat [$];
  int link_edge [$];

  initial begin
    ring_valid[0] = 1'b0;
    ring_data[0] = 32'd0;
  end

  always @(posedge ring_clk) ring_edges++;

  always @(negedge ring_clk) begin
    if (ring_valid[2] === 1'b1) begin
      response_beat.push_back(ring_data[2]);
      response_edge.push_back(ring_edges);
    end
    if (ring_valid[1] === 1'b1) begin
      link_beat.push_back(ring_data[1]);
      link_edge.push_back(ring_edges);
    end
  end

  task automatic ring_clear();
    response_beat.delete();
    response_edge.delete();
    link_beat.delete();
    link_edge.delete();
  endtask

  function automatic logic [31:0] request_beat(input bit write, input int hop, input int address, input logic [15:0] data);
    return {1'b0, write, 2'(hop), 2'd0, 10'(address), data};
  endfunction

  task automatic ring_send(input logic [31:0] beat, output int sent_edge);
    @(negedge ring_clk);
    ring_valid[0] = 1'b1;
    ring_data[0] = beat;
    sent_edge = ring_edges;
    @(negedge ring_clk);
    ring_valid[0] = 1'b0;
    ring_data[0] = 32'hDEAD_BEEF;
  endtask

  task automatic ring_receive(output logic [31:0] beat, output int edge_count);
    int waited;
    waited = 0;
    while (response_beat.size() == 0 && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    if (response_beat.size() == 0) begin
      beat = 32'hFFFF_FFFF;
      edge_count = -1;
    end else begin
      beat = response_beat.pop_front();
      edge_count = response_edge.pop_front();
    end
  endtask

  task automatic access(input int pipe, input bit write, input int address, input logic [15:0] data,
                        output logic [1:0] status, output logic [15:0] value);
    logic [31:0] beat;
    logic [31:0] response;
    int sent_edge;
    int received_edge;
    beat = request_beat(write, pipe, address, data);
    ring_clear();
    ring_send(beat, sent_edge);
    ring_receive(response, received_edge);
    check(received_edge == sent_edge + 4, $sformatf("access %0h: response after %0d edges", address, received_edge - sent_edge));
    check(response[31] == 1'b1, $sformatf("access %0h: response bit", address));
    check(response[30] == write, $sformatf("access %0h: write bit", address));
    check(response[29:28] == 2'd0, $sformatf("access %0h: hop %0d", address, response[29:28]));
    check(response[25:16] == 10'(address), $sformatf("access %0h: address", address));
    status = response[27:26];
    value = response[15:0];
  endtask

  // Access with its expected outcome
  task automatic expect_access(input int pipe, input bit write, input int address, input logic [15:0] data,
                               input logic [1:0] expected_status, input logic [15:0] expected_value);
    logic [1:0]  status;
    logic [15:0] value;
    string       kind;
    kind = write ? "write" : "read";
    access(pipe, write, address, data, status, value);
    check(status == expected_status, $sformatf("pipe %0d %s %03h: status %0d, expected %0d", pipe, kind, address, status, expected_status));
    check(value == expected_value, $sformatf("pipe %0d %s %03h: data %04h, expected %04h", pipe, kind, address, value, expected_value));
  endtask

  task automatic read_model(input int pipe, input int address);
    expect_access(pipe, 1'b0, address, 16'd0, DONE, model[pipe][address]);
  endtask

  // Pixel-side stimulus
  initial begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      frame_start[pipe] = 1'b0;
      frame_parity[pipe] = 1'b0;
      framing_mismatch[pipe] = 1'b0;
    end
  end

  task automatic pulse_frame_start(input int pipe, input bit parity);
    @(negedge clk);
    frame_start[pipe] = 1'b1;
    frame_parity[pipe] = parity;
    @(negedge clk);
    frame_start[pipe] = 1'b0;
  endtask

  task automatic pulse_mismatch(input int pipe, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      framing_mismatch[pipe] = 1'b1;
    end
    @(negedge clk);
    framing_mismatch[pipe] = 1'b0;
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic pixel_reset_pulse();
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_pin_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // Status register value
  function automatic logic [15:0] status_value(input bit values_flag, input bit pending);
    return {14'd0, values_flag, pending};
  endfunction

  // Write a whole new set into one shadow
  task automatic write_all(input int pipe, input int seed);
    for (int address = 0; address < 'h7E; address++) begin
      if (is_table_address(address)) begin
        logic [15:0] value;
        value = pattern_value(address, seed);
        expect_access(pipe, 1'b1, address, value, DONE, value);
        model[pipe][address] = value;
      end
    end
  endtask

  task automatic commit_and_take(input int pipe, input bit parity);
    expect_access(pipe, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(2);
    pulse_frame_start(pipe, parity);
    ring_wait(6);
    expect_access(pipe, 1'b0, 'h080, 16'h0000, DONE, 16'h0000);
  endtask

  // Tests
  initial begin : main
    logic [31:0] beat;
    logic [31:0] response;
    int sent_edge;
    int received_edge;
    int fall_edges;
    int rise_edges;
    cnr_tables_t committed;
    cnr_tables_t other;
    logic [15:0] bad_widths [10] = '{0, 8, 56, 60, 65, 100, 513, 520, 1024, 16'hFFFF};
    logic [15:0] bad_heights [9] = '{0, 24, 31, 33, 100, 4097, 4104, 8192, 16'hFFF8};

    model_reset(0);
    model_reset(1);
    #40;
    rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    ring_wait(4);

    // Reset values
    test_begin();
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int address = 0; address < 'h7E; address++) begin
        if (is_table_address(address)) begin
          read_model(pipe, address);
        end
      end
      expect_access(pipe, 1'b0, 'h080, 16'd0, DONE, 16'd0);
      expect_access(pipe, 1'b0, 'h081, 16'd0, DONE, status_value(1'b1, 1'b0));
      expect_access(pipe, 1'b0, 'h082, 16'd0, DONE, 16'd0);
      check(tables_even[pipe] == RESET_TABLES, "even copy holds reset values");
      check(tables_odd[pipe] == RESET_TABLES, "odd copy holds reset values");
      check(shadow_tables[pipe] == RESET_TABLES, "shadow holds reset values");
    end
    test_end("reset values of every register");

    // Write and read every table entry
    test_begin();
    write_all(0, 1);
    write_all(1, 2);
    expect_access(0, 1'b1, 'h005, 16'hAB12, DONE, 16'h0012);
    model[0]['h005] = 16'h0012;
    expect_access(0, 1'b1, 'h07A, 16'hFF00, DONE, 16'h0100);
    model[0]['h07A] = 16'h0100;
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int address = 0; address < 'h7E; address++) begin
        if (is_table_address(address)) begin
          read_model(pipe, address);
        end
      end
      check(shadow_tables[pipe] == model_tables(pipe), $sformatf("pipe %0d shadow matches the written set", pipe));
      check(tables_even[pipe] == RESET_TABLES, "copies unchanged before a commit");
    end
    test_end("write and read back every table entry on both nodes");

    // Access errors
    test_begin();
    for (int address = 0; address < 'h80; address++) begin
      if (!is_table_address(address)) begin
        expect_access(0, 1'b0, address, 16'd0, ERROR, 16'd0);
        expect_access(0, 1'b1, address, 16'h0055, ERROR, 16'd0);
      end
    end
    expect_access(0, 1'b0, 'h083, 16'd0, ERROR, 16'd0);
    expect_access(0, 1'b1, 'h0FF, 16'h0001, ERROR, 16'd0);
    expect_access(0, 1'b1, 'h3FF, 16'h0001, ERROR, 16'd0);
    expect_access(0, 1'b0, 'h200, 16'h0000, ERROR, 16'd0);
    expect_access(0, 1'b1, 'h081, 16'hFFFF, ERROR, status_value(1'b1, 1'b0));
    expect_access(0, 1'b1, 'h082, 16'hFFFF, ERROR, 16'd0);
    foreach (bad_widths[i]) begin
      expect_access(0, 1'b1, 'h07C, bad_widths[i], ERROR, model[0]['h07C]);
    end
    foreach (bad_heights[i]) begin
      expect_access(0, 1'b1, 'h07D, bad_heights[i], ERROR, model[0]['h07D]);
    end
    expect_access(0, 1'b1, 'h07A, 16'd257, ERROR, model[0]['h07A]);
    expect_access(0, 1'b1, 'h07B, 16'd511, ERROR, model[0]['h07B]);
    check(shadow_tables[0] == model_tables(0), "failed writes leave the shadow");
    test_end("error outcomes: unmapped, read-only and out-of-range writes");

    // Range limits that are legal
    test_begin();
    expect_access(0, 1'b1, 'h07C, 16'd64, DONE, 16'd64);
    expect_access(0, 1'b1, 'h07C, 16'd512, DONE, 16'd512);
    expect_access(0, 1'b1, 'h07C, 16'd200, DONE, 16'd200);
    model[0]['h07C] = 16'd200;
    expect_access(0, 1'b1, 'h07D, 16'd32, DONE, 16'd32);
    expect_access(0, 1'b1, 'h07D, 16'd4096, DONE, 16'd4096);
    model[0]['h07D] = 16'd4096;
    expect_access(0, 1'b1, 'h07B, 16'd256, DONE, 16'd256);
    expect_access(0, 1'b1, 'h07B, 16'd0, DONE, 16'd0);
    model[0]['h07B] = 16'd0;
    check(shadow_tables[0] == model_tables(0), "limit writes reach the shadow");
    check(shadow_tables[0].width_div8 == 7'd25, "width held as width_div8");
    check(shadow_tables[0].height_div8 == 10'd512, "height held as height_div8");
    test_end("range limits of width, height and blend_beta");

    // Forwarding and hop count
    test_begin();
    beat = {1'b1, 1'b0, 2'd0, 2'd0, 10'h005, 16'h1234};
    ring_clear();
    ring_send(beat, sent_edge);
    ring_receive(response, received_edge);
    check(response == beat, "response beat with hop 0 passes both nodes unchanged");
    check(received_edge == sent_edge + 4, "two nodes take four edges");
    check(link_beat.size() == 1 && link_beat[0] == beat && link_edge[0] == sent_edge + 2, "one node takes two edges");
    beat = {1'b1, 1'b1, 2'd1, 2'd2, 10'h07C, 16'h0040};
    ring_clear();
    ring_send(beat, sent_edge);
    ring_receive(response, received_edge);
    check(response == beat, "response write beat with hop 1 passes unchanged");
    check(shadow_tables[1] == model_tables(1), "response beat writes nothing");
    beat = request_beat(1'b1, 2, 'h005, 16'h0077);
    ring_clear();
    ring_send(beat, sent_edge);
    ring_receive(response, received_edge);
    check(response == request_beat(1'b1, 0, 'h005, 16'h0077), "request with hop 2 leaves with hop 0, not taken");
    check(link_beat.size() == 1 && link_beat[0] == request_beat(1'b1, 1, 'h005, 16'h0077), "first node decrements the hop");
    beat = request_beat(1'b0, 3, 'h3FF, 16'h0000);
    ring_clear();
    ring_send(beat, sent_edge);
    ring_receive(response, received_edge);
    check(response == request_beat(1'b0, 1, 'h3FF, 16'h0000), "request with hop 3 leaves with hop 1");
    check(shadow_tables[0] == model_tables(0), "passing requests leave shadow 0");
    check(shadow_tables[1] == model_tables(1), "passing requests leave shadow 1");
    ring_clear();
    ring_send(request_beat(1'b0, 0, 'h005, 16'h0000), sent_edge);
    ring_receive(response, received_edge);
    check(link_edge.size() == 1 && link_edge[0] == sent_edge + 2, "taken beat leaves node 0 after two edges");
    check(link_beat.size() == 1 && link_beat[0] == {1'b1, 1'b0, 2'd0, DONE, 10'h005, model[0]['h005]}, "taken beat carries the response");
    check(response == link_beat[0], "node 1 forwards node 0's response");
    test_end("hop decrement, forwarding and response beats");

    // Back-to-back beats
    test_begin();
    ring_clear();
    @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_valid[0] = 1'b1;
      ring_data[0] = request_beat(1'b0, i % 2, 'h070 + i, 16'd0);
      @(negedge ring_clk);
    end
    ring_valid[0] = 1'b0;
    ring_wait(6);
    check(response_beat.size() == 4, "four responses");
    for (int i = 0; i < 4 && i < response_beat.size(); i++) begin
      check(response_beat[i] == {1'b1, 1'b0, 2'd0, DONE, 10'('h070 + i), model[i % 2]['h070 + i]}, $sformatf("back-to-back response %0d", i));
      check(response_edge[i] == response_edge[0] + i, "one response per edge");
    end
    test_end("back-to-back beats");

    // Commit taken at a frame start
    test_begin();
    expect_access(0, 1'b1, 'h080, 16'h0000, DONE, 16'h0000);
    check(commit_request[0] == 1'b0, "writing 0 to commit does nothing");
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    expect_access(0, 1'b0, 'h080, 16'h0000, DONE, 16'h0001);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b1, 1'b1));
    expect_access(0, 1'b1, 'h010, 16'h0099, BUSY, model[0]['h010]);
    expect_access(0, 1'b1, 'h07C, 16'd64, BUSY, model[0]['h07C]);
    expect_access(0, 1'b1, 'h080, 16'h0001, BUSY, 16'h0001);
    expect_access(0, 1'b1, 'h081, 16'h0000, ERROR, status_value(1'b1, 1'b1));
    expect_access(0, 1'b1, 'h076, 16'h0000, ERROR, 16'h0000);
    read_model(0, 'h010);
    ring_wait(20);
    check(tables_even[0] == RESET_TABLES && tables_odd[0] == RESET_TABLES, "no load without a frame start");
    check(commit_ack[0] == 1'b0, "no acknowledge without a frame start");
    expect_access(1, 1'b0, 'h080, 16'h0000, DONE, 16'h0000);
    pulse_frame_start(0, 1'b0);
    check(tables_even[0] == model_tables(0), "even copy loaded from the shadow");
    check(tables_odd[0] == RESET_TABLES, "odd copy unchanged");
    check(commit_ack[0] == 1'b1, "acknowledge raised");
    check(reset_values[0] == 1'b0, "reset-values flag cleared");
    ring_wait(6);
    check(commit_request[0] == 1'b0 && commit_ack[0] == 1'b0, "four-phase handshake complete");
    expect_access(0, 1'b0, 'h080, 16'h0000, DONE, 16'h0000);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b0, 1'b0));
    pulse_frame_start(0, 1'b1);
    check(tables_odd[0] == model_tables(0), "odd copy loaded from the even copy");
    check(tables_even[1] == RESET_TABLES && commit_ack[1] == 1'b0, "other pipe untouched");
    test_end("commit taken at a frame start, busy while pending");

    // Tables follow the frame after a second commit
    test_begin();
    committed = model_tables(0);
    write_all(0, 3);
    commit_and_take(0, 1'b0);
    check(tables_even[0] == model_tables(0), "even copy takes the new set");
    check(tables_odd[0] == committed, "odd copy keeps the set of its frame");
    pulse_frame_start(0, 1'b1);
    check(tables_odd[0] == model_tables(0), "odd copy follows at its own frame start");
    commit_and_take(1, 1'b0);
    check(tables_even[1] == model_tables(1), "pipe 1 commit through hop 1");
    test_end("second commit, copies follow by parity");

    // Framing mismatch count
    test_begin();
    pulse_mismatch(0, 5);
    ring_wait(4);
    expect_access(0, 1'b0, 'h082, 16'd0, DONE, 16'd5);
    pulse_mismatch(0, 300);
    ring_wait(4);
    expect_access(0, 1'b0, 'h082, 16'd0, DONE, 16'd49);
    expect_access(1, 1'b0, 'h082, 16'd0, DONE, 16'd0);
    pulse_mismatch(1, 1);
    ring_wait(4);
    expect_access(1, 1'b0, 'h082, 16'd0, DONE, 16'd1);
    test_end("framing mismatch count, modulo 256");

    // Pixel reset alone, then a commit
    test_begin();
    committed = model_tables(0);
    pixel_reset_pulse();
    check(tables_even[0] == RESET_TABLES && tables_odd[0] == RESET_TABLES, "pixel reset returns both copies");
    check(shadow_tables[0] == committed, "pixel reset keeps the shadow");
    ring_wait(4);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b1, 1'b0));
    expect_access(0, 1'b0, 'h082, 16'h0000, DONE, 16'd0);
    read_model(0, 'h07C);
    pulse_frame_start(0, 1'b0);
    check(tables_even[0] == RESET_TABLES, "without a commit the reset values stay");
    commit_and_take(0, 1'b1);
    check(tables_odd[0] == committed, "commit after the pixel reset reloads the set");
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b0, 1'b0));
    test_end("pixel reset alone, then a commit");

    // Pixel reset while a commit is pending
    test_begin();
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(2);
    pixel_reset_pulse();
    check(tables_odd[0] == RESET_TABLES, "copies at reset values");
    pulse_frame_start(0, 1'b0);
    check(tables_even[0] == committed, "the pending commit is taken after the pixel reset");
    ring_wait(6);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b0, 1'b0));
    test_end("pixel reset during a pending commit");

    // Pixel reset right after the commit was taken
    test_begin();
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(2);
    pulse_frame_start(0, 1'b1);
    check(commit_ack[0] == 1'b1, "taken");
    rst_pin_n = 1'b0;
    #2;
    rst_pin_n = 1'b1;
    repeat (3) @(negedge clk);
    check(commit_ack[0] == 1'b0, "acknowledge cleared by the pixel reset");
    ring_wait(6);
    pulse_frame_start(0, 1'b0);
    ring_wait(6);
    expect_access(0, 1'b0, 'h080, 16'h0000, DONE, 16'h0000);
    check(commit_request[0] == 1'b0 && commit_ack[0] == 1'b0, "handshake idle");
    check(tables_even[0] == committed || reset_values[0] == 1'b1, "copy and flag agree");
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(reset_values[0], 1'b0));
    test_end("pixel reset during the acknowledge");

    // Ring reset alone while a commit is pending. E1, E2 and E3 are the first
    // three ring_clk edges after the pin falls.
    test_begin();
    write_all(0, 4);
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    committed = model_tables(0);
    other = tables_even[0];
    ring_wait(2);
    ring_clear();
    @(negedge ring_clk);
    fall_edges = ring_edges;
    ring_valid[0] = 1'b1;
    ring_data[0] = request_beat(1'b1, 0, 'h000, 16'h0011);
    #1;
    ring_rst_pin_n = 1'b0;
    @(negedge ring_clk);
    ring_data[0] = request_beat(1'b0, 0, 'h001, 16'h0000);
    @(negedge ring_clk);
    check(commit_request[0] == 1'b1, "request still high after E2");
    ring_data[0] = request_beat(1'b0, 0, 'h002, 16'h0000);
    @(negedge ring_clk);
    ring_valid[0] = 1'b0;
    check(commit_request[0] == 1'b0, "ring reset lowers the request at E3");
    check(shadow_tables[0] == committed, "shadow kept until the edge after the request falls");
    @(negedge ring_clk);
    check(shadow_tables[0] == RESET_TABLES, "ring reset returns the shadow at E4");
    ring_wait(4);
    check(link_beat.size() == 1, $sformatf("%0d beats left node 0, expected the one captured at E1", link_beat.size()));
    check(link_beat.size() > 0 && link_beat[0] == {1'b1, 1'b1, 2'd0, BUSY, 10'h000, model[0]['h000]} &&
          link_edge[0] == fall_edges + 2, "beat captured at E1 answered busy at E2");
    check(response_beat.size() == 0, "node 1 drops the forwarded response in reset");
    check(tables_even[0] == other, "pixel copies kept");
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    rise_edges = ring_edges;
    @(posedge ring_rst_n);
    check(ring_edges == rise_edges + 2, $sformatf("ring reset released at edge %0d after the rise, expected 2", ring_edges - rise_edges));
    #1;
    ring_clear();
    ring_valid[0] = 1'b1;
    ring_data[0] = request_beat(1'b0, 0, 'h080, 16'h0000);
    @(posedge ring_clk);
    #1;
    ring_valid[0] = 1'b0;
    ring_receive(response, received_edge);
    check(response == {1'b1, 1'b0, 2'd0, DONE, 10'h080, 16'h0000}, "first access after the ring reset: no commit pending");
    model_reset(0);
    read_model(0, 'h000);
    pulse_frame_start(0, 1'b0);
    check(tables_even[0] == tables_odd[0], "frame start after the ring reset copies the other copy");
    check(commit_ack[0] == 1'b0, "no commit taken");
    test_end("ring reset alone during a pending commit");

    // Ring reset while the pixel side takes the commit. The frame start comes
    // within a clk cycle after E3, where the request falls, so the pixel side
    // still sees the request and the shadow still holds the committed set.
    test_begin();
    write_all(0, 5);
    committed = model_tables(0);
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(2);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    check(commit_request[0] == 1'b0, "request fell at E3");
    check(shadow_tables[0] == committed, "shadow still held after E3");
    frame_start[0] = 1'b1;
    frame_parity[0] = 1'b1;
    @(negedge clk);
    frame_start[0] = 1'b0;
    check(tables_odd[0] == committed, "copy loaded whole from the held shadow");
    ring_wait(2);
    check(shadow_tables[0] == RESET_TABLES, "shadow at reset values after E4");
    ring_rst_pin_n = 1'b1;
    ring_wait(4);
    check(shadow_tables[0] == RESET_TABLES, "shadow returned after the ring reset");
    check(commit_ack[0] == 1'b0, "acknowledge returned to zero");
    model_reset(0);
    expect_access(0, 1'b0, 'h080, 16'h0000, DONE, 16'h0000);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b0, 1'b0));
    test_end("ring reset while the commit is taken");

    // First pixel cycle after a pixel reset
    test_begin();
    write_all(0, 6);
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_pin_n = 1'b1;
    @(posedge rst_n);
    @(negedge clk);
    frame_start[0] = 1'b1;
    frame_parity[0] = 1'b0;
    @(negedge clk);
    frame_start[0] = 1'b0;
    check(tables_even[0] == model_tables(0), "commit taken in the first cycle after the pixel reset");
    ring_wait(6);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b0, 1'b0));
    test_end("first cycle after a pixel reset");

    // Ring reset pulse that spans one ring_clk edge while a commit is
    // pending. The node then takes the reset at E3 alone, where the request
    // is still high, so the shadow keeps the committed set. The interface
    // specification asks for three ring_clk periods, which the second pulse
    // gives.
    test_begin();
    write_all(0, 7);
    committed = model_tables(0);
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(2);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    @(posedge ring_clk);
    #1;
    ring_rst_pin_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1;
    check(commit_request[0] == 1'b0, "request cleared at E3 by a reset taken at one edge");
    ring_wait(4);
    check(shadow_tables[0] == committed, "shadow keeps the committed set after a reset taken at one edge");
    check(commit_ack[0] == 1'b0, "commit not taken");
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(reset_values[0], 1'b0));
    read_model(0, 'h000);
    read_model(0, 'h07C);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    ring_wait(3);
    ring_rst_pin_n = 1'b1;
    ring_wait(4);
    check(shadow_tables[0] == RESET_TABLES, "a pulse of three ring_clk periods returns the shadow");
    model_reset(0);
    read_model(0, 'h000);
    test_end("ring reset taken at a single edge during a pending commit");

    // Both resets together while a commit is pending, rst_n for two clk
    // periods and ring_rst_n for ten ring_clk periods. The pixel side leaves
    // reset before the ring takes its own, so a frame start still sees the
    // request and takes the committed set, as after a pixel reset alone.
    test_begin();
    write_all(0, 8);
    committed = model_tables(0);
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(2);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    rst_pin_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_pin_n = 1'b1;
    @(posedge rst_n);
    pulse_frame_start(0, 1'b0);
    check(tables_even[0] == committed, "rst_n released first: the first frame takes the committed set");
    check(reset_values[0] == 1'b0, "rst_n released first: status bit 1 clear");
    ring_wait(10);
    ring_rst_pin_n = 1'b1;
    ring_wait(4);
    check(shadow_tables[0] == RESET_TABLES, "shadow at reset values");
    model_reset(0);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b0, 1'b0));
    test_end("both resets, rst_n released two clk periods after the fall");

    // The order of the integration notes: rst_n stays low until ring_rst_n
    // has been low for four ring_clk periods, and the first frame runs on
    // reset values.
    test_begin();
    write_all(0, 9);
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(2);
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    rst_pin_n = 1'b0;
    #40;
    rst_pin_n = 1'b1;
    @(posedge rst_n);
    pulse_frame_start(0, 1'b0);
    check(tables_even[0] == RESET_TABLES, "ordered release: the first frame runs on reset values");
    check(reset_values[0] == 1'b1, "ordered release: status bit 1 set");
    ring_wait(6);
    ring_rst_pin_n = 1'b1;
    ring_wait(4);
    check(shadow_tables[0] == RESET_TABLES, "shadow at reset values");
    model_reset(0);
    expect_access(0, 1'b0, 'h081, 16'h0000, DONE, status_value(1'b1, 1'b0));
    test_end("both resets, rst_n released four ring_clk periods after ring_rst_n fell");

    // A commit right after the last one, with clk slower than ring_clk
    test_begin();
    clk_half_period = 25ns;
    expect_access(0, 1'b1, 'h001, 16'h0021, DONE, 16'h0021);
    model[0]['h001] = 16'h0021;
    expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    ring_wait(4);
    pulse_frame_start(0, 1'b1);
    check(tables_odd[0] == model_tables(0), "first commit taken");
    begin
      logic [1:0]  status;
      logic [15:0] value;
      int          tries;
      tries = 0;
      status = BUSY;
      while (status == BUSY && tries < 100) begin
        access(0, 1'b1, 'h002, 16'h0022, status, value);
        tries++;
      end
      check(status == DONE, "table write done once the handshake is over");
      model[0]['h002] = 16'h0022;
      expect_access(0, 1'b1, 'h080, 16'h0001, DONE, 16'h0001);
    end
    ring_wait(20);
    pulse_frame_start(0, 1'b0);
    check(tables_even[0] == model_tables(0), "second commit taken");
    ring_wait(20);
    expect_access(0, 1'b0, 'h080, 16'h0000, DONE, 16'h0000);
    clk_half_period = 0.4705ns;
    test_end("back-to-back commits with a slow pixel clock");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
