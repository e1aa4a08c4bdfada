// Parameter writer test
`timescale 1ns/1ps
module tb_param_writer;
  import dbf_pkg::*;

  logic                        clk = 1'b0;
  logic                        reset_next = 1'b1;
  logic                        reset = 1'b1;
  bit                          clocked = 1'b0;
  logic                        param_valid;
  logic                        param_ready;
  logic [63:0]                 param_data;
  picture_t                    picture;
  logic                        picture_started;
  logic                        param_read_enable_v;
  logic [PARAM_ADDR_BITS-1:0]  param_read_address_v;
  logic [31:0]                 param_read_data_v;
  logic                        param_read_enable_h;
  logic [PARAM_ADDR_BITS-1:0]  param_read_address_h;
  logic [31:0]                 param_read_data_h;
  logic                        param_stripe_written;
  logic                        vertical_words_release;
  logic                        horizontal_words_release;
  logic [SETS-1:0]             set_current;
  logic [3:0][SETS-1:0]        region_copy;
  logic [COPIES-1:0]           copy_busy;

  int                          errors = 0;
  int                          checks = 0;
  int                          seed = 1;
  bit                          break_expectation = 1'b0;
  logic [63:0]                 words [$];
  int                          stripe_region [$];
  int                          stripes_written = 0;
  int                          stripes_checked = 0;
  bit                          region_live_vertical [4];
  bit                          region_live_horizontal [4];
  int                          vertical_released = 0;
  int                          horizontal_released = 0;
  int                          sent = 0;
  logic [31:0]                 vertical_expected [$];
  logic [31:0]                 horizontal_expected [$];
  bit                          stripe_last [$];
  int                          horizontal_waiting [$];
  logic [SETS-1:0]             binding [$];
  int                          live_vertical [$];
  int                          live_horizontal [$];
  int                          transfers_taken = 0;
  bit                          first_taken = 1'b0;
  logic [SETS-1:0]             set_current_taken;
  int                          binding_errors = 0;
  int                          busy_errors = 0;
  int                          most_live = 0;

  always #0.5 clk = ~clk;

  // Follow reset_next one edge later, as the reset synchronizer does
  always @(posedge clk) begin
    reset <= reset_next;
    clocked <= 1'b1;
  end

  dbf_param_writer dut (
    .clk                      (clk),
    .reset_next               (reset_next),
    .reset                    (reset),
    .scan_en                  (1'b0),
    .param_valid              (param_valid),
    .param_ready              (param_ready),
    .param_data               (param_data),
    .picture                  (picture),
    .picture_started          (picture_started),
    .param_read_enable_v      (param_read_enable_v),
    .param_read_address_v     (param_read_address_v),
    .param_read_data_v        (param_read_data_v),
    .param_read_enable_h      (param_read_enable_h),
    .param_read_address_h     (param_read_address_h),
    .param_read_data_h        (param_read_data_h),
    .param_stripe_written     (param_stripe_written),
    .vertical_words_release   (vertical_words_release),
    .horizontal_words_release (horizontal_words_release),
    .set_current              (set_current),
    .region_copy              (region_copy),
    .copy_busy                (copy_busy)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL %s (at %0t)", message, $time);
  endtask

  // Check the port in every cycle of the reset after the first edge
  always @(posedge clk) begin
    if (clocked && reset === 1'b1) begin
      checks++;
      if (param_ready !== 1'b0)
        fail("param_ready high in a reset cycle");
    end
  end

  // Macro writes land only in free regions and never meet a read
  always @(posedge clk) begin
    if (!reset) begin
      if (dut.u_vertical_ram.chip_enable && dut.u_vertical_ram.write_enable) begin
        checks++;
        if (param_read_enable_v)
          fail("vertical write in a read cycle");
        if (region_live_vertical[dut.u_vertical_ram.address[7:6]] == 1'b0)
          fail($sformatf("vertical write into region %0d, which is not allocated", dut.u_vertical_ram.address[7:6]));
      end
      if (dut.u_horizontal_ram.chip_enable && dut.u_horizontal_ram.write_enable) begin
        checks++;
        if (param_read_enable_h)
          fail("horizontal write in a read cycle");
        if (region_live_horizontal[dut.u_horizontal_ram.address[7:6]] == 1'b0)
          fail($sformatf("horizontal write into region %0d, which is not allocated", dut.u_horizontal_ram.address[7:6]));
      end
      if (param_stripe_written)
        stripes_written++;
    end
  end

  // Change the newest copies often, so that the cycle at which a stripe samples them matters
  initial begin
    set_current = '0;
    forever begin
      @(negedge clk);
      if ($urandom_range(0, 1) == 0)
        set_current = SETS'($urandom);
    end
  end

  // Follow the binding of each stripe and the words that it still holds in the block
  always @(posedge clk) begin
    if (!reset) begin
      if (vertical_words_release) begin
        if (live_vertical.size() == 0)
          fail("vertical release with no stripe live");
        else
          void'(live_vertical.pop_front());
      end
      if (horizontal_words_release) begin
        if (live_horizontal.size() == 0)
          fail("horizontal release with no stripe live");
        else
          void'(live_horizontal.pop_front());
      end

      // A first transfer taken at the last edge is consumed in this cycle and binds here. The wrong
      // expectation of +break binds at the edge that took it.
      if (first_taken) begin
        binding.push_back(break_expectation ? set_current_taken : set_current);
        live_vertical.push_back(binding.size() - 1);
        live_horizontal.push_back(binding.size() - 1);
      end
      first_taken = param_valid && param_ready && transfers_taken % 64 == 0;
      set_current_taken = set_current;
      if (param_valid && param_ready)
        transfers_taken++;
    end
  end

  // Every live stripe keeps its region's binding and holds one copy of every set
  always @(negedge clk) begin
    if (clocked) begin
      logic [COPIES-1:0] busy;
      int                live [$];
      busy = '0;
      live = {live_vertical, live_horizontal};
      foreach (live[n]) begin
        int stripe;
        stripe = live[n];
        for (int set = 0; set < SETS; set++)
          busy[2 * set + int'(binding[stripe][set])] = 1'b1;
        checks++;
        if (region_copy[stripe_region[stripe]] !== binding[stripe]) begin
          binding_errors++;
          fail($sformatf("stripe %0d: region_copy[%0d] %h, bound to %h", stripe, stripe_region[stripe],
                         region_copy[stripe_region[stripe]], binding[stripe]));
        end
      end
      if (live_horizontal.size() > most_live)
        most_live = live_horizontal.size();
      if (break_expectation)
        busy = ~busy;
      checks++;
      if (copy_busy !== busy) begin
        busy_errors++;
        fail($sformatf("copy_busy %h, expected %h", copy_busy, busy));
      end
    end
  end

  // Send one stripe's 64 transfers, marking its region in use from its first word
  task automatic send_stripe(input int stripe, input int gap_percent);
    for (int index = 0; index < 64; index++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        param_valid = 1'b0;
        @(negedge clk);
      end
      param_valid = 1'b1;
      param_data = words[64 * stripe + index];
      @(posedge clk);
      while (!param_ready)
        @(posedge clk);
      if (index == 0) begin
        checks++;
        if (region_live_vertical[stripe_region[stripe]] || region_live_horizontal[stripe_region[stripe]])
          fail($sformatf("stripe %0d taken while region %0d is in use", stripe, stripe_region[stripe]));
        region_live_vertical[stripe_region[stripe]] = 1'b1;
        region_live_horizontal[stripe_region[stripe]] = 1'b1;
      end
      sent++;
      @(negedge clk);
      param_valid = 1'b0;
    end
  endtask

  // Read back each announced stripe as the scheduler would, then release it
  initial begin
    param_read_enable_v = 1'b0;
    param_read_enable_h = 1'b0;
    vertical_words_release = 1'b0;
    horizontal_words_release = 1'b0;
    forever begin
      @(negedge clk);
      if (stripes_written > stripes_checked) begin
        int stripe;
        int vertical_index;
        int horizontal_index;
        logic [31:0] vertical_word;
        logic [31:0] horizontal_word;
        bit vertical_pending;
        bit horizontal_pending;
        int vertical_pending_index;
        int horizontal_pending_index;
        stripe = stripes_checked;
        vertical_index = 0;
        horizontal_index = 0;
        vertical_pending = 1'b0;
        horizontal_pending = 1'b0;
        while (vertical_index < 64 || horizontal_index < 64 || vertical_pending || horizontal_pending) begin
          // Data of last cycle's read is at the macro output now
          if (vertical_pending) begin
            checks++;
            if (param_read_data_v !== (words[64 * stripe + vertical_pending_index][31:0] ^ (break_expectation ? 32'h1 : 32'h0)))
              fail($sformatf("stripe %0d vertical word %0d: %h", stripe, vertical_pending_index, param_read_data_v));
          end
          if (horizontal_pending) begin
            checks++;
            if (param_read_data_h !== words[64 * stripe + horizontal_pending_index][63:32])
              fail($sformatf("stripe %0d horizontal word %0d: %h", stripe, horizontal_pending_index, param_read_data_h));
          end
          vertical_pending = 1'b0;
          horizontal_pending = 1'b0;
          param_read_enable_v = 1'b0;
          param_read_enable_h = 1'b0;
          if (vertical_index < 64 && $urandom_range(0, 2) != 0) begin
            param_read_enable_v = 1'b1;
            param_read_address_v = 8'(64 * stripe_region[stripe] + vertical_index);
            vertical_pending = 1'b1;
            vertical_pending_index = vertical_index;
            vertical_index++;
          end
          if (horizontal_index < 64 && $urandom_range(0, 2) != 0) begin
            param_read_enable_h = 1'b1;
            param_read_address_h = 8'(64 * stripe_region[stripe] + horizontal_index);
            horizontal_pending = 1'b1;
            horizontal_pending_index = horizontal_index;
            horizontal_index++;
          end
          @(negedge clk);
        end
        param_read_enable_v = 1'b0;
        param_read_enable_h = 1'b0;
        stripes_checked++;

        // Release the vertical words now and the horizontal words of the stripe before, as the H pass of the
        // next stripe does; the last stripe of a picture releases its own, as the row flush does
        horizontal_waiting.push_back(stripe);
        fork
          automatic int region = stripe_region[stripe];
          begin
            repeat ($urandom_range(0, 40))
              @(negedge clk);
            region_live_vertical[region] = 1'b0;
            vertical_words_release = 1'b1;
            @(negedge clk);
            vertical_words_release = 1'b0;
            vertical_released++;
          end
          begin
            while (horizontal_waiting.size() > 1 || (horizontal_waiting.size() == 1 && stripe_last[stripe])) begin
              automatic int waiting = horizontal_waiting.pop_front();
              repeat ($urandom_range(0, 60))
                @(negedge clk);
              // Never release a stripe's horizontal words before its vertical ones
              while (waiting == stripe && vertical_released < stripes_checked)
                @(negedge clk);
              region_live_horizontal[stripe_region[waiting]] = 1'b0;
              horizontal_words_release = 1'b1;
              @(negedge clk);
              horizontal_words_release = 1'b0;
              horizontal_released++;
            end
          end
        join
      end
    end
  end

  task automatic start_picture(input int width8, input int height8);
    @(negedge clk);
    picture.width8 = 11'(width8);
    picture.height8 = 11'(height8);
    picture_started = 1'b1;
    @(negedge clk);
    picture_started = 1'b0;
  endtask

  initial begin
    int stripes_a;
    int stripes_b;
    int stripes_c;
    if ($test$plusargs("break"))
      break_expectation = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Pictures of 5 x 33 (9 stripes), 1 x 8 (1 stripe) and 16 x 16 (8 stripes)
    stripes_a = 9;
    stripes_b = 1;
    stripes_c = 8;
    for (int stripe = 0; stripe < stripes_a + stripes_b + stripes_c; stripe++) begin
      int in_picture;
      in_picture = (stripe < stripes_a) ? stripe : (stripe < stripes_a + stripes_b) ? stripe - stripes_a : stripe - stripes_a - stripes_b;
      stripe_region.push_back(in_picture % 4);
      stripe_last.push_back(stripe == stripes_a - 1 || stripe == stripes_a
                            || stripe == stripes_a + stripes_b + stripes_c - 1);
      for (int index = 0; index < 64; index++)
        words.push_back({$urandom, $urandom});
    end
    for (int region = 0; region < 4; region++) begin
      region_live_vertical[region] = 1'b0;
      region_live_horizontal[region] = 1'b0;
    end
    picture = '0;
    picture_started = 1'b0;
    param_valid = 1'b0;
    param_data = '0;

    // Reset, then a transfer in the first cycle after it
    $display("param writer: reset");
    reset_next = 1'b1;
    @(posedge clk);
    repeat (6) begin
      @(posedge clk);
      checks++;
      if (!reset || param_ready)
        fail("param_ready high in reset");
    end
    @(negedge clk);
    reset_next = 1'b0;
    @(negedge clk);
    checks++;
    if (reset || !param_ready)
      fail("param_ready low in the first cycle after reset");

    // Stop after the first stripe while the picture size is unknown
    $display("param writer: picture A, parameters ahead of the first block");
    send_stripe(0, 0);
    repeat (30) begin
      @(posedge clk);
      checks++;
      if (param_ready)
        fail("second stripe accepted before the picture size was known");
    end
    start_picture(5, 33);
    for (int stripe = 1; stripe < stripes_a; stripe++)
      send_stripe(stripe, 30);

    // Picture B waits until every region of A is free
    $display("param writer: picture B after A");
    fork
      send_stripe(stripes_a, 0);
      begin
        wait (vertical_released == stripes_a && horizontal_released == stripes_a);
      end
    join
    start_picture(1, 8);

    // Picture C at full rate
    $display("param writer: picture C");
    wait (vertical_released == stripes_a + stripes_b && horizontal_released == stripes_a + stripes_b);
    start_picture(16, 16);
    for (int stripe = stripes_a + stripes_b; stripe < stripes_a + stripes_b + stripes_c; stripe++)
      send_stripe(stripe, 0);
    wait (stripes_checked == stripes_a + stripes_b + stripes_c);
    wait (vertical_released == stripes_checked && horizontal_released == stripes_checked);

    checks++;
    if (stripes_written != stripes_a + stripes_b + stripes_c)
      fail($sformatf("%0d stripes announced", stripes_written));
    checks++;
    if (binding.size() != stripes_a + stripes_b + stripes_c)
      fail($sformatf("%0d stripes bound", binding.size()));
    $display("param writer: %0d stripes, %0d transfers, %0d checks", stripes_written, sent, checks);
    $display("param writer: %0d binding and %0d copy_busy mismatches, up to %0d stripes holding copies", binding_errors,
             busy_errors, most_live);
    if (errors == 0) begin
      $display("PASS param_writer");
      $finish;
    end else begin
      $display("FAIL param_writer (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #400000;
    $display("FAIL param_writer watchdog (%0d stripes written, %0d checked)", stripes_written, stripes_checked);
    $fatal(1);
  end

endmodule
