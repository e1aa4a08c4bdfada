// Output unit test
`timescale 1ns/1ps
module tb_output_unit;
  import dbf_pkg::*;

  typedef struct {
    logic [15:0]             tag;
    logic [BLOCK_BITS-1:0]   data;
    bit                      to_line_store;
    logic [LS_ADDR_BITS-1:0] line_store_address;
  } expected_t;

  typedef struct {
    int bank;
    int address;
    logic [BLOCK_BITS-1:0] data;
  } placement_t;

  typedef struct {
    int picture_index;
    int ctu_row;
    int half;
    bit has_above;
    int slot;
    int filt_end;
    int line_store_end;
    placement_t places [$];
  } half_t;

  logic                                  clk = 1'b0;
  logic                                  reset_next = 1'b1;
  logic                                  reset = 1'b1;
  bit                                    clocked = 1'b0;
  picture_t                              picture;
  logic                                  half_final;
  logic [BANKS-1:0]                      filter_read_enable;
  logic [BANKS-1:0]                      filter_write_enable;
  logic                                  output_read_request;
  logic [2:0]                            output_read_bank;
  logic [BANK_ADDR_BITS-1:0]             output_read_address;
  logic                                  output_read_grant;
  logic [BANKS-1:0][BLOCK_BITS-1:0]      bank_read_data;
  logic                                  filt_valid;
  logic                                  filt_ready;
  logic [BLOCK_BITS-1:0]                 filt_data;
  logic [15:0]                           filt_tag;
  logic                                  ls_write_valid;
  logic                                  ls_write_ready;
  logic [LS_ADDR_BITS-1:0]               ls_write_address;
  logic [BLOCK_BITS-1:0]                 ls_write_data;
  logic                                  slot_release;
  logic                                  above_release;
  logic                                  picture_idle;

  // bank ports
  logic [BANKS-1:0]                      chip_enable;
  logic [BANKS-1:0]                      write_enable;
  logic [BANK_ADDR_BITS-1:0]             address [BANKS];
  logic [BLOCK_BITS-1:0]                 write_data [BANKS];
  logic [BLOCK_BITS-1:0]                 shadow [BANKS][64];

  int                                    errors = 0;
  int                                    checks = 0;
  int                                    seed = 1;
  bit                                    break_expectation = 1'b0;
  expected_t                             filt_expected [$];
  expected_t                             line_store_expected [$];
  int                                    filt_count = 0;
  int                                    line_store_count = 0;
  int                                    filt_issued = 0;
  int                                    line_store_issued = 0;
  half_t                                 halves [$];
  int                                    slots_released = 0;
  int                                    aboves_released = 0;
  int                                    above_live [$];
  int                                    above_halves_seen [$];
  int                                    filter_percent = 50;
  int                                    refuse_percent = 10;
  int                                    ready_percent = 70;
  int                                    gap_max = 30;
  int                                    busy_length_min = 4;
  int                                    idle_low_seen = 0;
  logic [BLOCK_BITS-1:0]                 line_store_memory [int];
  logic                                  filt_valid_previous = 1'b0;
  logic                                  filt_ready_previous = 1'b0;
  logic [BLOCK_BITS-1:0]                 filt_data_previous;
  logic [15:0]                           filt_tag_previous;

  always #0.5 clk = ~clk;

  // Follow reset_next one edge later, as the reset synchronizer does
  always @(posedge clk) begin
    reset <= reset_next;
    clocked <= 1'b1;
  end

  dbf_output_unit dut (
    .clk                 (clk),
    .reset_next          (reset_next),
    .reset               (reset),
    .picture             (picture),
    .half_final          (half_final),
    .filter_read_enable  (filter_read_enable),
    .output_read_request (output_read_request),
    .output_read_bank    (output_read_bank),
    .output_read_address (output_read_address),
    .output_read_grant   (output_read_grant),
    .bank_read_data      (bank_read_data),
    .filt_valid          (filt_valid),
    .filt_ready          (filt_ready),
    .filt_data           (filt_data),
    .filt_tag            (filt_tag),
    .ls_write_valid      (ls_write_valid),
    .ls_write_ready      (ls_write_ready),
    .ls_write_address    (ls_write_address),
    .ls_write_data       (ls_write_data),
    .slot_release        (slot_release),
    .above_release       (above_release),
    .picture_idle        (picture_idle)
  );

  // Eight banks with their read registers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dbf_bank_ram u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (1'b0),
      .chip_enable  (chip_enable[b]),
      .write_enable (write_enable[b]),
      .address      (address[b]),
      .write_data   (write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL %s (at %0t)", message, $time);
  endtask

  // Check the port in every cycle of the reset after the first edge
  always @(posedge clk) begin
    if (clocked && reset === 1'b1) begin
      checks++;
      if (ls_write_valid !== 1'b0)
        fail("ls_write_valid high in a reset cycle");
    end
  end

  function automatic logic [BLOCK_BITS-1:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] tag_of(input int component, input int row, input int column, input int half,
                                         input bit above);
    return {1'b0, 1'b0, above, 1'b0, 3'((half / 2) % 8), 2'(column), 5'(row), 2'(component)};
  endfunction

  // Expected output and bank contents of every half-stripe, from the formulas
  task automatic build_picture(input int picture_index, input int width8, input int height8,
                               input logic [LS_ADDR_BITS-1:0] ls_base);
    int ctu_rows;
    int first_filt;
    ctu_rows = (height8 + 15) / 16;
    first_filt = filt_expected.size();
    for (int ctu_row = 0; ctu_row < ctu_rows; ctu_row++) begin
      for (int half = 0; half < width8; half++) begin
        half_t entry;
        int rows_left;
        bit last_row;
        int luma_rows;
        int chroma_rows;
        int slot;
        rows_left = height8 - 16 * ctu_row;
        last_row = rows_left <= 16;
        luma_rows = last_row ? 2 * rows_left : 32;
        chroma_rows = luma_rows / 2;
        slot = (ctu_row * width8 + half) % 5;
        entry.picture_index = picture_index;
        entry.ctu_row = ctu_row;
        entry.half = half;
        entry.has_above = ctu_row > 0;
        entry.slot = slot;
        entry.places = {};

        // Take above blocks from what the row above wrote
        if (ctu_row > 0) begin
          for (int block = 0; block < 4; block++) begin
            placement_t place;
            expected_t out;
            int component;
            component = (block < 2) ? 0 : block - 1;
            place.data = line_store_memory[int'(LS_ADDR_BITS'(ls_base + 4 * half + block))];
            place.address = 60 + 2 * (half % 2) + (block < 2 ? 0 : 1);
            case (block)
              0: place.bank = (2 * half - 1 + 8) % 8;
              1: place.bank = (2 * half) % 8;
              2: place.bank = (half - 1 + 8) % 8;
              default: place.bank = (half + 3) % 8;
            endcase
            entry.places.push_back(place);
            out.tag = tag_of(component, block < 2 ? 31 : 15, block < 2 ? 2 * (half % 2) + block : half % 2, half, 1'b1);
            out.data = place.data;
            out.to_line_store = 1'b0;
            filt_expected.push_back(out);
          end
        end

        // Slot blocks in output order
        for (int component = 0; component < 3; component++) begin
          int rows;
          int columns;
          rows = (component == 0) ? luma_rows : chroma_rows;
          columns = (component == 0) ? 2 : 1;
          for (int row = 0; row < rows; row++) begin
            for (int column = 0; column < columns; column++) begin
              placement_t place;
              expected_t out;
              int gx;
              gx = (component == 0) ? 2 * half + column : half;
              place.bank = (gx + row + (component == 2 ? 4 : 0)) % 8;
              place.address = 12 * slot + ((component == 0) ? column * 4 + row / 8 : (component == 1 ? 8 : 10) + row / 8);
              place.data = random_block();
              entry.places.push_back(place);
              out.data = place.data;
              out.tag = tag_of(component, row, (component == 0) ? 2 * (half % 2) + column : half % 2, half, 1'b0);
              out.to_line_store = !last_row && row == rows - 1;
              out.line_store_address = LS_ADDR_BITS'(ls_base + 4 * half + (component == 0 ? column : component + 1));
              if (out.to_line_store) begin
                line_store_expected.push_back(out);
                line_store_memory[int'(out.line_store_address)] = out.data;
              end else begin
                filt_expected.push_back(out);
              end
            end
          end
        end
        entry.filt_end = filt_expected.size();
        entry.line_store_end = line_store_expected.size();
        halves.push_back(entry);
      end
    end
    filt_expected[first_filt].tag[12] = 1'b1;
    filt_expected[filt_expected.size() - (break_expectation ? 2 : 1)].tag[14] = 1'b1;
  endtask

  // Filter traffic as the plan has it: a window reads a run of banks on even cycles only,
  // and writes the same banks back one read-to-write latency later
  logic [BANKS-1:0] write_back [int];
  int cycle_count = 0;

  always @(negedge clk) begin
    logic [BANKS-1:0] busy;
    int first;
    int length;
    busy = '0;
    cycle_count++;
    if (!reset && cycle_count % 2 == 0 && $urandom_range(0, 99) < filter_percent) begin
      first = $urandom_range(0, 7);
      length = $urandom_range(busy_length_min, 6);
      for (int offset = 0; offset < length; offset++)
        busy[(first + offset) % 8] = 1'b1;
    end
    filter_read_enable = busy;
    write_back[cycle_count + READ_TO_WRITE_CYCLES] = busy;
    filter_write_enable = write_back.exists(cycle_count) ? write_back[cycle_count] : '0;
    if (write_back.exists(cycle_count))
      write_back.delete(cycle_count);
    busy = filter_read_enable | filter_write_enable;
    #0.1;
    output_read_grant = output_read_request && !busy[output_read_bank] && $urandom_range(0, 99) >= refuse_percent;
    for (int b = 0; b < BANKS; b++) begin
      int junk_address;
      junk_address = $urandom_range(0, 63);
      chip_enable[b] = 1'b0;
      write_enable[b] = 1'b0;
      address[b] = 'x;
      write_data[b] = 'x;
      if (filter_read_enable[b]) begin
        chip_enable[b] = 1'b1;
        address[b] = 6'(junk_address);
      end else if (filter_write_enable[b]) begin
        chip_enable[b] = 1'b1;
        write_enable[b] = 1'b1;
        address[b] = 6'(junk_address);
        write_data[b] = shadow[b][junk_address];
      end else if (output_read_grant && output_read_bank == 3'(b)) begin
        chip_enable[b] = 1'b1;
        address[b] = output_read_address;
      end
    end
  end

  // Overwrite a released region so that a late read returns garbage
  task automatic poison_half(input int index, input bit above);
    foreach (halves[index].places[place]) begin
      if ((place < 4 && halves[index].has_above) == above)
        poke_word(halves[index].places[place].bank, halves[index].places[place].address, random_block());
    end
  endtask

  task automatic poke_word(input int b, input int a, input logic [BLOCK_BITS-1:0] value);
    shadow[b][a] = value;
    case (b)
      0: g_fill[0].poke(a, value);
      1: g_fill[1].poke(a, value);
      2: g_fill[2].poke(a, value);
      3: g_fill[3].poke(a, value);
      4: g_fill[4].poke(a, value);
      5: g_fill[5].poke(a, value);
      6: g_fill[6].poke(a, value);
      default: g_fill[7].poke(a, value);
    endcase
  endtask

  // Fill a half-stripe's words, as the writers would
  task automatic fill_half(input int index);
    foreach (halves[index].places[place])
      poke_word(halves[index].places[place].bank, halves[index].places[place].address, halves[index].places[place].data);
  endtask

  for (genvar b = 0; b < BANKS; b++) begin : g_fill
    function automatic void poke(input int word, input logic [BLOCK_BITS-1:0] value);
      g_bank[b].u_bank.u_ram.memory[word] = {96'd0, value};
    endfunction
  end

  // Check every block leaving on filt_ and toward the line store
  always @(posedge clk) begin
    if (reset) begin
      if (clocked) begin
        checks++;
        if (filt_valid !== 1'b0)
          fail("filt_valid high in a reset cycle");
      end
    end else begin
      if (filt_valid_previous && !filt_ready_previous) begin
        checks++;
        if (!filt_valid || filt_data !== filt_data_previous || filt_tag !== filt_tag_previous)
          fail("filt_ block changed before it was taken");
      end
      if (filt_valid && filt_ready) begin
        checks++;
        if (filt_count >= filt_expected.size())
          fail("extra filt_ block");
        else if (filt_tag !== filt_expected[filt_count].tag || filt_data !== filt_expected[filt_count].data)
          fail($sformatf("filt_ block %0d: tag %h, expected %h%s", filt_count, filt_tag, filt_expected[filt_count].tag,
                         filt_data !== filt_expected[filt_count].data ? ", data differs" : ""));
        filt_count++;
      end
      if (ls_write_valid && ls_write_ready) begin
        checks++;
        if (line_store_count >= line_store_expected.size())
          fail("extra line-store write");
        else if (ls_write_address !== line_store_expected[line_store_count].line_store_address ||
                 ls_write_data !== line_store_expected[line_store_count].data)
          fail($sformatf("line-store write %0d: address %h, expected %h", line_store_count, ls_write_address,
                         line_store_expected[line_store_count].line_store_address));
        line_store_count++;
      end
      if (slot_release) begin
        poison_half(slots_released, 1'b0);
        slots_released++;
      end
      if (above_release) begin
        poison_half(above_halves_seen[aboves_released], 1'b1);
        aboves_released++;
        void'(above_live.pop_front());
      end
      if (!picture_idle)
        idle_low_seen++;
      if (picture_idle && (filt_count != filt_issued || line_store_count != line_store_issued)) begin
        checks++;
        fail("picture_idle high with blocks still inside");
      end
    end
    filt_valid_previous = filt_valid;
    filt_ready_previous = filt_ready;
    filt_data_previous = filt_data;
    filt_tag_previous = filt_tag;
  end

  always @(negedge clk) begin
    filt_ready = $urandom_range(0, 99) < ready_percent;
    ls_write_ready = $urandom_range(0, 99) < ready_percent;
  end

  // Play the scheduler, filling and finalizing half-stripes as slots and above regions free up
  task automatic run_picture(input int first_half, input int last_half, input int first_filt, input int last_filt,
                             input int first_line_store, input int last_line_store, input bit drain);
    for (int index = first_half; index < last_half; index++) begin
      // A slow scheduler lets the output run dry between half-stripes
      if (drain && index != first_half) begin
        wait (filt_count == halves[index - 1].filt_end && line_store_count == halves[index - 1].line_store_end);
        repeat (10)
          @(negedge clk);
      end
      while (slots_released + 5 <= index)
        @(negedge clk);
      if (halves[index].has_above) begin
        bit clash;
        do begin
          clash = 1'b0;
          foreach (above_live[live])
            if (above_live[live] % 4 == halves[index].half % 4)
              clash = 1'b1;
          if (clash)
            @(negedge clk);
        end while (clash);
        above_live.push_back(halves[index].half);
        above_halves_seen.push_back(index);
      end
      fill_half(index);
      repeat ($urandom_range(0, gap_max))
        @(negedge clk);
      half_final = 1'b1;
      @(negedge clk);
      half_final = 1'b0;
      // picture_idle follows half_final two cycles later
      if (index == first_half) begin
        repeat (2)
          @(negedge clk);
        filt_issued = last_filt;
        line_store_issued = last_line_store;
      end
    end
    wait (filt_count == last_filt && line_store_count == last_line_store);
    wait (picture_idle);
    repeat (4)
      @(negedge clk);
  endtask

  initial begin
    int half_first [6];
    int filt_first [6];
    int line_store_first [6];
    int cycles;
    int start_time;
    logic [LS_ADDR_BITS-1:0] bases [5];
    int widths [5];
    int heights [5];
    if ($test$plusargs("break"))
      break_expectation = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    widths = '{6, 5, 1, 8, 8};
    heights = '{35, 16, 17, 16, 16};
    bases = '{18'h3FFF4, 18'h01230, 18'h2AAA8, 18'h00000, 18'h00000};
    for (int b = 0; b < BANKS; b++)
      for (int a = 0; a < 64; a++)
        shadow[b][a] = '0;
    for (int index = 0; index < 5; index++) begin
      half_first[index] = halves.size();
      filt_first[index] = filt_expected.size();
      line_store_first[index] = line_store_expected.size();
      build_picture(index, widths[index], heights[index], bases[index]);
    end
    half_first[5] = halves.size();
    filt_first[5] = filt_expected.size();
    line_store_first[5] = line_store_expected.size();

    half_final = 1'b0;
    picture = '0;
    reset_next = 1'b1;
    repeat (8)
      @(negedge clk);
    reset_next = 1'b0;
    @(negedge clk);
    checks++;
    if (reset || !picture_idle)
      fail("picture_idle low after reset");

    for (int index = 0; index < 5; index++) begin
      $display("output unit: picture %0d (%0d x %0d, line store base %h)", index, widths[index], heights[index], bases[index]);
      picture.width8 = 11'(widths[index]);
      picture.height8 = 11'(heights[index]);
      picture.ls_base = bases[index];
      picture.vvc = 1'(index);
      idle_low_seen = 0;
      // Last two pictures measure the read rate under filter traffic of six banks
      if (index >= 3) begin
        ready_percent = 100;
        filter_percent = (index == 3) ? 60 : 100;
        busy_length_min = 6;
        refuse_percent = 0;
        gap_max = 0;
      end
      start_time = $time;
      run_picture(half_first[index], half_first[index + 1], filt_first[index], filt_first[index + 1],
                  line_store_first[index], line_store_first[index + 1], index == 1);
      cycles = $time - start_time;
      checks++;
      if (idle_low_seen == 0)
        fail("picture_idle never fell during a picture");
      if (index >= 3)
        $display("output unit: %0d blocks in %0d cycles with six-bank windows in %0d%% of issue slots",
                 filt_first[index + 1] - filt_first[index], cycles, filter_percent);
    end

    checks++;
    if (filt_count != filt_expected.size() || line_store_count != line_store_expected.size())
      fail($sformatf("%0d of %0d blocks and %0d of %0d line-store writes", filt_count, filt_expected.size(),
                     line_store_count, line_store_expected.size()));
    checks++;
    if (slots_released != halves.size())
      fail($sformatf("%0d slot releases for %0d half-stripes", slots_released, halves.size()));
    checks++;
    begin
      int above_halves;
      above_halves = 0;
      foreach (halves[index])
        above_halves += halves[index].has_above;
      if (aboves_released != above_halves)
        fail($sformatf("%0d above releases for %0d half-stripes with above", aboves_released, above_halves));
    end

    $display("output unit: %0d blocks out, %0d line-store writes, %0d half-stripes, %0d checks",
             filt_count, line_store_count, halves.size(), checks);
    if (errors == 0) begin
      $display("PASS output_unit");
      $finish;
    end else begin
      $display("FAIL output_unit (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #3000000;
    $display("FAIL output_unit watchdog (%0d of %0d blocks)", filt_count, filt_expected.size());
    $fatal(1);
  end

endmodule
