// Ring node unit test
`timescale 1ns/1ps
module tb_ring_node;
  import dbf_pkg::*;

  logic                    clk = 1'b0;
  logic                    reset;
  logic                    ring_in_valid;
  logic [7:0]              ring_in_data;
  logic                    ring_out_valid;
  logic [7:0]              ring_out_data;
  logic                    copy_request;
  logic [SET_BITS-1:0]     copy_set_id;
  settings_t               copy_settings;
  logic                    copy_ack;
  logic                    core_waiting;
  logic                    status_tag_error;
  logic [7:0]              retired_count;

  int                      errors = 0;
  int                      checks = 0;
  bit                      break_expectation = 1'b0;
  int                      ack_delay = 3;
  int                      seed = 1;
  logic [7:0]              shadow [28];
  settings_t               committed [SETS];
  logic [SET_BITS-1:0]     transfer_sets [$];
  settings_t               transfer_values [$];
  logic [7:0]              out_bytes [$];
  logic                    previous_valid = 1'b0;
  logic [7:0]              previous_data = '0;
  logic                    previous_reset = 1'b1;
  int                      byte_phase = 0;
  logic                    phase_addressed = 1'b0;
  logic                    phase_read = 1'b0;

  always #2.5 clk = ~clk;

  dbf_ring_node dut (
    .clk              (clk),
    .reset            (reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .copy_request     (copy_request),
    .copy_set_id      (copy_set_id),
    .copy_settings    (copy_settings),
    .copy_ack         (copy_ack),
    .core_waiting     (core_waiting),
    .status_tag_error (status_tag_error),
    .retired_count    (retired_count)
  );

  // Record a check
  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("FAIL %s: got %0h, expected %0h", what, actual, expected);
    end
  endtask

  // Settings from register bytes, written out field by field
  function automatic settings_t expected_settings();
    settings_t value;
    value = '0;
    value.vvc = shadow[0][0];
    value.deblock_disable = shadow[0][1];
    value.beta_offset_div2[0] = shadow[1][4:0];
    value.tc_offset_div2[0] = shadow[2][4:0];
    value.beta_offset_div2[1] = shadow[3][4:0];
    value.tc_offset_div2[1] = shadow[4][4:0];
    value.beta_offset_div2[2] = shadow[5][4:0];
    value.tc_offset_div2[2] = shadow[6][4:0];
    value.ladf.intervals = shadow[7][2:0];
    value.ladf.qp_offset[0] = shadow[8][6:0];
    value.ladf.qp_offset[1] = shadow[9][6:0];
    value.ladf.qp_offset[2] = shadow[10][6:0];
    value.ladf.qp_offset[3] = shadow[11][6:0];
    value.ladf.qp_offset[4] = shadow[12][6:0];
    value.ladf.lower_bound[0] = {shadow[14][1:0], shadow[13]};
    value.ladf.lower_bound[1] = {shadow[16][1:0], shadow[15]};
    value.ladf.lower_bound[2] = {shadow[18][1:0], shadow[17]};
    value.ladf.lower_bound[3] = {shadow[20][1:0], shadow[19]};
    value.width8 = {shadow[22][2:0], shadow[21]};
    value.height8 = {shadow[24][2:0], shadow[23]};
    value.ls_base = {shadow[27][1:0], shadow[26], shadow[25]};
    if (break_expectation)
      value.width8 = value.width8 ^ 11'h001;
    return value;
  endfunction

  // Keep the slice fields alone for sets 4 to 7, which carry no picture fields
  function automatic settings_t expected_copy(input int set);
    settings_t value;
    settings_t slice;
    value = expected_settings();
    if (set < PICTURE_SETS)
      return value;
    slice = '0;
    slice.deblock_disable = value.deblock_disable;
    slice.beta_offset_div2 = value.beta_offset_div2;
    slice.tc_offset_div2 = value.tc_offset_div2;
    return slice;
  endfunction

  // Check that every byte leaves one cycle later and only read data is replaced
  always @(posedge clk) begin
    if (!previous_reset && !reset) begin
      checks++;
      if (ring_out_valid !== previous_valid) begin
        errors++;
        $display("FAIL forwarding: out valid %b after in valid %b", ring_out_valid, previous_valid);
      end else if (previous_valid && !(byte_phase == 2 && phase_addressed && phase_read) && ring_out_data !== previous_data) begin
        errors++;
        $display("FAIL forwarding: out byte %h after in byte %h", ring_out_data, previous_data);
      end
    end
    if (reset && ring_out_valid) begin
      errors++;
      $display("FAIL ring_out_valid high in reset");
    end
    if (ring_out_valid)
      out_bytes.push_back(ring_out_data);
    if (previous_valid && !previous_reset) begin
      if (byte_phase == 0)
        phase_addressed = previous_data == 8'h5D;
      if (byte_phase == 1)
        phase_read = !previous_data[7];
      byte_phase = (byte_phase + 1) % 3;
    end
    if (reset)
      byte_phase = 0;
    previous_valid = ring_in_valid;
    previous_data = ring_in_data;
    previous_reset = reset;
  end

  // Acknowledge each request after a delay and record the copy
  initial begin
    copy_ack = 1'b0;
    forever begin
      @(negedge clk);
      if (copy_request && !copy_ack) begin
        logic [SET_BITS-1:0] held_set;
        settings_t held_value;
        held_set = copy_set_id;
        held_value = copy_settings;
        transfer_sets.push_back(held_set);
        transfer_values.push_back(held_value);
        repeat (ack_delay) begin
          @(negedge clk);
          if (copy_request && (copy_set_id !== held_set || copy_settings !== held_value)) begin
            errors++;
            $display("FAIL copy changed while request was high");
          end
        end
        copy_ack = 1'b1;
        while (copy_request)
          @(negedge clk);
        repeat (2)
          @(negedge clk);
        copy_ack = 1'b0;
      end
    end
  end

  // Send one packet, with random gaps between bytes
  task automatic send_packet(input logic [7:0] address, input logic [7:0] control, input logic [7:0] value,
                             output logic [7:0] reply [3]);
    int start;
    logic [7:0] packet [3];
    packet[0] = address;
    packet[1] = control;
    packet[2] = value;
    start = out_bytes.size();
    for (int index = 0; index < 3; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
      @(negedge clk);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
      repeat ($urandom_range(0, 2))
        @(negedge clk);
    end
    repeat (2)
      @(negedge clk);
    for (int index = 0; index < 3; index++)
      reply[index] = out_bytes[start + index];
  endtask

  task automatic write_register(input int index, input logic [7:0] value);
    logic [7:0] reply [3];
    send_packet(8'h5D, 8'h80 | 8'(index), value, reply);
    expect_equal("write packet passes byte 2", reply[2], value);
    if (index < 28)
      shadow[index] = value;
  endtask

  task automatic read_register(input int index, output logic [7:0] value);
    logic [7:0] reply [3];
    send_packet(8'h5D, 8'(index), 8'hA5, reply);
    expect_equal("read packet keeps byte 0", reply[0], 8'h5D);
    expect_equal("read packet keeps byte 1", reply[1], 8'(index));
    value = reply[2];
  endtask

  task automatic commit(input int set);
    write_register(8'h1C, 8'(set));
    committed[set] = expected_copy(set);
  endtask

  // Read STATUS and VALID and compare them with the sets committed since reset
  task automatic expect_valid(input string what, input logic [SETS-1:0] valid);
    logic [7:0] value;
    read_register(8'h1D, value);
    expect_equal({what, ": STATUS valid copies of sets 0 to 3"}, value[7:4], valid[3:0]);
    expect_equal({what, ": STATUS bit 3"}, value[3], 1'b0);
    read_register(8'h1F, value);
    expect_equal({what, ": VALID"}, value, valid);
  endtask

  task automatic wait_idle();
    logic [7:0] status;
    int guard = 0;
    do begin
      read_register(8'h1D, status);
      guard++;
    end while (status[0] && guard < 200);
    expect_equal("commit_busy clears", status[0], 0);
  endtask

  task automatic expect_transfers(input string what, input int sets [$]);
    expect_equal({what, ": transfer count"}, transfer_sets.size(), sets.size());
    for (int index = 0; index < sets.size() && index < transfer_sets.size(); index++) begin
      expect_equal({what, ": set order"}, transfer_sets[index], sets[index]);
      expect_equal({what, ": copy contents"}, (transfer_values[index] == committed[sets[index]]), 1);
    end
    transfer_sets.delete();
    transfer_values.delete();
  endtask

  initial begin
    logic [7:0] value;
    logic [7:0] reply [3];
    if ($test$plusargs("break"))
      break_expectation = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    core_waiting = 1'b0;
    status_tag_error = 1'b0;
    retired_count = 8'h5A;
    reset = 1'b1;
    for (int index = 0; index < 28; index++)
      shadow[index] = '0;

    // Bytes offered during reset are dropped
    $display("ring node: reset");
    repeat (4)
      @(negedge clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h5D;
    repeat (12)
      @(negedge clk);
    ring_in_valid = 1'b0;
    reset = 1'b0;

    // A packet in the first cycle after reset
    $display("ring node: first cycle after reset");
    write_register(0, 8'h03);
    read_register(0, value);
    expect_equal("CONTROL after first-cycle write", value, 8'h03);

    // Packets for other nodes pass unchanged
    $display("ring node: other nodes");
    send_packet(8'h12, 8'h81, 8'h55, reply);
    expect_equal("other node byte 0", reply[0], 8'h12);
    expect_equal("other node byte 1", reply[1], 8'h81);
    expect_equal("other node byte 2", reply[2], 8'h55);
    send_packet(8'h5C, 8'h00, 8'h77, reply);
    expect_equal("other node read keeps byte 2", reply[2], 8'h77);
    read_register(1, value);
    expect_equal("BETA_Y untouched by other node", value, 8'h00);

    // Every register reads back as written
    $display("ring node: register map");
    for (int index = 0; index < 28; index++)
      write_register(index, 8'($urandom));
    for (int index = 0; index < 28; index++) begin
      read_register(index, value);
      expect_equal($sformatf("register %0h read back", index), value, shadow[index]);
    end
    write_register(8'h1F, 8'hFF);
    read_register(8'h1F, value);
    expect_equal("VALID is read only and 0 after reset", value, 8'h00);
    send_packet(8'h5D, 8'h60 | 8'h03, 8'hA5, reply);
    expect_equal("read index ignores bits 6:5", reply[2], shadow[3]);
    send_packet(8'h5D, 8'hE0 | 8'h04, 8'h5C, reply);
    shadow[4] = 8'h5C;
    read_register(4, value);
    expect_equal("write index ignores bits 6:5", value, 8'h5C);
    write_register(8'h1E, 8'hFF);
    read_register(8'h1E, value);
    expect_equal("RETIRED is read only", value, 8'h5A);
    write_register(8'h1D, 8'hFF);
    read_register(8'h1D, value);
    expect_equal("STATUS after reset", value, 8'h00);

    // One commit
    $display("ring node: commit");
    commit(2);
    wait_idle();
    expect_transfers("single commit", '{2});
    read_register(8'h1C, value);
    expect_equal("COMMIT reads last set", value, 8'h02);
    read_register(8'h1D, value);
    expect_equal("STATUS valid copies", value, 8'h40);
    expect_valid("single commit", 8'h04);

    // A slice-only set sends its slice fields and zero picture fields
    $display("ring node: slice-only set");
    write_register(1, 8'h1B);
    write_register(7, 8'h05);
    write_register(23, 8'h6E);
    commit(6);
    wait_idle();
    expect_transfers("slice-only commit", '{6});
    read_register(8'h1C, value);
    expect_equal("COMMIT reads set 6", value, 8'h06);
    expect_valid("slice-only commit", 8'h44);

    // Only bits 2:0 of a COMMIT write name the set
    write_register(8'h1C, 8'hF8 | 8'h05);
    committed[5] = expected_copy(5);
    wait_idle();
    expect_transfers("commit with high bits set", '{5});
    read_register(8'h1C, value);
    expect_equal("COMMIT reads set 5", value, 8'h05);
    expect_valid("commit with high bits set", 8'h64);

    // Commits queue behind a slow transfer and go in set order
    $display("ring node: commit queue");
    ack_delay = 200;
    write_register(21, 8'h11);
    commit(3);
    write_register(21, 8'h22);
    write_register(2, 8'h0A);
    commit(7);
    write_register(2, 8'h15);
    commit(1);
    read_register(8'h1D, value);
    expect_equal("commit_busy while queued", value[0], 1'b1);
    write_register(21, 8'h33);
    write_register(6, 8'h1F);
    commit(4);
    write_register(21, 8'h44);
    commit(0);
    write_register(6, 8'h03);
    write_register(21, 8'h55);
    wait_idle();
    expect_transfers("queued commits", '{3, 0, 1, 4, 7});
    expect_valid("queued commits", 8'hFF);
    commit(2);
    wait_idle();
    expect_transfers("set 2 again", '{2});
    read_register(8'h1D, value);
    expect_equal("all copies valid", value[7:4], 4'hF);
    expect_valid("set 2 again", 8'hFF);

    // Waiting core gets every valid copy again
    $display("ring node: resend");
    ack_delay = 3;
    core_waiting = 1'b1;
    repeat (4)
      @(negedge clk);
    wait_idle();
    expect_transfers("resend", '{0, 1, 2, 3, 4, 5, 6, 7});
    read_register(8'h1D, value);
    expect_equal("STATUS core_waiting", value[1], 1'b1);
    status_tag_error = 1'b1;
    read_register(8'h1D, value);
    expect_equal("STATUS tag_error", value[2], 1'b1);
    core_waiting = 1'b0;
    status_tag_error = 1'b0;

    // Ring reset in the middle of a transfer clears copies and queue
    $display("ring node: ring reset");
    ack_delay = 20;
    commit(1);
    commit(5);
    commit(2);
    wait (copy_request);
    repeat (3)
      @(negedge clk);
    reset = 1'b1;
    repeat (16)
      @(negedge clk);
    reset = 1'b0;
    repeat (40)
      @(negedge clk);
    transfer_sets.delete();
    transfer_values.delete();
    read_register(8'h1D, value);
    expect_equal("no valid copy after ring reset", value[7:4], 4'h0);
    expect_equal("no queued commit after ring reset", value[0], 1'b0);
    read_register(8'h1F, value);
    expect_equal("VALID after ring reset", value, 8'h00);
    read_register(8'h1C, value);
    expect_equal("COMMIT after ring reset", value, 8'h00);
    read_register(21, value);
    expect_equal("WIDTH8 after ring reset", value, 8'h00);
    for (int index = 0; index < 28; index++)
      shadow[index] = '0;
    core_waiting = 1'b1;
    repeat (60)
      @(negedge clk);
    expect_equal("no resend without valid copies", transfer_sets.size(), 0);
    commit(3);
    wait_idle();
    expect_transfers("commit after ring reset", '{3});
    commit(5);
    wait_idle();
    expect_transfers("slice-only commit after ring reset", '{5});
    expect_valid("commits after ring reset", 8'h28);
    core_waiting = 1'b0;

    // A second core request sends only the copies committed since the ring reset
    $display("ring node: resend after ring reset");
    repeat (4)
      @(negedge clk);
    core_waiting = 1'b1;
    repeat (4)
      @(negedge clk);
    wait_idle();
    expect_transfers("resend after ring reset", '{3, 5});
    core_waiting = 1'b0;

    $display("ring node: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS ring_node");
      $finish;
    end else begin
      $display("FAIL ring_node (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL ring_node watchdog");
    $fatal(1);
  end

endmodule
