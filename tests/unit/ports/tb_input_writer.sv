// Input writer test
`timescale 1ns/1ps
module tb_input_writer;
  import dbf_pkg::*;

  typedef struct {
    logic [15:0]           tag;
    logic [BLOCK_BITS-1:0] data;
    int                    bank;
    int                    address;
    int                    stripe_index;
    int                    half_sequence;
    int                    picture_index;
  } block_t;

  logic                                       clk = 1'b0;
  logic                                       reset_next = 1'b1;
  logic                                       reset = 1'b1;
  bit                                         clocked = 1'b0;
  logic                                       recon_valid;
  logic                                       recon_ready;
  logic [BLOCK_BITS-1:0]                      recon_data;
  logic [15:0]                                recon_tag;
  picture_t [PICTURE_SETS-1:0]                picture_sets;
  logic [SETS-1:0]                            set_valid;
  picture_t                                   picture;
  logic                                       picture_valid;
  logic                                       picture_started;
  logic                                       picture_idle;
  logic                                       tag_error;
  logic [BANKS-1:0]                           input_write_request;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]       input_write_address;
  logic [BANKS-1:0][BLOCK_BITS-1:0]           input_write_data;
  logic [BANKS-1:0]                           input_write_grant;
  logic                                       stripe_written;
  logic                                       slot_release;

  int                                         errors = 0;
  int                                         checks = 0;
  int                                         seed = 1;
  bit                                         break_expectation = 1'b0;
  block_t                                     blocks [$];
  int                                         stripe_first [$];
  int                                         stripe_blocks [$];
  int                                         stripe_halves [$];
  int                                         stripe_left [$];
  bit                                         block_written [$];
  int                                         stripes_announced = 0;
  int                                         halves_released = 0;
  int                                         half_base = 0;
  int                                         stripe_base = 0;
  int                                         tag_errors_seen = 0;
  int                                         pictures_started = 0;
  int                                         grant_percent = 60;
  int                                         release_queue [$];
  int                                         sent = 0;

  always #0.5 clk = ~clk;

  // Follow reset_next one edge later, as the reset synchronizer does
  always @(posedge clk) begin
    reset <= reset_next;
    clocked <= 1'b1;
  end

  dbf_input_writer dut (
    .clk                 (clk),
    .reset_next          (reset_next),
    .reset               (reset),
    .recon_valid         (recon_valid),
    .recon_ready         (recon_ready),
    .recon_data          (recon_data),
    .recon_tag           (recon_tag),
    .picture_sets        (picture_sets),
    .set_valid           (set_valid),
    .picture             (picture),
    .picture_valid       (picture_valid),
    .picture_started     (picture_started),
    .picture_idle        (picture_idle),
    .tag_error           (tag_error),
    .input_write_request (input_write_request),
    .input_write_address (input_write_address),
    .input_write_data    (input_write_data),
    .input_write_grant   (input_write_grant),
    .stripe_written      (stripe_written),
    .slot_release        (slot_release)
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
      if (recon_ready !== 1'b0)
        fail("recon_ready high in a reset cycle");
    end
  end

  // Build one picture's blocks in input order, with places from the bank formulas
  task automatic build_picture(input int picture_index, input int width8, input int height8, input int set);
    int ctu_columns;
    int ctu_rows;
    ctu_columns = (width8 + 15) / 16;
    ctu_rows = (height8 + 15) / 16;
    for (int ctu_row = 0; ctu_row < ctu_rows; ctu_row++) begin
      for (int ctu_column = 0; ctu_column < ctu_columns; ctu_column++) begin
        for (int stripe = 0; stripe < 8; stripe++) begin
          int first_half;
          int halves;
          int luma_rows;
          int chroma_rows;
          int stripe_index;
          first_half = 16 * ctu_column + 2 * stripe;
          if (first_half >= width8)
            continue;
          halves = (first_half + 1 < width8) ? 2 : 1;
          luma_rows = (height8 - 16 * ctu_row >= 16) ? 32 : 2 * (height8 - 16 * ctu_row);
          chroma_rows = luma_rows / 2;
          stripe_index = stripe_first.size();
          stripe_first.push_back(blocks.size());
          stripe_halves.push_back(halves);
          for (int component = 0; component < 3; component++) begin
            int rows;
            int columns;
            rows = (component == 0) ? luma_rows : chroma_rows;
            columns = (component == 0) ? 2 * halves : halves;
            for (int row = 0; row < rows; row++) begin
              for (int column = 0; column < columns; column++) begin
                block_t block;
                int gx;
                int half;
                int local_column;
                int word;
                int sequence_number;
                if (component == 0) begin
                  gx = 32 * ctu_column + 4 * stripe + column;
                  half = gx / 2;
                  local_column = gx % 2;
                  word = local_column * 4 + row / 8;
                end else begin
                  gx = 16 * ctu_column + 2 * stripe + column;
                  half = gx;
                  word = (component == 1 ? 8 : 10) + row / 8;
                end
                sequence_number = ctu_row * width8 + half;
                block.bank = (gx + row + ((component == 2 && !break_expectation) ? 4 : 0)) % 8;
                block.address = 12 * (sequence_number % 5) + word;
                block.half_sequence = half_base + sequence_number;
                block.stripe_index = stripe_index;
                block.picture_index = picture_index;
                block.tag = {2'(set), 1'b0, 1'(blocks.size() == stripe_first[stripe_index] && stripe_index == stripe_base),
                             3'(stripe), 2'(column), 5'(row), 2'(component)};
                block.data = {96'($urandom) << 64, 32'($urandom), 32'(blocks.size())};
                blocks.push_back(block);
                block_written.push_back(1'b0);
              end
            end
          end
          stripe_blocks.push_back(blocks.size() - stripe_first[stripe_index]);
          stripe_left.push_back(blocks.size() - stripe_first[stripe_index]);
        end
      end
    end
    half_base += ctu_rows * width8;
    stripe_base = stripe_first.size();
  endtask

  // Grant a share of requests while they are stable
  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++)
      input_write_grant[b] = input_write_request[b] && ($urandom_range(0, 99) < grant_percent);
  end

  // Check each bank write against its expected place
  always @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < BANKS; b++) begin
        if (input_write_request[b] && input_write_grant[b]) begin
          int index;
          index = int'(input_write_data[b][31:0]);
          checks++;
          if (index >= blocks.size() || input_write_data[b] !== blocks[index].data) begin
            fail($sformatf("bank %0d wrote unknown data", b));
          end else begin
            if (b != blocks[index].bank || int'(input_write_address[b]) != blocks[index].address)
              fail($sformatf("block %0d (tag %h) went to bank %0d word %0d, expected bank %0d word %0d", index,
                             blocks[index].tag, b, input_write_address[b], blocks[index].bank, blocks[index].address));
            if (blocks[index].half_sequence >= halves_released + SLOTS)
              fail($sformatf("block %0d written before its slot was released", index));
            if (block_written[index])
              fail($sformatf("block %0d written twice", index));
            block_written[index] = 1'b1;
            stripe_left[blocks[index].stripe_index]--;
          end
        end
      end
    end
  end

  // Each stripe announcement follows all of its writes
  always @(posedge clk) begin
    if (!reset && stripe_written) begin
      checks++;
      if (stripes_announced >= stripe_first.size())
        fail("stripe_written without a stripe");
      else if (stripe_left[stripes_announced] != 0)
        fail($sformatf("stripe %0d announced with %0d blocks unwritten", stripes_announced, stripe_left[stripes_announced]));
      if (stripes_announced > 0)
        release_queue.push_back(stripe_halves[stripes_announced - 1]);
      stripes_announced++;
    end
    if (!reset && tag_error)
      tag_errors_seen++;
    if (!reset && picture_started)
      pictures_started++;
  end

  // Release the slots of the stripe before the one just written
  initial begin
    slot_release = 1'b0;
    forever begin
      @(negedge clk);
      if (release_queue.size() != 0) begin
        int halves;
        halves = release_queue.pop_front();
        repeat ($urandom_range(0, 6))
          @(negedge clk);
        for (int half = 0; half < halves; half++) begin
          slot_release = 1'b1;
          halves_released++;
          @(negedge clk);
          slot_release = 1'b0;
          @(negedge clk);
        end
      end
    end
  end

  // Offer blocks in order with random gaps
  task automatic send_blocks(input int first, input int last, input int gap_percent);
    for (int index = first; index < last; index++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        recon_valid = 1'b0;
        recon_data = 'x;
        @(negedge clk);
      end
      recon_valid = 1'b1;
      recon_data = blocks[index].data;
      recon_tag = blocks[index].tag;
      @(posedge clk);
      while (!recon_ready)
        @(posedge clk);
      sent++;
      @(negedge clk);
      recon_valid = 1'b0;
    end
  endtask

  // Hold a picture start offered and make sure it is not taken
  task automatic expect_refused(input int index, input int cycles, input string why);
    int sent_before;
    sent_before = sent;
    recon_valid = 1'b1;
    recon_data = blocks[index].data;
    recon_tag = blocks[index].tag;
    repeat (cycles) begin
      @(posedge clk);
      checks++;
      if (recon_ready) begin
        fail({"picture start taken while ", why});
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic release_remaining(input int stripe_end);
    wait (stripes_announced == stripe_end);
    release_queue.push_back(stripe_halves[stripe_end - 1]);
    wait (release_queue.size() == 0);
    repeat (20)
      @(negedge clk);
  endtask

  task automatic check_picture(input string what, input picture_t expected);
    checks++;
    if (!picture_valid || picture !== expected)
      fail($sformatf("picture registers %h differ from %s %h", picture, what, expected));
  endtask

  initial begin
    int picture_first [5];
    int picture_stripes [5];
    int cycles;
    int start_time;
    picture_t accepted;
    if ($test$plusargs("break"))
      break_expectation = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int set = 0; set < PICTURE_SETS; set++)
      picture_sets[set] = picture_t'({$urandom, $urandom, $urandom, $urandom});
    picture_sets[1].width8 = 11'd21;
    picture_sets[1].height8 = 11'd19;
    picture_sets[2].width8 = 11'd5;
    picture_sets[2].height8 = 11'd17;
    picture_sets[0].width8 = 11'd1;
    picture_sets[0].height8 = 11'd1;
    picture_sets[3].width8 = 11'd4;
    picture_sets[3].height8 = 11'd16;
    picture_first[0] = 0;
    build_picture(0, 21, 19, 1);
    picture_stripes[0] = stripe_first.size();
    picture_first[1] = blocks.size();
    build_picture(1, 5, 17, 2);
    picture_stripes[1] = stripe_first.size();
    picture_first[2] = blocks.size();
    build_picture(2, 1, 1, 0);
    picture_stripes[2] = stripe_first.size();
    picture_first[3] = blocks.size();
    build_picture(3, 4, 16, 3);
    picture_stripes[3] = stripe_first.size();
    picture_first[4] = blocks.size();

    // Accept nothing in reset
    $display("input writer: reset");
    reset_next = 1'b1;
    recon_valid = 1'b1;
    recon_data = blocks[0].data;
    recon_tag = blocks[0].tag;
    set_valid = 8'hFF;
    picture_idle = 1'b1;
    @(posedge clk);
    repeat (10) begin
      @(posedge clk);
      checks++;
      if (!reset || recon_ready)
        fail("recon_ready high in reset");
    end
    @(negedge clk);
    set_valid = 8'h00;
    reset_next = 1'b0;
    @(negedge clk);

    // Picture 0 waits for its set
    $display("input writer: picture 0 (21 x 19) waits for set 1");
    expect_refused(0, 40, "its set is missing");

    // Set 5 is the lower-half number of set_id 1 and holds no picture fields
    set_valid = 8'b1111_0000;
    expect_refused(0, 40, "only sets 4 to 7 are valid");
    set_valid = 8'b0000_0010;
    send_blocks(0, picture_first[1], 20);
    check_picture("set 1", picture_sets[1]);

    // Picture 1 waits for the output to go idle after picture 0
    $display("input writer: picture 1 (5 x 17) waits for picture_idle, one tag error");
    set_valid = 8'b0000_0110;
    fork
      begin
        picture_idle = 1'b0;
        release_remaining(picture_stripes[0]);
        repeat (30)
          @(negedge clk);
        picture_idle = 1'b1;
      end
      expect_refused(picture_first[1], 40, "the output is busy");
    join
    blocks[picture_first[1] + 7].tag[6:2] = blocks[picture_first[1] + 7].tag[6:2] + 5'd1;
    send_blocks(picture_first[1], picture_first[1] + 1, 10);

    // Replace set 2 a cycle after its picture start was taken; the picture keeps what it took
    accepted = picture_sets[2];
    @(negedge clk);
    picture_sets[2] = picture_t'({$urandom, $urandom, $urandom, $urandom});
    picture_sets[2].width8 = 11'd3;
    picture_sets[2].height8 = 11'd33;
    send_blocks(picture_first[1] + 1, picture_first[2], 10);
    check_picture("set 2 as taken at the picture start", accepted);

    // Picture 2 needs picture_idle to fall and rise again after picture 1 started
    $display("input writer: picture 2 (1 x 1) after a stale idle");
    release_remaining(picture_stripes[1]);
    set_valid = 8'b0000_0111;
    expect_refused(picture_first[2], 40, "idle has not fallen since the last start");

    // New picture fields of set 0 that arrive before the start is taken apply to it
    accepted = picture_t'({$urandom, $urandom, $urandom, $urandom});
    accepted.width8 = 11'd1;
    accepted.height8 = 11'd1;
    picture_sets[0] = accepted;
    picture_idle = 1'b0;
    @(negedge clk);
    picture_idle = 1'b1;
    send_blocks(picture_first[2], picture_first[3], 0);
    check_picture("set 0 as replaced before the picture start", accepted);

    // Picture 3 at full rate measures throughput
    $display("input writer: picture 3 (4 x 16) at full rate");
    release_remaining(picture_stripes[2]);
    picture_idle = 1'b0;
    @(negedge clk);
    picture_idle = 1'b1;
    set_valid = 8'hFF;
    grant_percent = 100;
    send_blocks(picture_first[3], picture_first[3] + 1, 0);
    start_time = $time;
    send_blocks(picture_first[3] + 1, picture_first[4], 0);
    cycles = ($time - start_time);
    $display("input writer: %0d blocks in %0d cycles at full grant", picture_first[4] - picture_first[3] - 1, cycles);
    checks++;
    if (cycles > (picture_first[4] - picture_first[3]) * 11 / 10)
      fail("input rate below 0.9 blocks per cycle");
    release_remaining(picture_stripes[3]);
    check_picture("set 3", picture_sets[3]);

    // Totals
    checks++;
    for (int index = 0; index < blocks.size(); index++) begin
      if (!block_written[index]) begin
        fail($sformatf("block %0d never written", index));
        break;
      end
    end
    checks++;
    if (stripes_announced != stripe_first.size())
      fail($sformatf("%0d stripes announced, expected %0d", stripes_announced, stripe_first.size()));
    checks++;
    if (tag_errors_seen != 1)
      fail($sformatf("%0d tag errors, expected 1", tag_errors_seen));
    checks++;
    if (pictures_started != 4)
      fail($sformatf("%0d picture starts, expected 4", pictures_started));

    $display("input writer: %0d blocks, %0d stripes, %0d checks", blocks.size(), stripe_first.size(), checks);
    if (errors == 0) begin
      $display("PASS input_writer");
      $finish;
    end else begin
      $display("FAIL input_writer (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL input_writer watchdog");
    $fatal(1);
  end

endmodule
