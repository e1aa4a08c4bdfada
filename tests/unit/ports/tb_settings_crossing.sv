// Settings crossing test with resets at random times
`timescale 1ps/1ps
module tb_settings_crossing;
  import dbf_pkg::*;

  localparam int CORE_RESET_MINIMUM = 64;
  localparam int RING_RESET_MINIMUM = 16;

  logic                    core_clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    core_rst_n;
  logic                    ring_rst_n;
  logic                    core_reset;
  logic                    ring_reset;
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
  slice_settings_t [COPIES-1:0] sets;
  picture_t [PICTURE_SETS-1:0] picture_sets;
  logic [COPIES-1:0]       copy_valid;
  logic [SETS-1:0]         set_current;
  logic [SETS-1:0]         set_valid;
  logic [COPIES-1:0]       copy_busy;
  logic                    ctu_retired;
  logic                    tag_error;

  int                      errors = 0;
  int                      checks = 0;
  int                      seed = 1;
  bit                      break_expectation = 1'b0;
  logic [7:0]              shadow [28];
  logic [7:0]              image [SETS][28];
  settings_t               history [SETS][$];
  settings_t               latest [SETS];
  bit                      ring_valid [SETS];
  logic [7:0]              out_bytes [$];
  int                      retired_expected = 0;
  bit                      tag_error_expected = 1'b0;
  bit                      hold_retire = 1'b0;
  bit                      checking = 1'b0;
  int                      resets_in_transfer = 0;
  int                      core_resets = 0;
  int                      ring_resets = 0;
  int                      both_resets = 0;
  int                      captures = 0;
  int                      replacements = 0;
  int                      held_checks = 0;
  int                      retired_log_value [$];
  longint                  retired_log_time [$];
  logic [7:0]              retired_seen = '0;

  // Start the 5 ns ring clock at a random offset
  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    #($urandom_range(0, 4999));
    forever begin
      #2500 ring_clk = ~ring_clk;
    end
  end

  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  dbf_reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .test_mode  (1'b0),
    .reset_next (),
    .reset      (core_reset)
  );

  dbf_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .test_mode  (1'b0),
    .reset_next (ring_reset),
    .reset      ()
  );

  dbf_ring_node u_ring_node (
    .clk              (ring_clk),
    .reset            (ring_reset),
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

  dbf_settings_cdc u_cdc (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ring_clk         (ring_clk),
    .copy_request     (copy_request),
    .copy_set_id      (copy_set_id),
    .copy_settings    (copy_settings),
    .copy_ack         (copy_ack),
    .core_waiting     (core_waiting),
    .status_tag_error (status_tag_error),
    .retired_count    (retired_count),
    .sets             (sets),
    .picture_sets     (picture_sets),
    .copy_valid       (copy_valid),
    .set_current      (set_current),
    .set_valid        (set_valid),
    .copy_busy        (copy_busy),
    .ctu_retired      (ctu_retired),
    .tag_error        (tag_error)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL %s (at %0t)", message, $time);
  endtask

  function automatic settings_t settings_from_shadow();
    settings_t value;
    value = '0;
    value.vvc = shadow[0][0];
    value.deblock_disable = shadow[0][1];
    for (int component = 0; component < 3; component++) begin
      value.beta_offset_div2[component] = shadow[1 + 2 * component][4:0];
      value.tc_offset_div2[component] = shadow[2 + 2 * component][4:0];
    end
    value.ladf.intervals = shadow[7][2:0];
    for (int interval = 0; interval < 5; interval++)
      value.ladf.qp_offset[interval] = shadow[8 + interval][6:0];
    for (int bound = 0; bound < 4; bound++)
      value.ladf.lower_bound[bound] = {shadow[14 + 2 * bound][1:0], shadow[13 + 2 * bound]};
    value.width8 = {shadow[22][2:0], shadow[21]};
    value.height8 = {shadow[24][2:0], shadow[23]};
    value.ls_base = {shadow[27][1:0], shadow[26], shadow[25]};
    return value;
  endfunction

  function automatic slice_settings_t slice_of(input settings_t value);
    slice_settings_t slice;
    slice.deblock_disable = value.deblock_disable;
    slice.beta_offset_div2 = value.beta_offset_div2;
    slice.tc_offset_div2 = value.tc_offset_div2;
    return slice;
  endfunction

  function automatic picture_t picture_of(input settings_t value);
    picture_t picture;
    picture.vvc = value.vvc;
    picture.ladf = value.ladf;
    picture.width8 = value.width8;
    picture.height8 = value.height8;
    picture.ls_base = value.ls_base;
    return picture;
  endfunction

  // Sets 0 to 3 compare both kinds of field, sets 4 to 7 the slice fields alone
  function automatic bit same_contents(input int set, input slice_settings_t slice, input picture_t picture,
                                       input settings_t value);
    if (slice != slice_of(value))
      return 1'b0;
    return set >= PICTURE_SETS || picture == picture_of(value);
  endfunction

  // A set's slice and picture fields come from one commit, never a mix
  function automatic bit in_history(input int set, input slice_settings_t slice, input picture_t picture);
    foreach (history[set][index]) begin
      if (same_contents(set, slice, picture, history[set][index]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int copy_of(input int set, input int copy);
    return 2 * set + copy;
  endfunction

  function automatic slice_settings_t current_slice(input int set);
    return sets[copy_of(set, int'(set_current[set]))];
  endfunction

  function automatic picture_t current_picture(input int set);
    return (set < PICTURE_SETS) ? picture_sets[set] : picture_t'(0);
  endfunction

  // Stripes in the block, each bound to the current copy of every set when its first transfer is taken
  localparam int STRIPES = 4;
  bit                      stripe_live [STRIPES];
  int                      stripe_left [STRIPES];
  logic [SETS-1:0]         stripe_current [STRIPES];
  bit                      stripes_run = 1'b0;
  bit                      stripes_frozen = 1'b0;
  logic [COPIES-1:0]       busy_forced = '0;
  int                      stripes_bound = 0;

  always_comb begin
    copy_busy = busy_forced;
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      if (stripe_live[stripe]) begin
        for (int set = 0; set < SETS; set++)
          copy_busy[copy_of(set, int'(stripe_current[stripe][set]))] = 1'b1;
      end
    end
  end

  function automatic int bind_stripe(input int cycles);
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      if (!stripe_live[stripe]) begin
        stripe_live[stripe] = 1'b1;
        stripe_left[stripe] = cycles;
        stripe_current[stripe] = set_current;
        stripes_bound++;
        return stripe;
      end
    end
    return -1;
  endfunction

  // Copies, pointers and picture fields as they stood at the last falling edge
  slice_settings_t [COPIES-1:0] sets_before;
  picture_t [PICTURE_SETS-1:0]  pictures_before;
  logic [COPIES-1:0]       copy_valid_before;
  logic [COPIES-1:0]       copy_busy_before;
  logic [SETS-1:0]         set_current_before;
  logic [SETS-1:0]         set_valid_before;
  bit                      reset_before = 1'b1;

  // Check every change of the store against the previous edge, then move the stripes
  always @(negedge core_clk) begin
    if (checking && !core_reset && !reset_before) begin
      logic [COPIES-1:0] written;
      logic [PICTURE_SETS-1:0] pictures_written;
      written = '0;
      pictures_written = '0;
      for (int set = 0; set < SETS; set++) begin
        int old_copy;
        int new_copy;
        bit replaced;
        old_copy = copy_of(set, int'(set_current_before[set]));
        new_copy = copy_of(set, int'(set_current[set]));
        if (set_valid_before[set] && !set_valid[set])
          fail($sformatf("set %0d lost its valid bit outside a core reset", set));
        if (!set_valid_before[set] && set_current[set] != set_current_before[set])
          fail($sformatf("set %0d changed its current copy before its first commit", set));
        if (set_valid[set] && !copy_valid[new_copy])
          fail($sformatf("set %0d is valid but its current copy %0d is not", set, new_copy));
        for (int copy = 0; copy < 2; copy++) begin
          if (copy_valid[copy_of(set, copy)] && !set_valid[set])
            fail($sformatf("copy %0d of set %0d is valid in a set that is not", copy, set));
        end
        replaced = set_valid_before[set] && set_current[set] != set_current_before[set];
        if (set_valid_before[set] && !replaced &&
            (sets[new_copy] != sets_before[new_copy] || (set < PICTURE_SETS && picture_sets[set] != pictures_before[set])))
          fail($sformatf("current contents of set %0d replaced in place", set));
        if ((set_valid[set] && !set_valid_before[set]) || replaced) begin
          checks++;
          captures++;
          written[new_copy] = 1'b1;
          if (set < PICTURE_SETS)
            pictures_written[set] = 1'b1;
          if (!in_history(set, current_slice(set), current_picture(set)))
            fail($sformatf("core set %0d holds a value that was never committed", set));
        end
        if (replaced) begin
          replacements++;
          checks++;
          if (sets[old_copy] != sets_before[old_copy])
            fail($sformatf("set %0d lost the contents before its current ones", set));
          if (sets[new_copy] == sets_before[old_copy] && (set >= PICTURE_SETS || picture_sets[set] == pictures_before[set]))
            fail($sformatf("set %0d took a second copy of unchanged contents", set));
        end
      end
      for (int copy = 0; copy < COPIES; copy++) begin
        if (copy_valid_before[copy] && !copy_valid[copy])
          fail($sformatf("copy %0d lost its valid bit outside a core reset", copy));
        if (!copy_valid_before[copy] && copy_valid[copy] && copy != copy_of(copy / 2, int'(set_current[copy / 2])))
          fail($sformatf("copy %0d became valid without becoming current", copy));
        if (copy_valid_before[copy] && sets[copy] != sets_before[copy]) begin
          if (!written[copy])
            fail($sformatf("copy %0d changed without a commit to it", copy));
          checks++;
          if (copy_busy_before[copy]) begin
            fail($sformatf("copy %0d replaced while a stripe held it", copy));
          end
        end
        if (copy_valid_before[copy] && copy_busy_before[copy])
          held_checks++;
      end
      for (int set = 0; set < PICTURE_SETS; set++) begin
        if (set_valid_before[set] && picture_sets[set] != pictures_before[set] && !pictures_written[set])
          fail($sformatf("picture fields of set %0d changed without a commit to it", set));
      end
    end

    // Drop stripes with the core reset, as the parameter writer does
    if (core_reset) begin
      for (int stripe = 0; stripe < STRIPES; stripe++)
        stripe_live[stripe] = 1'b0;
    end else if (!stripes_frozen) begin
      for (int stripe = 0; stripe < STRIPES; stripe++) begin
        if (stripe_live[stripe]) begin
          stripe_left[stripe]--;
          if (stripe_left[stripe] <= 0)
            stripe_live[stripe] = 1'b0;
        end
      end
      if (stripes_run && $urandom_range(0, 99) < 3)
        void'(bind_stripe($urandom_range(20, 400)));
    end

    #1;
    sets_before = sets;
    pictures_before = picture_sets;
    copy_valid_before = copy_valid;
    copy_busy_before = copy_busy;
    set_current_before = set_current;
    set_valid_before = set_valid;
    reset_before = core_reset;
  end

  // Log the core's retired count for the ring-side check
  always @(posedge core_clk) begin
    if (retired_log_value.size() == 0 || retired_log_value[$] != int'(u_cdc.retired_binary)) begin
      retired_log_value.push_back(int'(u_cdc.retired_binary));
      retired_log_time.push_back($time);
    end
    while (retired_log_time.size() > 1 && retired_log_time[1] < $time - 60000) begin
      void'(retired_log_value.pop_front());
      void'(retired_log_time.pop_front());
    end
  end

  // The ring side only ever shows a count the core recently held
  always @(posedge ring_clk) begin
    if (checking && retired_count != retired_seen) begin
      bit found;
      found = 1'b0;
      foreach (retired_log_value[index]) begin
        if (retired_log_value[index] == int'(retired_count))
          found = 1'b1;
      end
      checks++;
      if (!found)
        fail($sformatf("RETIRED showed %0d, which the core never held", retired_count));
      retired_seen = retired_count;
    end
  end

  // Retire CTUs and count the ones the core saw out of reset
  initial begin
    ctu_retired = 1'b0;
    tag_error = 1'b0;
    forever begin
      repeat ($urandom_range(20, 80))
        @(negedge core_clk);
      while (hold_retire)
        @(negedge core_clk);
      ctu_retired = 1'b1;
      @(negedge core_clk);
      ctu_retired = 1'b0;
    end
  end

  // Mirror the core's count and sticky bit, sampled as the flops see them
  always @(posedge core_clk) begin
    if (core_reset) begin
      retired_expected = 0;
      tag_error_expected = 1'b0;
    end else begin
      if (ctu_retired)
        retired_expected = (retired_expected + 1) % 256;
      if (tag_error)
        tag_error_expected = 1'b1;
    end
  end

  // Collect forwarded ring bytes
  always @(posedge ring_clk) begin
    if (ring_out_valid)
      out_bytes.push_back(ring_out_data);
  end

  task automatic send_packet(input logic [7:0] address, input logic [7:0] control, input logic [7:0] value,
                             output logic [7:0] reply);
    int start;
    logic [7:0] packet [3];
    packet[0] = address;
    packet[1] = control;
    packet[2] = value;
    start = out_bytes.size();
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2)
      @(negedge ring_clk);
    reply = (out_bytes.size() >= start + 3) ? out_bytes[start + 2] : 8'hXX;
  endtask

  task automatic write_register(input int index, input logic [7:0] value);
    logic [7:0] reply;
    send_packet(8'h5D, 8'h80 | 8'(index), value, reply);
    if (index < 28)
      shadow[index] = value;
  endtask

  task automatic read_register(input int index, output logic [7:0] value);
    send_packet(8'h5D, 8'(index), 8'h00, value);
  endtask

  task automatic commit(input int set);
    settings_t value;
    value = settings_from_shadow();
    history[set].push_back(value);
    latest[set] = value;
    image[set] = shadow;
    write_register(8'h1C, 8'(set));
    ring_valid[set] = 1'b1;
  endtask

  // Write only the registers that differ from the wanted image
  task automatic load_image(input logic [7:0] wanted [28]);
    for (int index = 0; index < 28; index++) begin
      if (shadow[index] !== wanted[index])
        write_register(index, wanted[index]);
    end
  endtask

  task automatic randomize_registers(input int first, input int last);
    for (int index = first; index <= last; index++)
      write_register(index, 8'($urandom));
  endtask

  // Read STATUS until commit_busy clears
  task automatic wait_not_busy(input string what, input int reads);
    logic [7:0] status;
    int guard;
    guard = 0;
    do begin
      read_register(8'h1D, status);
      guard++;
    end while (status[0] && guard < reads);
    checks++;
    if (status[0])
      fail({what, ": commit_busy stuck"});
  endtask

  // Read STATUS for a while and expect commit_busy throughout
  task automatic expect_busy(input string what, input int reads);
    logic [7:0] status;
    for (int read = 0; read < reads; read++) begin
      read_register(8'h1D, status);
      checks++;
      if (!status[0]) begin
        fail({what, ": commit_busy fell while the commit waits"});
        break;
      end
    end
  endtask

  function automatic logic [SETS-1:0] ring_mask();
    logic [SETS-1:0] mask;
    for (int set = 0; set < SETS; set++)
      mask[set] = ring_valid[set];
    return mask;
  endfunction

  // Pull the pins low for a given number of cycles
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_resets++;
    for (int set = 0; set < SETS; set++)
      ring_valid[set] = 1'b0;
    for (int index = 0; index < 28; index++)
      shadow[index] = '0;
  endtask

  // Wait until no copy is queued or in transfer, then compare both sides
  task automatic settle_and_check(input string what);
    logic [7:0] status;
    logic [7:0] retired;
    int guard;
    logic [7:0] valid;
    repeat (40)
      @(negedge ring_clk);
    guard = 0;
    do begin
      read_register(8'h1D, status);
      guard++;
    end while (status[0] && guard < 200);
    checks++;
    if (status[0])
      fail({what, ": commit_busy stuck"});
    read_register(8'h1F, valid);
    for (int set = 0; set < SETS; set++) begin
      if (ring_valid[set]) begin
        checks++;
        if (!set_valid[set])
          fail($sformatf("%s: set %0d valid in the ring but not in the core", what, set));
        else if (current_slice(set) != (slice_of(latest[set]) ^ (break_expectation ? slice_settings_t'(1) : slice_settings_t'(0))))
          fail($sformatf("%s: slice fields of set %0d in the core differ from the last commit", what, set));
        else if (set < PICTURE_SETS && picture_sets[set] != picture_of(latest[set]))
          fail($sformatf("%s: picture fields of set %0d in the core differ from the last commit", what, set));
      end
      checks++;
      if (set < PICTURE_SETS && status[4 + set] !== ring_valid[set])
        fail($sformatf("%s: STATUS valid bit %0d is %b", what, set, status[4 + set]));
      checks++;
      if (valid[set] !== ring_valid[set])
        fail($sformatf("%s: VALID bit %0d is %b", what, set, valid[set]));
    end
    checks++;
    if (status[1] !== (set_valid == '0))
      fail($sformatf("%s: core_waiting %b with set_valid %b", what, status[1], set_valid));
    checks++;
    if (status[2] !== tag_error_expected)
      fail($sformatf("%s: STATUS tag_error %b", what, status[2]));
    hold_retire = 1'b1;
    repeat (8)
      @(negedge ring_clk);
    read_register(8'h1E, retired);
    hold_retire = 1'b0;
    checks++;
    if (retired != 8'(retired_expected))
      fail($sformatf("%s: RETIRED %0d, expected %0d", what, retired, retired_expected));
  endtask

  // Store contents saved by the directed cases
  slice_settings_t [COPIES-1:0] sets_saved;
  picture_t [PICTURE_SETS-1:0]  pictures_saved;
  logic [COPIES-1:0]       copy_valid_saved;
  logic [SETS-1:0]         set_current_saved;
  logic [SETS-1:0]         set_valid_saved;

  task automatic save_store();
    sets_saved = sets;
    pictures_saved = picture_sets;
    copy_valid_saved = copy_valid;
    set_current_saved = set_current;
    set_valid_saved = set_valid;
  endtask

  task automatic expect_store_kept(input string what);
    checks++;
    if (sets != sets_saved || picture_sets != pictures_saved || copy_valid != copy_valid_saved ||
        set_current != set_current_saved || set_valid != set_valid_saved)
      fail({what, ": the core store changed"});
  endtask

  // Expect a commit of a set to have replaced its older copy, keeping the contents before it
  task automatic expect_replaced(input string what, input int set, input slice_settings_t previous);
    checks++;
    if (set_current[set] == set_current_saved[set])
      fail($sformatf("%s: set %0d kept its current copy", what, set));
    else if (sets[copy_of(set, int'(set_current_saved[set]))] != previous)
      fail($sformatf("%s: set %0d lost the contents before its current ones", what, set));
    else if (current_slice(set) != slice_of(latest[set]))
      fail($sformatf("%s: current copy of set %0d differs from the commit", what, set));
  endtask

  initial begin
    int kind;
    int offset;
    int episodes;
    logic [SETS-1:0] valid_before_reset;
    if ($test$plusargs("break"))
      break_expectation = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int index = 0; index < 28; index++)
      shadow[index] = '0;
    repeat (40)
      @(negedge core_clk);
    repeat (20)
      @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5)
      @(negedge ring_clk);
    checking = 1'b1;

    // Plain commits
    $display("settings crossing: commits");
    for (int set = 0; set < SETS; set++) begin
      for (int index = 0; index < 28; index++)
        write_register(index, 8'($urandom));
      commit(set);
    end
    settle_and_check("initial commits");

    // Tag error is sticky until the core reset
    @(negedge core_clk);
    tag_error = 1'b1;
    @(negedge core_clk);
    tag_error = 1'b0;
    settle_and_check("tag error");
    checks++;
    if (!tag_error_expected)
      fail("tag error pulse not seen");

    // Directed cases with the stripes under the test's control
    stripes_frozen = 1'b1;

    // Unchanged commits go through with every copy held
    $display("settings crossing: unchanged commits with every copy held");
    busy_forced = '1;
    for (int index = 0; index < 2; index++) begin
      int set;
      set = (index == 0) ? 1 : 6;
      load_image(image[set]);
      save_store();
      commit(set);
      wait_not_busy($sformatf("unchanged commit of set %0d", set), 60);
      expect_store_kept($sformatf("unchanged commit of set %0d", set));
    end
    load_image(image[5]);
    write_register(0, shadow[0] ^ 8'h01);
    randomize_registers(7, 27);
    save_store();
    commit(5);
    wait_not_busy("set 5 with other picture fields", 60);
    expect_store_kept("set 5 with other picture fields");
    busy_forced = '0;
    settle_and_check("unchanged commits");

    // A new commit waits while a stripe holds the older copy, and queued commits wait with it
    for (int index = 0; index < 2; index++) begin
      int set;
      int other;
      int stripe;
      slice_settings_t previous;
      set = (index == 0) ? 2 : 7;
      other = (index == 0) ? 4 : 0;
      $display("settings crossing: set %0d waits for its older copy", set);
      randomize_registers(1, 6);
      commit(set);
      wait_not_busy($sformatf("set %0d second copy", set), 60);
      stripe = bind_stripe(0);
      previous = current_slice(set);
      save_store();
      randomize_registers(1, 6);
      commit(set);
      wait_not_busy($sformatf("set %0d into the free copy", set), 60);
      expect_replaced($sformatf("set %0d into the free copy", set), set, previous);
      previous = current_slice(set);
      save_store();
      // Sets 0 to 3 count a change of picture fields alone as new contents
      if (set < PICTURE_SETS)
        randomize_registers(21, 22);
      else
        randomize_registers(1, 6);
      commit(set);
      expect_busy($sformatf("set %0d into the held copy", set), 40);
      expect_store_kept($sformatf("set %0d into the held copy", set));
      randomize_registers(1, 6);
      commit(other);
      expect_busy($sformatf("set %0d queued behind set %0d", other, set), 10);
      expect_store_kept($sformatf("set %0d queued behind set %0d", other, set));
      stripe_live[stripe] = 1'b0;
      wait_not_busy($sformatf("set %0d after the stripe left", set), 60);
      expect_replaced($sformatf("set %0d after the stripe left", set), set, previous);
      settle_and_check($sformatf("set %0d waits for its older copy", set));
    end

    // After both resets the first commit of a set goes to the copy that a stripe bound before it
    $display("settings crossing: first commits after both resets");
    fork
      pulse_core_reset(CORE_RESET_MINIMUM);
      pulse_ring_reset(RING_RESET_MINIMUM);
    join
    repeat (10)
      @(negedge ring_clk);
    checks++;
    if (set_valid != '0 || copy_valid != '0)
      fail("core reset left a settings copy valid");
    begin
      int stripe;
      logic [SETS-1:0] bound;
      stripe = bind_stripe(0);
      bound = set_current;
      for (int index = 0; index < 2; index++) begin
        int set;
        set = (index == 0) ? 3 : 4;
        randomize_registers(0, 27);
        commit(set);
        wait_not_busy($sformatf("first commit of set %0d", set), 60);
        checks++;
        if (set_current[set] != bound[set] || !copy_valid[copy_of(set, int'(bound[set]))] ||
            current_slice(set) != slice_of(latest[set]))
          fail($sformatf("first commit of set %0d missed the copy that the stripe bound", set));
      end
      save_store();
      randomize_registers(1, 6);
      commit(3);
      wait_not_busy("second commit of set 3", 60);
      checks++;
      if (set_current[3] == bound[3])
        fail("second commit of set 3 did not take the free copy");
      save_store();
      randomize_registers(1, 6);
      commit(3);
      expect_busy("third commit of set 3", 20);
      expect_store_kept("third commit of set 3");
      stripe_live[stripe] = 1'b0;
      wait_not_busy("third commit of set 3 after the stripe left", 60);
      checks++;
      if (set_current[3] != bound[3])
        fail("third commit of set 3 did not replace the copy that the stripe held");
    end
    settle_and_check("first commits after both resets");
    stripes_frozen = 1'b0;
    stripes_run = 1'b1;

    // Resets of each kind at each offset from the start of a transfer
    $display("settings crossing: resets across the handshake");
    episodes = 0;
    for (int sweep = 0; sweep < 48; sweep++) begin
      for (kind = 0; kind < 3; kind++) begin
        int set;
        set = $urandom_range(0, SETS - 1);
        for (int change = 0; change < 4; change++)
          write_register($urandom_range(0, 27), 8'($urandom));
        commit(set);
        if ($urandom_range(0, 1))
          commit((set + 1) % SETS);
        wait (copy_request);
        offset = sweep;
        repeat (offset)
          @(negedge core_clk);
        if (copy_request || u_cdc.ack || copy_ack)
          resets_in_transfer++;
        valid_before_reset = set_valid;
        case (kind)
          0: pulse_core_reset($urandom_range(0, 3) == 0 ? $urandom_range(CORE_RESET_MINIMUM + 1, CORE_RESET_MINIMUM + 16) : CORE_RESET_MINIMUM);
          1: pulse_ring_reset($urandom_range(0, 3) == 0 ? $urandom_range(RING_RESET_MINIMUM + 1, RING_RESET_MINIMUM + 8) : RING_RESET_MINIMUM);
          default: begin
            both_resets++;
            fork
              pulse_core_reset(CORE_RESET_MINIMUM);
              begin
                repeat ($urandom_range(0, 20))
                  @(negedge core_clk);
                pulse_ring_reset(RING_RESET_MINIMUM);
              end
            join
          end
        endcase
        repeat (4)
          @(negedge ring_clk);
        // A commit right after the ring reset ends
        if (kind != 0 && $urandom_range(0, 1)) begin
          for (int index = 0; index < 28; index++)
            write_register(index, 8'($urandom));
          commit($urandom_range(0, SETS - 1));
        end
        settle_and_check($sformatf("reset kind %0d at offset %0d", kind, offset));
        checks++;
        // The core holds exactly the resent sets after a core reset, and keeps its sets through a ring reset
        if (kind == 0 && set_valid != ring_mask())
          fail($sformatf("after a core reset the core holds sets %b, the ring %b", set_valid, ring_mask()));
        if (kind == 1 && (valid_before_reset & ~set_valid) != '0)
          fail($sformatf("a ring reset dropped core sets %b", valid_before_reset & ~set_valid));
        if (kind == 2 && (ring_mask() & ~set_valid) != '0)
          fail($sformatf("after both resets the core misses sets %b", ring_mask() & ~set_valid));
        episodes++;
      end
    end

    $display("settings crossing: %0d episodes, %0d core resets, %0d ring resets, %0d together, %0d inside a transfer, %0d core captures, %0d checks",
             episodes, core_resets, ring_resets, both_resets, resets_in_transfer, captures, checks);
    $display("settings crossing: %0d stripes bound, %0d older copies replaced, %0d copy-cycles held by a stripe",
             stripes_bound, replacements, held_checks);
    if (errors == 0) begin
      $display("PASS settings_crossing");
      $finish;
    end else begin
      $display("FAIL settings_crossing (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #200000000;
    $display("FAIL settings_crossing watchdog");
    $fatal(1);
  end

endmodule
