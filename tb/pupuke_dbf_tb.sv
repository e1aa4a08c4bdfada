// Pupuke-DBF top-level testbench
module pupuke_dbf_tb;
  timeunit 1ns;
  timeprecision 100fs;

  // case limits
  localparam int MAX_RECON = 1 << 17;
  localparam int MAX_PARAM = 1 << 16;
  localparam int MAX_RING = 1 << 13;
  localparam int MAX_LSWR = 1 << 14;
  localparam int MAX_PICTURES = 256;
  localparam int MAX_CTUS = 4096;

  // Inputs change 50 ps after the edge that drives them, because flops behind the
  // design's clock gates are clocked a delta later and would see a same-edge change.
  localparam realtime DRIVE_DELAY = 0.05;

  // resets, as the interface specification gives them
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;

  // The pin passes two synchronizer flops and then acts on the next edge, so the
  // ports may still transfer on the first three edges after the pin falls.
  localparam int ASSERT_EDGES = 3;
  localparam int RELEASE_EDGES = 2;

  // The port flops leave reset one edge before the rest of the core, so the first cycle after
  // the synchronized core reset ends is the one that closes on the fourth edge with the pin high.
  localparam int FIRST_CYCLE_EDGE = RELEASE_EDGES + 2;

  // A bank access granted in the cycle before the synchronized reset rises reaches its macro on
  // the first edge of the reset, so the macros must be idle from the edge after it.
  localparam int MACRO_IDLE_EDGES = ASSERT_EDGES + 2;

  // clocks
  localparam real RING_PERIOD_NS = 5.0;
  localparam real DEFAULT_CORE_PERIOD_NS = 0.889;

  // A random start holds the design's assertions off until the core pin has been low for this many
  // edges. The synchronized reset has then acted on four of them, so flops behind the clock gates
  // have taken their reset values too.
  localparam int ASSERTION_HOLD_EDGES = ASSERT_EDGES + 4;

  // bench limits
  localparam int WATCHDOG_IDLE_CYCLES = 100000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int PRINTED_ERRORS = 12;
  localparam int MAX_ERRORS = 60;
  localparam int BUSY_POLLS = 1000;

  // The specification allows one CTU in at most 16,384 cycles divided by the lanes
  localparam int CTU_CYCLE_LIMIT = 16384 / dbf_pkg::LANES;

  // Hold the workload to its measured 2,918 cycles per CTU with 7 cycles of margin. This is a
  // regression bound, far inside the limit, that shows an output read losing bank cycles.
  localparam int CTU_CYCLE_REGRESSION_BOUND = 2925;

  // ring registers
  localparam logic [7:0] NODE = dbf_pkg::RING_NODE_ADDRESS;
  localparam logic [7:0] OTHER_NODE = 8'h12;
  localparam logic [4:0] REG_BETA_Y = 5'h01;
  localparam logic [4:0] REG_LS_BASE = 5'h19;
  localparam logic [4:0] REG_COMMIT = 5'h1C;
  localparam logic [4:0] REG_STATUS = 5'h1D;
  localparam logic [4:0] REG_RETIRED = 5'h1E;
  localparam logic [4:0] REG_VALID = 5'h1F;
  localparam int SETTING_REGISTERS = 28;
  localparam logic [7:0] READ_PLACEHOLDER = 8'hA5;

  // settings set numbers
  localparam int SET_NUMBERS = 8;
  localparam int PICTURE_SETS = 4;
  localparam int STRIPE_TRANSFERS = 64;

  // ring program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_COMMIT = 8'h02;
  localparam logic [7:0] OP_WAIT_RECON = 8'h03;
  localparam logic [7:0] OP_WAIT_PARAM = 8'h04;
  localparam logic [7:0] OP_POLL_BUSY = 8'h05;
  localparam logic [7:0] OP_POLL_RETIRED = 8'h06;
  localparam logic [7:0] OP_RELEASE_RECON = 8'h07;
  localparam logic [7:0] OP_RELEASE_PARAM = 8'h08;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // reconstructed blocks in
  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [159:0] recon_data = '0;
  logic [15:0] recon_tag = '0;

  // edge parameters in
  logic param_valid = 1'b0;
  logic param_ready;
  logic [63:0] param_data = '0;

  // filtered blocks out
  logic filt_valid;
  logic filt_ready = 1'b0;
  logic [159:0] filt_data;
  logic [15:0] filt_tag;

  // line store
  logic ls_rd_valid;
  logic ls_rd_ready = 1'b0;
  logic [17:0] ls_rd_addr;
  logic ls_rdata_valid = 1'b0;
  logic ls_rdata_ready;
  logic [159:0] ls_rdata = '0;
  logic ls_wr_valid;
  logic ls_wr_ready = 1'b0;
  logic [17:0] ls_wr_addr;
  logic [159:0] ls_wr_data;

  // register ring
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pupuke_dbf dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .recon_valid (recon_valid),
    .recon_ready (recon_ready),
    .recon_data (recon_data),
    .recon_tag (recon_tag),
    .param_valid (param_valid),
    .param_ready (param_ready),
    .param_data (param_data),
    .filt_valid (filt_valid),
    .filt_ready (filt_ready),
    .filt_data (filt_data),
    .filt_tag (filt_tag),
    .ls_rd_valid (ls_rd_valid),
    .ls_rd_ready (ls_rd_ready),
    .ls_rd_addr (ls_rd_addr),
    .ls_rdata_valid (ls_rdata_valid),
    .ls_rdata_ready (ls_rdata_ready),
    .ls_rdata (ls_rdata),
    .ls_wr_valid (ls_wr_valid),
    .ls_wr_ready (ls_wr_ready),
    .ls_wr_addr (ls_wr_addr),
    .ls_wr_data (ls_wr_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // case data
  logic [31:0] meta [16];
  logic [175:0] recon_lines [MAX_RECON];
  logic [63:0] param_lines [MAX_PARAM];
  logic [31:0] ring_lines [MAX_RING];
  logic [175:0] filt_lines [MAX_RECON];
  logic [179:0] lswr_lines [MAX_LSWR];
  logic [127:0] picture_lines [MAX_PICTURES];
  int recon_count = 0;
  int param_count = 0;
  int ring_count = 0;
  int filt_count = 0;
  int lswr_count = 0;
  int picture_count = 0;
  int ctu_count = 0;
  bit case_loaded = 1'b0;

  // picture and CTU tables
  int recon_start [MAX_PICTURES];
  int param_start [MAX_PICTURES];
  int filt_start [MAX_PICTURES];
  int lswr_start [MAX_PICTURES];
  int ctus_before [MAX_PICTURES];
  int ctus_in_picture [MAX_PICTURES];
  int first_use [MAX_PICTURES][SET_NUMBERS];
  int ctu_first_block [MAX_CTUS];
  longint ctu_accept_cycle [MAX_CTUS];
  int ctu_of_block [MAX_RECON];
  int picture_of_block [MAX_RECON];
  bit [SET_NUMBERS-1:0] sets_in_case = '0;
  bit [SET_NUMBERS-1:0] sets_committed_in_program = '0;

  // highest number that the case never uses, in sets 0 to 3 and in sets 4 to 7
  int free_set [2] = '{-1, -1};

  // ring program layout
  int write_run_length [MAX_RING];
  int write_run_position [MAX_RING];

  // run settings
  string test_name = "workload";
  string case_name = "";
  string case_folder = "";
  int seed = 1;
  real core_period_ns = DEFAULT_CORE_PERIOD_NS;
  bit random_stalls = 1'b0;
  int long_stall_left = 0;
  bit readback_writes = 1'b0;
  bit print_figures = 1'b0;
  int ls_latency_min = 2;
  int ls_latency_max = 12;
  int recon_prerelease = 0;
  int param_prerelease = 0;

  // reset plans
  int core_reset_plan = 0;
  bit core_reset_needs_reads = 1'b0;
  int core_reset_trigger = 0;
  bit plan_both_resets = 1'b0;
  int both_reset_trigger = 0;
  bit both_resets_done = 1'b0;
  bit plan_ring_half = 1'b0;
  bit ring_half_done = 1'b0;
  bit plan_ring_commit = 1'b0;
  bit ring_commit_done = 1'b0;
  int ring_half_trigger = 0;
  int ring_commit_trigger = 0;
  logic [2:0] spare_source = '0;
  bit plan_ring_idle = 1'b0;
  bit plan_core_half = 1'b0;
  int core_half_trigger = 0;
  bit core_half_done = 1'b0;
  bit retag_after_reset = 1'b0;
  int ring_idle_trigger = 0;
  bit ring_idle_done = 1'b0;
  bit plan_sweeps = 1'b0;
  bit sweeps_done = 1'b0;
  int sweep_commits = 0;
  bit plan_first_cycle = 1'b0;
  int first_cycle_offers = 0;
  int first_cycle_transfers = 0;
  bit together_request = 1'b0;
  int together_done = 0;
  bit plan_tag_error = 1'b0;
  bit plan_direct_resets = 1'b0;
  int release_edges = RELEASE_EDGES;
  int tag_error_index = -1;
  int case_tag_error_index = -1;
  bit inject_tag_error = 1'b0;
  bit tag_error_sent = 1'b0;

  // random sources, one per port
  logic [31:0] random_state [10];

  // results
  int error_count = 0;
  bit keep_going = 1'b0;
  bit finished = 1'b0;
  int filt_mismatches = 0;
  int lswr_mismatches = 0;

  // core-side state
  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low_edges = 0;
  bit core_powered = 1'b0;
  bit core_in_reset = 1'b0;
  bit core_grace = 1'b0;
  bit core_counting = 1'b0;
  bit core_checking = 1'b0;
  bit core_checked_before = 1'b0;
  int core_reset_countdown = CORE_RESET_CYCLES;
  bit core_reset_request = 1'b0;
  int core_reset_delay = 0;
  int core_reset_count = 0;
  bit core_level_reported = 1'b0;

  // SRAM accesses during the core reset
  bit macros_idle = 1'b0;
  longint unsigned macro_accesses_seen = 0;
  bit macro_access_reported = 1'b0;
  int macro_idle_edges = 0;
  longint unsigned macro_reset_accesses = 0;

  // streams
  int recon_index = 0;
  int param_index = 0;
  int filt_index = 0;
  int lswr_index = 0;
  int recon_released = 0;
  int param_released = 0;
  bit recon_hold = 1'b0;
  bit param_hold = 1'b0;
  bit hold_recon_at_reset = 1'b0;
  bit hold_param_at_reset = 1'b0;
  bit recon_reload = 1'b0;
  bit param_reload = 1'b0;
  bit rdata_reload = 1'b0;
  int output_picture = 0;
  int retired_offset = 0;
  longint last_progress_cycle = 0;
  longint global_limit_cycles = 0;

  // retagging onto the sweep set
  bit retag_active = 1'b0;
  logic [2:0] retag_from = '0;
  logic [2:0] retag_to = '0;
  int retag_from_commits = 0;

  // sampled outputs of the previous edge
  bit previous_filt_valid = 1'b0;
  bit previous_filt_ready = 1'b0;
  logic [175:0] previous_filt_payload = '0;
  bit previous_rd_valid = 1'b0;
  bit previous_rd_ready = 1'b0;
  logic [17:0] previous_rd_addr = '0;
  bit previous_wr_valid = 1'b0;
  bit previous_wr_ready = 1'b0;
  logic [177:0] previous_wr_payload = '0;

  // cycles in which an output offer was held by its ready, counted where the hold is checked
  int held_filt_cycles = 0;
  int held_rd_cycles = 0;
  int held_wr_cycles = 0;

  // line-store model
  typedef struct {
    logic [159:0] data;
    longint due;
  } read_return_t;
  read_return_t read_queue [$];
  logic [159:0] line_memory [int];
  longint last_read_due = 0;

  // core reset plan
  int core_resets_done = 0;
  bit core_reset_waiting = 1'b0;
  longint core_reset_wait_start = 0;
  int core_reset_count_at_request = 0;
  bit unpause_after_reset = 1'b0;
  longint retry_after_cycle = 0;

  // end of run
  bit outputs_complete = 1'b0;
  longint complete_cycle = 0;
  bit drain_done = 1'b0;

  // ring-side state
  longint ring_cycle = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_last_low_edges = 0;
  bit ring_powered = 1'b0;
  bit ring_in_reset = 1'b0;
  bit ring_grace = 1'b0;
  bit ring_level_reported = 1'b0;
  bit ring_previous_valid = 1'b0;
  logic [7:0] ring_previous_data = '0;
  bit ring_previous_is_read = 1'b0;
  int ring_in_byte = 0;
  logic [7:0] packet_node = '0;
  logic [7:0] packet_command = '0;
  int ring_read_count = 0;
  logic [7:0] ring_read_value = '0;
  bit ring_pause_request = 1'b0;
  bit ring_paused = 1'b0;
  bit ring_no_gap = 1'b0;
  int ring_pc = 0;
  int ring_resets_done = 0;
  bit quiet_resets = 1'b0;

  // register shadows
  logic [7:0] working_registers [SETTING_REGISTERS];
  logic [7:0] ring_registers [SETTING_REGISTERS];
  logic [7:0] committed_image [SET_NUMBERS][SETTING_REGISTERS];
  bit [SET_NUMBERS-1:0] committed_ever = '0;
  bit [SET_NUMBERS-1:0] ring_valid = '0;
  bit [SET_NUMBERS-1:0] core_may_hold = '0;
  int commit_param_index [SET_NUMBERS] = '{default: 0};
  logic [2:0] pending_sets [$];
  int last_committed_set = 0;

  // random start
  bit random_start = 1'b0;
  bit assertions_held = 1'b0;
  bit core_reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;

  // errors and the verdict
  task automatic report_error(input string text);
    if (finished) return;
    error_count++;
    if (error_count <= PRINTED_ERRORS) $display("ERROR [core cycle %0d] %s", core_cycle, text);
    if (error_count == PRINTED_ERRORS + 1) $display("ERROR further errors are counted but not printed");
    if (error_count >= MAX_ERRORS && !keep_going) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    $display("run %s (case %s): recon %0d/%0d, param %0d/%0d, filt %0d/%0d, lswr %0d/%0d, core cycles %0d, errors %0d", test_name,
             case_name, recon_index, recon_count, param_index, param_count, filt_index, filt_count, lswr_index, lswr_count, core_cycle,
             error_count);
    // Count this error here rather than through report_error, which calls this task
    if (assertions_held) begin
      error_count++;
      $display("ERROR [core cycle %0d] random start: the design's assertions were never turned on", core_cycle);
    end
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Count a mismatch past the printed ones; +keep_going lets a run reach its end for diagnosis
  task automatic count_mismatch();
    if (keep_going) error_count++;
    else report_error("further mismatch");
  endtask

  // List the pixels (x,y) that differ, as got/expected
  function automatic string pixel_differences(input logic [159:0] got, input logic [159:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (got[10*pixel +: 10] !== expected[10*pixel +: 10]) begin
        if (shown < 6) text = {text, $sformatf(" (%0d,%0d) %0d/%0d", pixel % 4, pixel / 4, got[10*pixel +: 10], expected[10*pixel +: 10])};
        shown++;
      end
    end
    if (shown == 0) return "data equal";
    if (shown > 6) text = {text, " ..."};
    return $sformatf("%0d pixels differ, (x,y) got/expected:%s", shown, text);
  endfunction

  task automatic fatal_error(input string text);
    report_error(text);
    finish_run();
  endtask

  // random numbers
  function automatic logic [31:0] next_random(input int source);
    logic [31:0] value;
    value = random_state[source];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[source] = value;
    return value;
  endfunction

  function automatic bit chance(input int source, input int percent);
    return (next_random(source) % 100) < percent;
  endfunction

  function automatic int random_between(input int source, input int low, input int high);
    if (high <= low) return low;
    return low + int'(next_random(source) % (high - low + 1));
  endfunction

  // Order of a block inside its CTU: stripe, component, row, column
  function automatic logic [11:0] tag_order(input logic [15:0] tag);
    return {tag[11:9], tag[1:0], tag[6:2], tag[8:7]};
  endfunction

  // Find a parameter word's set number from set_id and the half of the CTU row that holds q0
  function automatic logic [2:0] word_set(input logic [31:0] word, input int index, input bit horizontal);
    int position;
    bit lower;
    position = index % STRIPE_TRANSFERS;
    lower = horizontal ? position % 8 >= 4 : position % 32 >= 16;
    return {lower, word[31:30]};
  endfunction

  // case tables
  function automatic int picture_end_recon(input int picture);
    return picture + 1 < picture_count ? recon_start[picture + 1] : recon_count;
  endfunction

  function automatic int picture_end_param(input int picture);
    return picture + 1 < picture_count ? param_start[picture + 1] : param_count;
  endfunction

  function automatic int picture_end_filt(input int picture);
    return picture + 1 < picture_count ? filt_start[picture + 1] : filt_count;
  endfunction

  function automatic int current_picture();
    int picture;
    picture = 0;
    while (picture + 1 < picture_count && filt_start[picture + 1] <= filt_index) picture++;
    return picture;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case_file(input string name, input int count);
    if (count > 0 && !file_exists({case_folder, name})) fatal_error($sformatf("case file %s%s is missing", case_folder, name));
  endtask

  // Load the case and build its tables
  task automatic load_case();
    int ctu;
    int count;
    int position;
    logic [15:0] tag;
    logic [2:0] vertical_set;
    logic [2:0] horizontal_set;
    if (!file_exists({case_folder, "meta.hex"})) begin
      fatal_error($sformatf("case %s not found: %smeta.hex is missing", case_name, case_folder));
      return;
    end
    $readmemh({case_folder, "meta.hex"}, meta);
    recon_count = int'(meta[0]);
    param_count = int'(meta[1]);
    ring_count = int'(meta[2]);
    filt_count = int'(meta[3]);
    lswr_count = int'(meta[4]);
    picture_count = int'(meta[5]);
    ctu_count = int'(meta[6]);
    if (recon_count > MAX_RECON || param_count > MAX_PARAM || ring_count > MAX_RING || filt_count > MAX_RECON || lswr_count > MAX_LSWR
        || picture_count > MAX_PICTURES || ctu_count > MAX_CTUS) begin
      fatal_error($sformatf("case %s is larger than the bench's arrays", case_name));
      return;
    end
    if (picture_count < 1 || int'(meta[7]) != picture_count) begin
      fatal_error($sformatf("case %s: %0d pictures with a start table of %0d lines", case_name, picture_count, meta[7]));
      return;
    end
    read_case_file("recon.hex", recon_count);
    read_case_file("param.hex", param_count);
    read_case_file("ring.hex", ring_count);
    read_case_file("filt.hex", filt_count);
    read_case_file("lswr.hex", lswr_count);
    read_case_file("pictures.hex", picture_count);
    if (finished) return;
    if (recon_count > 0) $readmemh({case_folder, "recon.hex"}, recon_lines);
    if (param_count > 0) $readmemh({case_folder, "param.hex"}, param_lines);
    if (ring_count > 0) $readmemh({case_folder, "ring.hex"}, ring_lines);
    if (filt_count > 0) $readmemh({case_folder, "filt.hex"}, filt_lines);
    if (lswr_count > 0) $readmemh({case_folder, "lswr.hex"}, lswr_lines);
    $readmemh({case_folder, "pictures.hex"}, picture_lines);

    // picture starts
    for (int picture = 0; picture < picture_count; picture++) begin
      recon_start[picture] = int'(picture_lines[picture][127:96]);
      param_start[picture] = int'(picture_lines[picture][95:64]);
      filt_start[picture] = int'(picture_lines[picture][63:32]);
      lswr_start[picture] = int'(picture_lines[picture][31:0]);
    end
    for (int picture = 0; picture < picture_count; picture++) begin
      if (recon_start[picture] >= recon_count || (picture > 0 && recon_start[picture] <= recon_start[picture - 1])
          || recon_lines[recon_start[picture]][172] !== 1'b1)
        report_error($sformatf("case: picture %0d starts at recon line %0d, which is no picture start", picture, recon_start[picture]));
      if (filt_start[picture] >= filt_count || filt_lines[filt_start[picture]][172] !== 1'b1)
        report_error($sformatf("case: picture %0d starts at filt line %0d, which is no picture start", picture, filt_start[picture]));
    end
    if (recon_start[0] != 0 || param_start[0] != 0 || filt_start[0] != 0 || lswr_start[0] != 0)
      report_error("case: the first picture does not start at line 0");
    if (filt_count != recon_count)
      report_error($sformatf("case: %0d blocks enter but %0d leave", recon_count, filt_count));

    // CTU starts: luma block row 0, column 0 of stripe 0
    ctu = 0;
    for (int index = 0; index < recon_count; index++) begin
      tag = recon_lines[index][175:160];
      ctu_of_block[index] = -1;
      picture_of_block[index] = -1;
      if (tag[11:0] == 12'h000) begin
        if (ctu < MAX_CTUS) ctu_first_block[ctu] = index;
        ctu_of_block[index] = ctu;
        ctu++;
      end
    end
    if (ctu != ctu_count) report_error($sformatf("case: meta gives %0d CTUs, recon.hex starts %0d", ctu_count, ctu));

    // tags out of order inside a CTU
    for (int index = 1; index < recon_count && case_tag_error_index < 0; index++) begin
      if (recon_lines[index][171:160] != 12'h000
          && tag_order(recon_lines[index][175:160]) <= tag_order(recon_lines[index - 1][175:160]))
        case_tag_error_index = index;
    end

    // blame the block before when the one after it is back in order
    if (case_tag_error_index >= 2
        && tag_order(recon_lines[case_tag_error_index][175:160]) > tag_order(recon_lines[case_tag_error_index - 2][175:160]))
      case_tag_error_index--;
    for (int picture = 0; picture < picture_count; picture++) begin
      picture_of_block[recon_start[picture]] = picture;
      ctus_before[picture] = 0;
      ctus_in_picture[picture] = 0;
      for (int index = 0; index < ctu && index < MAX_CTUS; index++) begin
        if (ctu_first_block[index] < recon_start[picture]) ctus_before[picture]++;
        else if (ctu_first_block[index] < picture_end_recon(picture)) ctus_in_picture[picture]++;
      end
    end

    // Check stripe alignment, because a word's set depends on its index within the stripe
    if (param_count % STRIPE_TRANSFERS != 0) report_error($sformatf("case: %0d parameter transfers, not whole stripes", param_count));
    for (int picture = 0; picture < picture_count; picture++) begin
      if (param_start[picture] % STRIPE_TRANSFERS != 0)
        report_error($sformatf("case: picture %0d starts at parameter transfer %0d, inside a stripe", picture, param_start[picture]));
    end

    // settings sets each picture uses, and their first parameter word
    for (int picture = 0; picture < picture_count; picture++) begin
      for (int set = 0; set < SET_NUMBERS; set++) first_use[picture][set] = -1;
      tag = recon_lines[recon_start[picture]][175:160];
      first_use[picture][tag[15:14]] = param_start[picture];
      sets_in_case[tag[15:14]] = 1'b1;
      for (int index = param_start[picture]; index < picture_end_param(picture); index++) begin
        vertical_set = word_set(param_lines[index][31:0], index, 1'b0);
        horizontal_set = word_set(param_lines[index][63:32], index, 1'b1);
        if (first_use[picture][vertical_set] < 0) first_use[picture][vertical_set] = index;
        if (first_use[picture][horizontal_set] < 0) first_use[picture][horizontal_set] = index;
        sets_in_case[vertical_set] = 1'b1;
        sets_in_case[horizontal_set] = 1'b1;
      end
    end

    // write runs between commits, for the half-written register set
    for (int pc = 0; pc < ring_count; pc++) begin
      write_run_length[pc] = 0;
      write_run_position[pc] = -1;
      if (ring_lines[pc][31:24] == OP_COMMIT) sets_committed_in_program[ring_lines[pc][18:16]] = 1'b1;
    end
    position = 0;
    for (int pc = 0; pc < ring_count; pc++) begin
      if (ring_lines[pc][31:24] == OP_COMMIT) begin
        count = position;
        for (int back = pc - 1; back >= 0 && position > 0; back--) begin
          if (ring_lines[back][31:24] == OP_COMMIT) break;
          if (ring_lines[back][31:24] == OP_WRITE) begin
            position--;
            write_run_length[back] = count;
            write_run_position[back] = position;
          end
        end
        position = 0;
      end else if (ring_lines[pc][31:24] == OP_WRITE) begin
        position++;
      end
    end
    for (int set = SET_NUMBERS - 1; set >= 0; set--) begin
      if (!sets_in_case[set] && !sets_committed_in_program[set] && free_set[set / PICTURE_SETS] < 0) free_set[set / PICTURE_SETS] = set;
    end

    global_limit_cycles = 400000 + 60000 * longint'(ctu_count);
    $display("case %s loaded from %s: recon %0d, param %0d, ring %0d, filt %0d, lswr %0d, pictures %0d, CTUs %0d", case_name, case_folder,
             recon_count, param_count, ring_count, filt_count, lswr_count, picture_count, ctu_count);
    for (int picture = 0; picture < picture_count; picture++)
      $display("picture %0d: recon %0d, param %0d, filt %0d, lswr %0d, CTUs %0d", picture, recon_start[picture], param_start[picture],
               filt_start[picture], lswr_start[picture], ctus_in_picture[picture]);
    case_loaded = 1'b1;
  endtask

  // Choose what this run does
  task automatic configure_run();
    int start_index;
    string stall_note;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("case_dir=%s", case_folder)) case_folder = {"tests/cases/", case_name, "/"};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = DEFAULT_CORE_PERIOD_NS;
    keep_going = $test$plusargs("keep_going");
    for (int source = 0; source < 10; source++) begin
      random_state[source] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(source + 1) * 32'h85EB_CA6B);
      if (random_state[source] == 0) random_state[source] = 32'h1234_5678;
      void'(next_random(source));
    end
    case (test_name)
      "workload": print_figures = 1'b1;
      "hevc_slices", "vvc_long", "chroma_units", "picture_edges": ;
      "settings_order": readback_writes = 1'b1;
      "backpressure": begin
        random_stalls = 1'b1;
        ls_latency_min = 1;
        ls_latency_max = 30;
      end
      "core_reset": begin
        core_reset_plan = 1;
        core_reset_needs_reads = 1'b1;
        plan_core_half = 1'b1;
        plan_first_cycle = 1'b1;
        ls_latency_min = 24;
        ls_latency_max = 64;
      end
      "ring_reset": begin
        plan_ring_half = 1'b1;
        plan_ring_commit = 1'b1;
      end
      "both_resets": plan_both_resets = 1'b1;
      "reset_first_cycle": begin
        plan_sweeps = 1'b1;
        core_reset_plan = 1;
        plan_ring_idle = 1'b1;
        plan_first_cycle = 1'b1;
      end
      "tag_error": begin
        plan_tag_error = 1'b1;
        plan_direct_resets = 1'b1;
      end
      default: fatal_error($sformatf("unknown test %s", test_name));
    endcase
    if (finished) return;

    // Take the reset pins directly, so that a reset acts and ends on the next edge
    if (plan_direct_resets) begin
      test_mode = 1'b1;
      release_edges = 0;
    end
    load_case();
    if (finished) return;

    // place the planned events in mid-traffic
    core_reset_trigger = recon_count * random_between(8, 35, 45) / 100;
    both_reset_trigger = recon_count * random_between(8, 35, 50) / 100;
    ring_idle_trigger = recon_count * random_between(8, 60, 70) / 100;
    ring_half_trigger = recon_count * random_between(8, 20, 30) / 100;
    ring_commit_trigger = recon_count * random_between(8, 55, 65) / 100;
    core_half_trigger = recon_count * random_between(8, 20, 30) / 100;
    if (plan_both_resets || plan_sweeps) recon_prerelease = ctu_count > 1 ? ctu_first_block[1] : recon_count;
    if (plan_sweeps) param_prerelease = param_count < dbf_pkg::PARAM_WORDS_PER_STRIPE ? param_count : dbf_pkg::PARAM_WORDS_PER_STRIPE;
    if (plan_tag_error && case_tag_error_index >= 0) begin
      tag_error_index = case_tag_error_index;
      $display("tag_error: the case gives block %0d the tag %h, out of order between %h and %h", tag_error_index,
               recon_lines[tag_error_index][175:160], recon_lines[tag_error_index - 1][175:160], recon_lines[tag_error_index + 1][175:160]);
    end else if (plan_tag_error) begin
      inject_tag_error = 1'b1;
      start_index = recon_count / 3;
      for (int index = start_index; index < recon_count; index++) begin
        if (recon_lines[index][172] !== 1'b1 && ctu_of_block[index] < 0) begin
          tag_error_index = index;
          break;
        end
      end
      if (tag_error_index < 0) fatal_error("tag_error: the case has no block to give a wrong tag");
      else $display("tag_error: the bench gives block %0d a wrong row", tag_error_index);
    end else if (case_tag_error_index >= 0) begin
      report_error($sformatf("case: block %0d has the tag %h, out of order between %h and %h", case_tag_error_index,
                             recon_lines[case_tag_error_index][175:160], recon_lines[case_tag_error_index - 1][175:160],
                             recon_lines[case_tag_error_index + 1][175:160]));
    end
    stall_note = "";
    if (random_stalls) stall_note = ", random back-pressure";
    if (plan_direct_resets) stall_note = {stall_note, ", test_mode 1 (reset pins bypass the synchronizers)"};
    $display("run %s: case %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns, line-store latency %0d to %0d%s", test_name, case_name,
             seed, core_period_ns, RING_PERIOD_NS, ls_latency_min, ls_latency_max, stall_note);
  endtask

  // Hold the design's assertions off from a random start. Several of them judge flops before reset has
  // acted, and one reads a synchronized reset that is itself random until its synchronizer has filled.
  // The scope argument is ignored by Verilator 5.046, which switches every assertion. The bench has
  // none of its own, so that is harmless.
  initial begin
    random_start = $test$plusargs("random_start");
    if (random_start) begin
      $assertoff(0, dut);
      assertions_held = 1'b1;
      $display("random start: design assertions held off until both resets have acted");
    end
    configure_run();
  end

  // Turn the assertions on once both synchronized resets have acted
  task automatic release_assertions();
    if (!assertions_held) return;
    if (!core_rst_n && core_low_edges >= ASSERTION_HOLD_EDGES) core_reset_acted = 1'b1;
    if (!ring_rst_n && ring_low_edges > ASSERT_EDGES) ring_reset_acted = 1'b1;
    if (core_reset_acted && ring_reset_acted) begin
      $asserton(0, dut);
      assertions_held = 1'b0;
      $display("random start: design assertions on at core cycle %0d, core reset edge %0d, ring reset edge %0d", core_cycle,
               core_low_edges, ring_low_edges);
    end
  endtask

  // Generate the core clock from +period_ns
  initial begin : core_clock
    longint period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = DEFAULT_CORE_PERIOD_NS;
    period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // Offset the ring clock by half a picosecond so that its edges never meet a core edge
  initial begin : ring_clock
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(1.2005 + real'((phase_seed * 7) % 47) * 0.1);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // core clock domain
  always @(posedge core_clk) begin
    if (case_loaded && !finished) begin
      core_cycle++;
      track_core_reset();
      release_assertions();
      check_core_levels();
      check_first_cycle();
      take_core_transfers();
      core_reset_effects();
      plan_core_reset();
      drive_core_reset();
      drive_core_sources();
      check_core_progress();
    end
  end

  // Classify this edge against the core reset pin
  task automatic track_core_reset();
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) core_last_low_edges = core_low_edges;
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end
    core_grace = !core_rst_n && core_low_edges <= ASSERT_EDGES;
    core_in_reset = (!core_rst_n && core_low_edges > ASSERT_EDGES)
                    || (core_rst_n && core_high_edges <= release_edges && core_last_low_edges > ASSERT_EDGES);
    if (core_rst_n && core_high_edges > release_edges) core_powered = 1'b1;
    core_counting = core_powered && !core_in_reset;
    core_checked_before = core_checking;
    core_checking = core_powered && !core_in_reset && !core_grace;
    macros_idle = core_in_reset && (core_rst_n || core_low_edges >= MACRO_IDLE_EDGES);
  endtask

  // Sample the SRAM models between edges, once every gated clock of the last edge has acted
  always @(negedge core_clk) begin
    if (case_loaded && !finished) check_macro_accesses();
  end

  // Check that no SRAM macro is accessed during the core reset
  task automatic check_macro_accesses();
    longint unsigned accesses;
    accesses = macro_access_pkg::accesses - macro_accesses_seen;
    macro_accesses_seen = macro_access_pkg::accesses;
    if (!macros_idle) begin
      macro_access_reported = 1'b0;
      return;
    end
    macro_idle_edges++;
    macro_reset_accesses += accesses;
    if (accesses != 0 && !macro_access_reported) begin
      report_error($sformatf("SRAM macro accessed during the core reset (edge %0d of the pulse): access count %0d, the last by %s",
                             core_rst_n ? CORE_RESET_CYCLES + core_high_edges : core_low_edges, accesses,
                             macro_access_pkg::last_macro));
      macro_access_reported = 1'b1;
    end
  endtask

  // Check reset levels and unknown values on the core ports
  task automatic check_core_levels();
    if (core_in_reset) begin
      if (recon_ready !== 1'b0 || param_ready !== 1'b0 || ls_rdata_ready !== 1'b0 || filt_valid !== 1'b0 || ls_rd_valid !== 1'b0
          || ls_wr_valid !== 1'b0) begin
        if (!core_level_reported)
          report_error($sformatf("core port active during the core reset (edge %0d of the pulse): recon_ready %b param_ready %b ls_rdata_ready %b filt_valid %b ls_rd_valid %b ls_wr_valid %b",
                                 core_rst_n ? CORE_RESET_CYCLES + core_high_edges : core_low_edges, recon_ready, param_ready,
                                 ls_rdata_ready, filt_valid, ls_rd_valid, ls_wr_valid));
        core_level_reported = 1'b1;
      end
    end else begin
      core_level_reported = 1'b0;
    end
    if (core_checking) begin
      if ($isunknown({recon_ready, param_ready, filt_valid, ls_rd_valid, ls_rdata_ready, ls_wr_valid}))
        report_error($sformatf("unknown value on a valid or ready output: recon_ready %b param_ready %b filt_valid %b ls_rd_valid %b ls_rdata_ready %b ls_wr_valid %b",
                               recon_ready, param_ready, filt_valid, ls_rd_valid, ls_rdata_ready, ls_wr_valid));
      if (filt_valid === 1'b1 && $isunknown({filt_tag, filt_data})) report_error("unknown value on filt_data or filt_tag while filt_valid");
      if (ls_rd_valid === 1'b1 && $isunknown(ls_rd_addr)) report_error("unknown value on ls_rd_addr while ls_rd_valid");
      if (ls_wr_valid === 1'b1 && $isunknown({ls_wr_addr, ls_wr_data})) report_error("unknown value on ls_wr_ while ls_wr_valid");
    end

    // hold offers until ready
    if (core_checking && core_checked_before) begin
      if (previous_filt_valid && !previous_filt_ready) begin
        held_filt_cycles++;
        if (filt_valid !== 1'b1) report_error($sformatf("filt_valid fell without a transfer (block %0d)", filt_index));
        else if ({filt_tag, filt_data} !== previous_filt_payload)
          report_error($sformatf("filt_data or filt_tag changed while waiting for filt_ready (block %0d)", filt_index));
      end
      if (previous_rd_valid && !previous_rd_ready) begin
        held_rd_cycles++;
        if (ls_rd_valid !== 1'b1) report_error("ls_rd_valid fell without a transfer");
        else if (ls_rd_addr !== previous_rd_addr) report_error("ls_rd_addr changed while waiting for ls_rd_ready");
      end
      if (previous_wr_valid && !previous_wr_ready) begin
        held_wr_cycles++;
        if (ls_wr_valid !== 1'b1) report_error("ls_wr_valid fell without a transfer");
        else if ({ls_wr_addr, ls_wr_data} !== previous_wr_payload) report_error("ls_wr_addr or ls_wr_data changed while waiting for ls_wr_ready");
      end
    end
    previous_filt_valid = filt_valid === 1'b1;
    previous_filt_ready = filt_ready;
    previous_filt_payload = {filt_tag, filt_data};
    previous_rd_valid = ls_rd_valid === 1'b1;
    previous_rd_ready = ls_rd_ready;
    previous_rd_addr = ls_rd_addr;
    previous_wr_valid = ls_wr_valid === 1'b1;
    previous_wr_ready = ls_wr_ready;
    previous_wr_payload = {ls_wr_addr, ls_wr_data};
  endtask

  // Check the parameter transfer in the first cycle after each synchronized core reset ends
  task automatic check_first_cycle();
    if (!core_rst_n || core_high_edges != FIRST_CYCLE_EDGE || core_last_low_edges <= ASSERT_EDGES || release_edges != RELEASE_EDGES) return;
    if (param_valid) begin
      first_cycle_offers++;
      if (param_ready !== 1'b1) report_error($sformatf("param_ready is %b in the first cycle after core reset %0d ends", param_ready, core_reset_count - 1));
      else first_cycle_transfers++;
    end
  endtask

  // Form the tag and data of a block as the source sends it
  function automatic logic [15:0] recon_tag_of(input int index);
    logic [15:0] tag;
    tag = recon_lines[index][175:160];
    if (inject_tag_error && index == tag_error_index) tag[2] = ~tag[2];

    // A first block can name only sets 0 to 3, so a retag between sets 4 to 7 leaves picture starts alone
    if (retag_active && tag[12] && retag_from < PICTURE_SETS && retag_to < PICTURE_SETS && tag[15:14] == retag_from[1:0])
      tag[15:14] = retag_to[1:0];
    return tag;
  endfunction

  // Retag by set number, which keeps the half of the CTU row that set_id cannot change
  function automatic logic [63:0] param_word_of(input int index);
    logic [63:0] word;
    word = param_lines[index];
    if (retag_active && word_set(word[31:0], index, 1'b0) == retag_from) word[31:30] = retag_to[1:0];
    if (retag_active && word_set(word[63:32], index, 1'b1) == retag_from) word[63:62] = retag_to[1:0];
    return word;
  endfunction

  // Move the traffic of one set onto another of the same half, until the first set is committed again
  task automatic plan_retag(input logic [2:0] from, input logic [2:0] to, input int commits_seen);
    if (from / PICTURE_SETS != to / PICTURE_SETS)
      fatal_error($sformatf("bench: a retag from set %0d to set %0d crosses the halves of the CTU row", from, to));
    retag_from = from;
    retag_to = to;
    retag_from_commits = commits_seen;
  endtask

  int refused_before_commit = 0;
  bit refusal_reported = 1'b0;

  // transfers on this edge
  bit recon_fired = 1'b0;
  bit param_fired = 1'b0;
  bit rdata_fired = 1'b0;

  task automatic take_core_transfers();
    int set;
    int picture;
    logic [175:0] expected;
    logic [179:0] expected_write;
    recon_fired = 1'b0;
    param_fired = 1'b0;
    rdata_fired = 1'b0;
    if (!core_counting) return;

    // first CTU offered ahead of any commit
    if (recon_valid && recon_ready !== 1'b1 && committed_ever == '0) refused_before_commit++;

    // reconstructed block taken
    if (recon_valid && recon_ready === 1'b1) begin
      recon_fired = 1'b1;
      last_progress_cycle = core_cycle;
      picture = picture_of_block[recon_index];
      if (picture >= 0) begin
        set = recon_tag[15:14];
        if (picture > 0 && filt_index < filt_start[picture])
          report_error($sformatf("picture %0d started with %0d blocks of picture %0d still in the block", picture,
                                 filt_start[picture] - filt_index, picture - 1));
        if (!core_may_hold[set]) report_error($sformatf("picture %0d started before settings set %0d was committed", picture, set));
        if (!quiet_resets) $display("picture %0d: first block taken at core cycle %0d", picture, core_cycle);
        if (refused_before_commit > 0 && !refusal_reported) begin
          $display("power-up: recon_ready stayed low for %0d cycles with the first CTU offered before any commit", refused_before_commit);
          refusal_reported = 1'b1;
        end
      end
      if (ctu_of_block[recon_index] >= 0) ctu_accept_cycle[ctu_of_block[recon_index]] = core_cycle;
      if (plan_tag_error && recon_index == tag_error_index) begin
        tag_error_sent = 1'b1;
        $display("tag_error: block %0d with tag %h taken at core cycle %0d", recon_index, recon_tag, core_cycle);
      end
      recon_index++;
    end

    // parameter transfer taken
    if (param_valid && param_ready === 1'b1) begin
      param_fired = 1'b1;
      last_progress_cycle = core_cycle;
      param_index++;
    end

    // filtered block out
    if (filt_valid === 1'b1 && filt_ready) begin
      last_progress_cycle = core_cycle;
      if (filt_index >= filt_count) begin
        report_error($sformatf("filt_ block beyond the %0d expected: tag %h data %h", filt_count, filt_tag, filt_data));
      end else begin
        expected = filt_lines[filt_index];
        if ({filt_tag, filt_data} !== expected) begin
          filt_mismatches++;
          if (filt_mismatches <= 8)
            report_error($sformatf("filt block %0d (picture %0d) mismatch: tag %h expected %h, %s", filt_index, output_picture,
                                   filt_tag, expected[175:160], pixel_differences(filt_data, expected[159:0])));
          else count_mismatch();
        end
        filt_index++;
        while (output_picture < picture_count && filt_index >= picture_end_filt(output_picture)) begin
          $display("picture %0d done: %0d blocks out, %0d line-store writes, core cycle %0d", output_picture,
                   picture_end_filt(output_picture) - filt_start[output_picture], lswr_index - lswr_start[output_picture], core_cycle);
          output_picture++;
          if (output_picture >= picture_count) break;
        end
      end
    end

    // line-store write, completed before any later read
    if (ls_wr_valid === 1'b1 && ls_wr_ready) begin
      last_progress_cycle = core_cycle;
      if (lswr_index >= lswr_count) begin
        report_error($sformatf("line-store write beyond the %0d expected: address %h", lswr_count, ls_wr_addr));
      end else begin
        expected_write = lswr_lines[lswr_index];
        if ({2'b00, ls_wr_addr, ls_wr_data} !== expected_write) begin
          lswr_mismatches++;
          if (lswr_mismatches <= 8)
            report_error($sformatf("line-store write %0d mismatch: address %h expected %h, %s", lswr_index, ls_wr_addr,
                                   expected_write[177:160], pixel_differences(ls_wr_data, expected_write[159:0])));
          else count_mismatch();
        end
        lswr_index++;
      end
      line_memory[int'(ls_wr_addr)] = ls_wr_data;
    end

    // line-store read request
    if (ls_rd_valid === 1'b1 && ls_rd_ready) begin
      last_progress_cycle = core_cycle;
      if (outputs_complete) report_error($sformatf("line-store read of %h after the last block left", ls_rd_addr));
      if (!line_memory.exists(int'(ls_rd_addr))) begin
        report_error($sformatf("line-store read of address %h, which was never written", ls_rd_addr));
        read_queue.push_back('{data: '0, due: 0});
      end else begin
        last_read_due = core_cycle + longint'(random_between(3, ls_latency_min, ls_latency_max));
        read_queue.push_back('{data: line_memory[int'(ls_rd_addr)], due: last_read_due});
      end
    end

    // line-store read data taken
    if (ls_rdata_valid && ls_rdata_ready === 1'b1) begin
      rdata_fired = 1'b1;
      last_progress_cycle = core_cycle;
      if (read_queue.size() > 0) void'(read_queue.pop_front());
    end
  endtask

  // Apply what a core reset does to the neighbours
  task automatic core_reset_effects();
    int picture;
    string ring_note;
    if (!core_rst_n && core_low_edges == 1) begin
      core_reset_count++;
      core_may_hold = ring_valid;
      ring_note = "";
      if (ring_paused) ring_note = ", ring idle";
      if (core_reset_count > 1 && !quiet_resets)
        $display("core reset %0d asserted at core cycle %0d: %0d line-store reads outstanding%s", core_reset_count - 1, core_cycle,
                 read_queue.size(), ring_note);
    end
    if (!core_rst_n) begin
      if (read_queue.size() > 0 || ls_rdata_valid) rdata_reload = 1'b1;
      read_queue.delete();
    end

    // restart the sources at the current picture
    if (!core_rst_n && core_low_edges == ASSERT_EDGES + 1) begin
      picture = current_picture();
      recon_index = recon_start[picture];
      param_index = param_start[picture];
      filt_index = filt_start[picture];
      lswr_index = lswr_start[picture];
      output_picture = picture;
      retired_offset = ctus_before[picture];
      recon_reload = 1'b1;
      param_reload = 1'b1;
      if (retag_active) $display("core reset: settings set %0d is used again in place of set %0d", retag_from, retag_to);
      retag_active = 1'b0;

      // Retag the restart picture's set onto a set that is only half written, so that its start waits for the commit.
      if (retag_after_reset) begin
        if ({1'b0, recon_lines[recon_start[picture]][175:174]} != retag_from)
          report_error($sformatf("core reset: picture %0d starts on set %0d, not on set %0d whose copy is half written", picture,
                                 recon_lines[recon_start[picture]][175:174], retag_from));
        retag_active = 1'b1;
        retag_after_reset = 1'b0;
        $display("core reset: traffic of set %0d now uses set %0d, which waits for its commit", retag_from, retag_to);
      end
      if (core_reset_count > 1 && !quiet_resets)
        $display("core reset: sources restart at picture %0d (recon %0d, param %0d, filt %0d, lswr %0d)", picture, recon_index,
                 param_index, filt_index, lswr_index);
      if (hold_recon_at_reset) recon_hold = 1'b1;
      if (hold_param_at_reset) param_hold = 1'b1;
      hold_recon_at_reset = 1'b0;
      hold_param_at_reset = 1'b0;
    end
  endtask

  // Whether a restart at the current picture finds the settings that it used
  function automatic bit restart_safe(input bit ring_cleared);
    int picture;
    picture = current_picture();
    for (int set = 0; set < SET_NUMBERS; set++) begin
      if (first_use[picture][set] >= 0) begin
        if (!committed_ever[set]) return 1'b0;
        if (commit_param_index[set] > first_use[picture][set]) return 1'b0;
        if (!ring_cleared && !ring_valid[set]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Blocks are in flight: every block of a picture leaves before the next picture starts
  function automatic bit traffic_active();
    return core_powered && recon_index > filt_index && !outputs_complete;
  endfunction

  // Place a core reset alone in mid-traffic with the ring idle
  task automatic plan_core_reset();
    bit reads_ready;
    if (unpause_after_reset && core_reset_count > core_reset_count_at_request && core_rst_n && core_high_edges > RELEASE_EDGES) begin
      ring_pause_request = 1'b0;
      unpause_after_reset = 1'b0;
    end
    if (core_resets_done >= core_reset_plan) return;
    reads_ready = !core_reset_needs_reads || read_queue.size() > 0;
    if (!core_reset_waiting) begin
      if (core_rst_n && core_reset_countdown == 0 && !core_reset_request && !ring_pause_request && core_cycle >= retry_after_cycle
          && (!plan_sweeps || sweeps_done) && recon_index >= core_reset_trigger && traffic_active() && reads_ready
          && restart_safe(1'b0)) begin
        ring_pause_request = 1'b1;
        core_reset_waiting = 1'b1;
        core_reset_wait_start = core_cycle;
      end
    end else if (ring_paused) begin
      if (reads_ready && pending_sets.size() == 0 && restart_safe(1'b0) && traffic_active()) begin
        core_reset_request = 1'b1;
        core_reset_delay = 0;
        core_reset_waiting = 1'b0;
        core_reset_count_at_request = core_reset_count;
        unpause_after_reset = 1'b1;
        core_resets_done++;
      end else if (core_cycle - core_reset_wait_start > 3000) begin
        ring_pause_request = 1'b0;
        core_reset_waiting = 1'b0;
        retry_after_cycle = core_cycle + 500;
      end
    end
  endtask

  // Drive the core reset pin for exactly the minimum length
  task automatic drive_core_reset();
    if (core_reset_countdown > 0 && !core_rst_n) begin
      core_reset_countdown--;
      if (core_reset_countdown == 0) core_rst_n <= #DRIVE_DELAY 1'b1;
    end else if (core_reset_request && core_rst_n && core_reset_countdown == 0) begin
      if (core_reset_delay > 0) begin
        core_reset_delay--;
      end else begin
        core_rst_n <= #DRIVE_DELAY 1'b0;
        core_reset_countdown = CORE_RESET_CYCLES;
        core_reset_request = 1'b0;

        // Pull the ring pin with it, for exactly its own minimum length
        if (together_request) begin
          ring_rst_n <= #DRIVE_DELAY 1'b0;
          ring_rst_n <= #(DRIVE_DELAY + RING_RESET_CYCLES * RING_PERIOD_NS) 1'b1;
          together_request = 1'b0;
        end
      end
    end
  endtask

  // Offer the next transfers on the inputs
  task automatic drive_core_sources();
    int recon_limit;
    int param_limit;
    bit stalls;
    stalls = random_stalls && !outputs_complete;
    recon_limit = recon_released > recon_prerelease ? recon_released : recon_prerelease;
    param_limit = param_released > param_prerelease ? param_released : param_prerelease;

    // reconstructed blocks
    if (recon_reload || !recon_valid || recon_fired) begin
      recon_reload = 1'b0;
      if (recon_index < recon_count && recon_index < recon_limit && !recon_hold && !(stalls && chance(0, 25))) begin
        recon_valid <= #DRIVE_DELAY 1'b1;
        recon_tag <= #DRIVE_DELAY recon_tag_of(recon_index);
        recon_data <= #DRIVE_DELAY recon_lines[recon_index][159:0];
      end else begin
        recon_valid <= #DRIVE_DELAY 1'b0;
      end
    end

    // parameter transfers
    if (param_reload || !param_valid || param_fired) begin
      param_reload = 1'b0;
      if (param_index < param_count && param_index < param_limit && !param_hold && !(stalls && chance(1, 25))) begin
        param_valid <= #DRIVE_DELAY 1'b1;
        param_data <= #DRIVE_DELAY param_word_of(param_index);
      end else begin
        param_valid <= #DRIVE_DELAY 1'b0;
      end
    end

    // Hold filt_ready low for a few hundred cycles now and then, so that the core fills up behind the output
    // and the input waits for a free slot. A slot freed before all of its blocks are read then shows as wrong data.
    if (long_stall_left > 0) begin
      long_stall_left--;
    end else if (stalls && random_between(9, 0, 1499) == 0) begin
      long_stall_left = random_between(9, 200, 600);
      $display("backpressure: filt_ready held low for %0d cycles from core cycle %0d, after %0d filtered blocks", long_stall_left,
               core_cycle, filt_index);
    end

    // ready inputs
    filt_ready <= #DRIVE_DELAY stalls ? chance(2, 70) && long_stall_left == 0 : 1'b1;
    ls_rd_ready <= #DRIVE_DELAY stalls ? chance(4, 70) : 1'b1;
    ls_wr_ready <= #DRIVE_DELAY stalls ? chance(5, 70) : 1'b1;

    // line-store read returns in request order
    if (rdata_reload || !ls_rdata_valid || rdata_fired) begin
      rdata_reload = 1'b0;
      if (core_rst_n && read_queue.size() > 0 && read_queue[0].due <= core_cycle && !(stalls && chance(6, 30))) begin
        ls_rdata_valid <= #DRIVE_DELAY 1'b1;
        ls_rdata <= #DRIVE_DELAY read_queue[0].data;
      end else begin
        ls_rdata_valid <= #DRIVE_DELAY 1'b0;
      end
    end
  endtask

  // Watch for hangs and the end of the run
  task automatic check_core_progress();
    if (core_cycle - last_progress_cycle > WATCHDOG_IDLE_CYCLES) begin
      report_error($sformatf("watchdog: no transfer on any core port for %0d cycles", WATCHDOG_IDLE_CYCLES));
      print_state();
      finish_run();
      return;
    end
    if (core_cycle > global_limit_cycles) begin
      report_error($sformatf("watchdog: the run passed %0d core cycles", global_limit_cycles));
      print_state();
      finish_run();
      return;
    end
    if (!outputs_complete && core_powered && filt_index == filt_count && lswr_index == lswr_count && recon_index == recon_count
        && param_index == param_count) begin
      outputs_complete = 1'b1;
      complete_cycle = core_cycle;
      $display("all %0d blocks and %0d line-store writes checked at core cycle %0d; draining", filt_count, lswr_count, core_cycle);
    end
    if (outputs_complete && !drain_done && core_cycle - complete_cycle >= DRAIN_CYCLES) begin
      if (read_queue.size() > 0) report_error($sformatf("%0d line-store read returns were never taken", read_queue.size()));
      if (filt_valid !== 1'b0 || ls_wr_valid !== 1'b0 || ls_rd_valid !== 1'b0)
        report_error($sformatf("outputs still valid after the drain: filt_valid %b ls_wr_valid %b ls_rd_valid %b", filt_valid,
                               ls_wr_valid, ls_rd_valid));
      drain_done = 1'b1;
    end
  endtask

  task automatic print_state();
    $display("state: recon %0d of %0d (released %0d), param %0d of %0d (released %0d), filt %0d of %0d, lswr %0d of %0d", recon_index,
             recon_count, recon_released, param_index, param_count, param_released, filt_index, filt_count, lswr_index, lswr_count);
    $display("state: line-store reads outstanding %0d, ring program line %0d of %0d (%h), recon_valid %b recon_ready %b param_valid %b param_ready %b filt_valid %b",
             read_queue.size(), ring_pc, ring_count, ring_lines[ring_pc], recon_valid, recon_ready, param_valid, param_ready, filt_valid);
  endtask

  // ring clock domain: reset levels, forwarding and read data
  always @(posedge ring_clk) begin
    if (case_loaded && !finished) begin
      ring_cycle++;
      if (!ring_rst_n) begin
        ring_low_edges++;
        ring_high_edges = 0;
      end else begin
        if (ring_high_edges == 0) ring_last_low_edges = ring_low_edges;
        ring_low_edges = 0;
        if (ring_high_edges < 1000000) ring_high_edges++;
      end
      ring_grace = !ring_rst_n && ring_low_edges <= ASSERT_EDGES;
      ring_in_reset = (!ring_rst_n && ring_low_edges > ASSERT_EDGES)
                      || (ring_rst_n && ring_high_edges <= release_edges && ring_last_low_edges > ASSERT_EDGES);
      if (ring_rst_n && ring_high_edges > release_edges) ring_powered = 1'b1;
      if (ring_in_reset) begin
        if (ring_out_valid !== 1'b0 && !ring_level_reported) begin
          report_error($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
          ring_level_reported = 1'b1;
        end
        ring_previous_valid = 1'b0;
        ring_previous_is_read = 1'b0;
        ring_in_byte = 0;
      end else if (ring_grace || !ring_powered) begin
        ring_previous_valid = 1'b0;
        ring_previous_is_read = 1'b0;
        ring_in_byte = 0;
      end else begin
        ring_level_reported = 1'b0;
        check_ring_output();
        track_ring_input();
      end
    end
  end

  // Compare ring_out with the byte that entered one cycle before
  task automatic check_ring_output();
    if ($isunknown(ring_out_valid)) begin
      report_error("unknown value on ring_out_valid");
    end else if (ring_out_valid !== ring_previous_valid) begin
      report_error($sformatf("ring_out_valid is %b one ring cycle after ring_in_valid was %b", ring_out_valid, ring_previous_valid));
    end else if (ring_previous_valid) begin
      if (ring_previous_is_read) begin
        ring_read_value = ring_out_data;
        ring_read_count++;
      end else if (ring_out_data !== ring_previous_data) begin
        report_error($sformatf("ring byte %h left as %h", ring_previous_data, ring_out_data));
      end
    end
  endtask

  task automatic track_ring_input();
    ring_previous_valid = ring_in_valid;
    ring_previous_data = ring_in_data;
    ring_previous_is_read = 1'b0;
    if (ring_in_valid) begin
      case (ring_in_byte)
        0: packet_node = ring_in_data;
        1: packet_command = ring_in_data;
        default: ring_previous_is_read = packet_node == NODE && !packet_command[7];
      endcase
      ring_in_byte = ring_in_byte == 2 ? 0 : ring_in_byte + 1;
    end
  endtask

  // ring driver: packets
  task automatic ring_send_byte(input logic [7:0] value);
    int gap;
    gap = 0;
    if (random_stalls && !ring_no_gap) gap = random_between(7, 0, 2);
    ring_no_gap = 1'b0;
    if (gap > 0) begin
      ring_in_valid <= #DRIVE_DELAY 1'b0;
      repeat (gap) @(posedge ring_clk);
    end
    ring_in_valid <= #DRIVE_DELAY 1'b1;
    ring_in_data <= #DRIVE_DELAY value;
    @(posedge ring_clk);
  endtask

  task automatic ring_packet(input logic [7:0] node, input logic [7:0] command, input logic [7:0] value);
    ring_send_byte(node);
    ring_send_byte(command);
    ring_send_byte(value);
    ring_in_valid <= #DRIVE_DELAY 1'b0;
    ring_in_data <= #DRIVE_DELAY 8'h00;
  endtask

  task automatic ring_read(input logic [4:0] index, output logic [7:0] value);
    int count_before;
    int waited;
    count_before = ring_read_count;
    ring_packet(NODE, {3'b000, index}, READ_PLACEHOLDER);
    waited = 0;
    while (ring_read_count == count_before && waited < 4) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_read_count == count_before) begin
      report_error($sformatf("no read data returned for ring register %h", index));
      value = 8'h00;
    end else begin
      value = ring_read_value;
    end
  endtask

  task automatic ring_write(input logic [4:0] index, input logic [7:0] value);
    ring_packet(NODE, {3'b100, index}, value);
    if (int'(index) < SETTING_REGISTERS) ring_registers[index] = value;
  endtask

  // Commit a set; only the program's commits change what the set holds
  task automatic ring_commit(input logic [2:0] set, input bit from_program);
    for (int index = 0; index < SETTING_REGISTERS; index++) committed_image[set][index] = ring_registers[index];
    ring_packet(NODE, {3'b100, REG_COMMIT}, {5'b00000, set});
    committed_ever[set] = 1'b1;
    ring_valid[set] = 1'b1;
    core_may_hold[set] = 1'b1;
    last_committed_set = set;
    pending_sets.push_back(set);
    if (from_program) commit_param_index[set] = param_index;
  endtask

  task automatic ring_wait_commit_idle();
    logic [7:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < BUSY_POLLS && !finished);
    if (status[0]) report_error($sformatf("STATUS.commit_busy still 1 after %0d polls", BUSY_POLLS));
    pending_sets.delete();
  endtask

  task automatic ring_write_image(input logic [7:0] image [SETTING_REGISTERS]);
    for (int index = 0; index < SETTING_REGISTERS; index++) begin
      if (ring_registers[index] !== image[index]) ring_write(5'(index), image[index]);
    end
  endtask

  // Bits that a register keeps
  function automatic logic [7:0] register_mask(input int index);
    if (index == 0) return 8'h03;
    if (index >= 1 && index <= 6) return 8'h1F;
    if (index == 7) return 8'h07;
    if (index >= 8 && index <= 12) return 8'h7F;
    if (index >= 13 && index <= 20) return index % 2 == 1 ? 8'hFF : 8'h03;
    if (index == 21 || index == 23 || index == 25 || index == 26) return 8'hFF;
    if (index == 22 || index == 24) return 8'h07;
    if (index == 27) return 8'h03;
    if (index == 28) return 8'h07;
    return 8'h00;
  endfunction

  // Bits of a register that the committed copy of a set holds
  function automatic logic [7:0] held_mask(input int set, input int index);
    if (set < PICTURE_SETS) return register_mask(index);
    if (index == 0) return 8'h02;
    if (index >= 1 && index <= 6) return 8'h1F;
    return 8'h00;
  endfunction

  // Compare the VALID register with the valid committed copies that the bench expects
  task automatic check_valid_copies(input logic [7:0] expected, input string when);
    logic [7:0] value;
    ring_read(REG_VALID, value);
    if (value !== expected) report_error($sformatf("VALID reads %b %s, valid copies expected %b", value, when, expected));
  endtask

  // Pause between packets, with no commit in flight, while the core side places a reset
  task automatic ring_check_pause();
    if (ring_pause_request && pending_sets.size() == 0) begin
      ring_paused = 1'b1;
      while (ring_pause_request && !finished) @(posedge ring_clk);
      ring_paused = 1'b0;
    end
  endtask

  // Pulse the ring reset for exactly the minimum length
  task automatic ring_reset_pulse(input bit with_core);
    ring_rst_n <= #DRIVE_DELAY 1'b0;
    if (with_core) begin
      core_reset_delay = 0;
      core_reset_request = 1'b1;
    end
    for (int index = 0; index < SETTING_REGISTERS; index++) ring_registers[index] = 8'h00;
    ring_valid = '0;
    pending_sets.delete();
    last_committed_set = 0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n <= #DRIVE_DELAY 1'b1;
    repeat (RELEASE_EDGES) @(posedge ring_clk);
    ring_resets_done++;
  endtask

  // Read the reset values, the first packet in the first cycle after the reset
  task automatic ring_after_reset_checks(input bit every_register);
    logic [7:0] value;
    ring_no_gap = 1'b1;
    ring_read(REG_COMMIT, value);
    if (value !== 8'h00) report_error($sformatf("COMMIT reads %h in the first cycle after the ring reset, reset value 00", value));
    ring_read(REG_STATUS, value);
    if (value[7:4] !== 4'h0) report_error($sformatf("STATUS reads %h after the ring reset: committed copies still valid", value));
    check_valid_copies(8'h00, "after the ring reset");
    if (every_register) begin
      for (int index = 0; index < SETTING_REGISTERS; index++) begin
        ring_read(5'(index), value);
        if (value !== 8'h00) report_error($sformatf("ring register %h reads %h after the ring reset, reset value 00", 5'(index), value));
      end
    end
  endtask

  // Recommit what the ring reset may have dropped, then restore the working registers
  task automatic ring_recover(input logic [2:0] sets [$]);
    foreach (sets[position]) begin
      ring_write_image(committed_image[sets[position]]);
      ring_commit(sets[position], 1'b0);
      ring_wait_commit_idle();
    end
    ring_write_image(working_registers);
  endtask

  task automatic ring_reset_alone(input string reason, input bit every_register);
    logic [2:0] dropped [$];
    int filt_before;
    dropped = pending_sets;
    filt_before = filt_index;
    $display("ring reset alone %s at ring cycle %0d (core cycle %0d)", reason, ring_cycle, core_cycle);
    ring_reset_pulse(1'b0);
    ring_after_reset_checks(every_register);
    ring_recover(dropped);
    $display("ring reset recovered: %0d sets committed again, %0d blocks left the core meanwhile", dropped.size(),
             filt_index - filt_before);
  endtask

  // Recommit after both resets, with a core reset alone while the first copy is in transfer.
  // Settings needed is still raised from the last reset, so only the held request brings the copy.
  task automatic recover_across_core_reset(input logic [2:0] sets [$]);
    logic [7:0] status;
    foreach (sets[position]) begin
      ring_write_image(committed_image[sets[position]]);
      ring_commit(sets[position], 1'b0);
      if (position == 0) begin
        core_reset_delay = 0;
        core_reset_request = 1'b1;
        while ((core_reset_request || !core_rst_n || core_high_edges <= RELEASE_EDGES) && !finished) @(posedge ring_clk);
        $display("both resets: core reset alone while set %0d was in transfer, ended at core cycle %0d", sets[position], core_cycle);
      end
      ring_wait_commit_idle();

      // Check that the copy arrived
      ring_read(REG_STATUS, status);
      if (status[1] !== 1'b0)
        report_error($sformatf("STATUS reads %h after set %0d was sent across a core reset: the core still waits for settings", status,
                               sets[position]));
    end
    ring_write_image(working_registers);
  endtask

  // Both resets together in mid-traffic, then commit every set again
  task automatic both_resets();
    logic [2:0] sets [$];
    $display("both resets at ring cycle %0d (core cycle %0d), restart picture %0d", ring_cycle, core_cycle, current_picture());
    hold_param_at_reset = 1'b1;
    ring_reset_pulse(1'b1);
    ring_after_reset_checks(1'b0);
    while ((core_reset_request || !core_rst_n || core_high_edges <= RELEASE_EDGES) && !finished) @(posedge ring_clk);
    for (int set = 0; set < SET_NUMBERS; set++) if (committed_ever[set]) sets.push_back(3'(set));
    $display("both resets: committing %0d sets again", sets.size());
    recover_across_core_reset(sets);
    param_hold = 1'b0;
    param_reload = 1'b1;
    both_resets_done = 1'b1;
  endtask

  // Whether a half of the CTU row has a set number that the case never uses
  function automatic bit spare_available();
    return free_set[0] >= 0 || free_set[1] >= 0;
  endfunction

  // Choose the set that a spare copies: that of the next vertical word, else the last one committed, else any committed
  // set. A retag keeps the half of the CTU row, so the set's half must have a free number.
  function automatic logic [2:0] choose_spare_source();
    logic [2:0] set;
    set = param_index < param_count ? word_set(param_lines[param_index][31:0], param_index, 1'b0) : 3'd0;
    if (committed_ever[set] && free_set[set / PICTURE_SETS] >= 0) return set;
    set = 3'(last_committed_set);
    if (committed_ever[set] && free_set[set / PICTURE_SETS] >= 0) return set;
    for (int number = 0; number < SET_NUMBERS; number++)
      if (committed_ever[number] && free_set[number / PICTURE_SETS] >= 0) return 3'(number);
    return set;
  endfunction

  // Write half of a spare set in mid-traffic, then reset the ring
  task automatic spare_half_written();
    spare_source = choose_spare_source();
    for (int index = 0; index < SETTING_REGISTERS / 2; index++) ring_write(5'(index), committed_image[spare_source][index]);
    ring_reset_alone($sformatf("after writing half of spare set %0d (a copy of set %0d)", free_set[spare_source / PICTURE_SETS],
                               spare_source), 1'b1);
    ring_half_done = 1'b1;
  endtask

  // Commit the spare set in mid-traffic and reset the ring during its transfer
  task automatic spare_commit_in_transfer();
    logic [2:0] spare;
    if (!committed_ever[spare_source] || free_set[spare_source / PICTURE_SETS] < 0) spare_source = choose_spare_source();
    spare = 3'(free_set[spare_source / PICTURE_SETS]);
    ring_write_image(committed_image[spare_source]);
    ring_commit(spare, 1'b0);
    @(posedge ring_clk);
    ring_reset_alone($sformatf("while spare set %0d is in transfer", spare), 1'b1);
    plan_retag(spare_source, spare, 1);
    retag_active = 1'b1;
    $display("traffic of set %0d now uses spare set %0d, committed again after the ring reset", spare_source, spare);
    ring_commit_done = 1'b1;
  endtask

  // Whether a valid copy holds this BETA_Y
  function automatic bit beta_in_valid_copy(input logic [4:0] beta);
    for (int set = 0; set < SET_NUMBERS; set++)
      if (ring_valid[set] && committed_image[set][REG_BETA_Y][4:0] == beta) return 1'b1;
    return 1'b0;
  endfunction

  // Find a valid copy that the registers equal in every field that the copy holds, or -1
  function automatic int copy_equal_to_registers();
    bit same;
    for (int set = 0; set < SET_NUMBERS; set++) begin
      if (!ring_valid[set]) continue;
      same = 1'b1;
      for (int index = 0; index < SETTING_REGISTERS; index++)
        if ((ring_registers[index] & held_mask(set, index)) !== (committed_image[set][index] & held_mask(set, index))) same = 1'b0;
      if (same) return set;
    end
    return -1;
  endfunction

  // Write half of a set, reset the core alone with the ring running, then complete and commit the set
  task automatic core_reset_half_written();
    logic [2:0] source;
    logic [2:0] spare;
    logic [7:0] status;
    logic [4:0] beta;
    int count_before;
    int polls;
    int half;
    int equal_set;
    bit beta_changed;
    source = {1'b0, recon_lines[recon_start[current_picture()]][175:174]};
    spare = 3'(free_set[0]);
    half = SETTING_REGISTERS / 2;

    // write the first half
    for (int index = 0; index < half; index++) ring_write(5'(index), committed_image[source][index]);

    // A half-written image equal to a valid copy in the fields that it holds would hide a resend of the working
    // registers. Sets 4 to 7 often hold the slice fields of sets 0 to 3, so BETA_Y then takes a value that no valid copy has.
    beta_changed = 1'b0;
    equal_set = copy_equal_to_registers();
    if (equal_set >= 0) begin
      beta = 5'd0;
      for (int value = 0; value < 32; value++) begin
        beta = 5'(value);
        if (!beta_in_valid_copy(beta)) break;
      end
      ring_write(REG_BETA_Y, {3'b000, beta});
      beta_changed = 1'b1;
      $display("core reset: the half-written registers equal the copy of set %0d, so BETA_Y is written %h until the set is completed",
               equal_set, beta);
    end
    $display("core reset alone after writing %0d of %0d registers of set %0d (a copy of set %0d) at ring cycle %0d (core cycle %0d)", half,
             SETTING_REGISTERS, spare, source, ring_cycle, core_cycle);

    // reset the core, reading STATUS and VALID meanwhile
    plan_retag(source, spare, 1);
    retag_after_reset = 1'b1;
    count_before = core_reset_count;
    core_reset_delay = 0;
    core_reset_request = 1'b1;
    while ((core_reset_count == count_before || !core_rst_n || core_high_edges <= RELEASE_EDGES) && !finished) begin
      ring_read(REG_STATUS, status);
      if (status[7:4] !== ring_valid[3:0])
        report_error($sformatf("STATUS reads %h during the core reset, valid copies expected %b", status, ring_valid));
      check_valid_copies(ring_valid, "during the core reset");
    end

    // wait for the resend of the valid copies
    repeat (8) @(posedge ring_clk);
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[1]) && polls < BUSY_POLLS && !finished);
    if (status[0] || status[1])
      report_error($sformatf("STATUS reads %h %0d polls after the core reset: the valid copies were not all sent", status, polls));
    if (status[7:4] !== ring_valid[3:0])
      report_error($sformatf("STATUS reads %h after the core reset, valid copies expected %b", status, ring_valid));
    check_valid_copies(ring_valid, "after the core reset");
    $display("core reset: valid copies %b sent again by ring cycle %0d, set %0d still half written", ring_valid, ring_cycle, spare);

    // complete and commit the set
    if (beta_changed) ring_write(REG_BETA_Y, committed_image[source][REG_BETA_Y]);
    for (int index = half; index < SETTING_REGISTERS; index++) ring_write(5'(index), committed_image[source][index]);
    ring_commit(spare, 1'b0);
    ring_wait_commit_idle();
    $display("core reset: set %0d completed and committed at ring cycle %0d (core cycle %0d)", spare, ring_cycle, core_cycle);
    core_half_done = 1'b1;
  endtask

  // Events that the ring driver places between packets
  task automatic ring_plan_hooks();
    ring_check_pause();
    if (plan_ring_half && !ring_half_done && spare_available() && recon_index >= ring_half_trigger && traffic_active()
        && pending_sets.size() == 0)
      spare_half_written();
    if (plan_ring_commit && !ring_commit_done && ring_half_done && spare_available() && recon_index >= ring_commit_trigger
        && traffic_active() && pending_sets.size() == 0)
      spare_commit_in_transfer();
    if (plan_both_resets && !both_resets_done && recon_index >= both_reset_trigger && traffic_active() && restart_safe(1'b1)
        && pending_sets.size() == 0)
      both_resets();
    if (plan_core_half && !core_half_done && free_set[0] >= 0 && core_resets_done >= core_reset_plan && !ring_pause_request && core_rst_n
        && !core_reset_request && core_high_edges > RELEASE_EDGES && recon_index >= core_half_trigger && traffic_active()
        && pending_sets.size() == 0 && restart_safe(1'b0))
      core_reset_half_written();
    if (plan_ring_idle && !ring_idle_done && core_resets_done >= core_reset_plan && recon_index >= ring_idle_trigger
        && traffic_active() && pending_sets.size() == 0) begin
      ring_reset_alone("in mid-traffic with the ring idle", 1'b0);
      ring_idle_done = 1'b1;
    end
  endtask

  // Reset both domains together, offset cycles after a commit, each pin for its minimum length
  task automatic both_resets_in_transfer(input int offset, input logic [2:0] set);
    logic [7:0] status;
    int count_before;
    int polls;
    count_before = core_reset_count;
    for (int index = 0; index < SETTING_REGISTERS; index++) ring_registers[index] = 8'h00;
    ring_valid = '0;
    pending_sets.delete();
    last_committed_set = 0;
    core_reset_delay = offset;
    together_request = 1'b1;
    core_reset_request = 1'b1;

    // wait for both pins, then make the first packet in the first ring cycle after the ring reset
    while ((core_reset_count == count_before || ring_rst_n) && !finished) @(posedge ring_clk);
    while (!ring_rst_n && !finished) @(posedge ring_clk);
    repeat (RELEASE_EDGES - 1) @(posedge ring_clk);
    ring_resets_done++;
    ring_after_reset_checks(1'b0);
    while ((!core_rst_n || core_high_edges <= RELEASE_EDGES) && !finished) @(posedge ring_clk);

    // The core lost every set, so it must ask for one, and no copy from before the resets may reach it
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (!status[1] && polls < 20 && !finished);
    if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[7:4] !== 4'h0)
      report_error($sformatf("STATUS reads %h after both resets at offset %0d, expected core_waiting 1, commit_busy 0, no valid copies", status,
                             offset));
    check_valid_copies(8'h00, $sformatf("after both resets at offset %0d", offset));

    // commit the set again and check that it arrives
    ring_write_image(working_registers);
    ring_commit(set, 1'b0);
    ring_wait_commit_idle();
    ring_read(REG_STATUS, status);
    if (status[1] !== 1'b0 || status[7:4] !== ring_valid[3:0])
      report_error($sformatf("STATUS reads %h after set %0d was committed again following both resets at offset %0d", status, set, offset));
    check_valid_copies(ring_valid, $sformatf("after set %0d was committed again following both resets at offset %0d", set, offset));
    together_done++;
  endtask

  // Give each commit of a free sweep set contents of its own, because a commit of unchanged contents need not cross to the
  // core. Sets 4 to 7 compare only their slice fields, so those take a beta offset of their own instead of a line-store base.
  task automatic vary_sweep_set(input logic [2:0] set, input bit set_free);
    if (!set_free) return;
    sweep_commits++;
    if (set < PICTURE_SETS) ring_write(REG_LS_BASE, working_registers[REG_LS_BASE] ^ 8'(sweep_commits % 255 + 1));
    else ring_write(REG_BETA_Y, working_registers[REG_BETA_Y] ^ 8'(sweep_commits % 31 + 1));
  endtask

  // Sweep both resets over the cycles of one settings transfer
  task automatic run_sweeps(input logic [2:0] program_set);
    logic [2:0] sweep_set;
    bit sweep_free;
    longint start_cycle;
    int ring_span;
    int core_span;
    int count_before;

    // take a free set of the program set's half, which the traffic can be retagged onto
    sweep_free = free_set[program_set / PICTURE_SETS] >= 0;
    sweep_set = sweep_free ? 3'(free_set[program_set / PICTURE_SETS]) : {program_set[2], program_set[1:0] + 2'd1};

    // measure one transfer
    ring_commit(sweep_set, 1'b0);
    start_cycle = ring_cycle;
    ring_wait_commit_idle();
    ring_span = int'(ring_cycle - start_cycle) + 2;
    core_span = int'(real'(ring_span) * RING_PERIOD_NS / core_period_ns) + 3;
    $display("sweep: a settings transfer of set %0d ends within %0d ring cycles; core reset at %0d offsets, ring reset at %0d", sweep_set,
             ring_span - 2, core_span, ring_span);

    // core reset in each core cycle of a transfer
    quiet_resets = 1'b1;
    for (int offset = 0; offset < core_span && !finished; offset++) begin
      if (offset == core_span - 1) begin
        hold_recon_at_reset = 1'b1;
        hold_param_at_reset = 1'b1;
      end
      count_before = core_reset_count;
      vary_sweep_set(sweep_set, sweep_free);
      ring_commit(sweep_set, 1'b0);
      core_reset_delay = offset;
      core_reset_request = 1'b1;
      while ((core_reset_count == count_before || !core_rst_n || core_high_edges <= RELEASE_EDGES) && !finished) @(posedge ring_clk);
      repeat (8) @(posedge ring_clk);
      ring_wait_commit_idle();
    end
    $display("sweep: %0d core resets done, each settings copy sent again", core_span);

    // ring reset in each ring cycle of a transfer, the last one nearest the commit
    for (int offset = ring_span - 1; offset >= 0 && !finished; offset--) begin
      ring_write_image(working_registers);
      vary_sweep_set(sweep_set, sweep_free);
      ring_commit(sweep_set, 1'b0);
      repeat (offset) @(posedge ring_clk);
      ring_reset_pulse(1'b0);
      ring_after_reset_checks(1'b0);
    end
    $display("sweep: %0d ring resets done", ring_span);

    // both resets together in each core cycle of a transfer
    for (int offset = 0; offset < core_span && !finished; offset++) begin
      ring_write_image(working_registers);
      vary_sweep_set(sweep_set, sweep_free);
      ring_commit(sweep_set, 1'b0);
      both_resets_in_transfer(offset, sweep_set);
    end
    ring_write_image(working_registers);
    quiet_resets = 1'b0;
    $display("sweep: %0d resets of both domains together done, set %0d committed again after each", together_done, sweep_set);
    if (sweep_free && sweep_set < PICTURE_SETS)
      $display("sweep: %0d commits of set %0d, each with a line-store base of its own", sweep_commits, sweep_set);
    else if (sweep_free)
      $display("sweep: %0d commits of set %0d, each with a luma beta offset of its own", sweep_commits, sweep_set);

    // use the swept set for the first set's traffic
    recon_hold = 1'b0;
    param_hold = 1'b0;
    recon_reload = 1'b1;
    param_reload = 1'b1;
    if (sweep_free) begin
      plan_retag(program_set, sweep_set, 0);
      retag_active = 1'b1;
      $display("sweep: traffic of set %0d uses set %0d, committed again after the last reset of both domains", program_set, sweep_set);
    end else begin
      $display("sweep: every set of this half is in use, so no traffic reads the swept set");
    end
    sweeps_done = 1'b1;
  endtask

  // Program operations
  task automatic program_write(input int pc, input logic [4:0] index, input logic [7:0] value);
    logic [7:0] readback;
    if (int'(index) < SETTING_REGISTERS) working_registers[index] = value;
    ring_write(index, value);
    if (readback_writes) begin
      ring_read(index, readback);
      if ((readback & register_mask(int'(index))) !== (value & register_mask(int'(index))))
        report_error($sformatf("ring register %h reads %h after writing %h", index, readback, value));
    end
    if (plan_ring_half && !ring_half_done && traffic_active() && write_run_length[pc] >= 2
        && write_run_position[pc] == write_run_length[pc] / 2 - 1) begin
      ring_reset_alone($sformatf("after %0d of %0d register writes", write_run_position[pc] + 1, write_run_length[pc]), 1'b1);
      ring_half_done = 1'b1;
    end
  endtask

  task automatic program_commit(input logic [2:0] set);
    logic [7:0] readback;
    if (plan_sweeps && !sweeps_done) run_sweeps(set);
    if (retag_active && set == retag_from) begin
      if (retag_from_commits > 0) begin
        retag_active = 1'b0;
        $display("set %0d committed again: retagging ends", set);
      end
      retag_from_commits++;
    end
    ring_commit(set, 1'b1);
    if (readback_writes) begin
      ring_read(REG_COMMIT, readback);
      if (readback !== {5'b00000, set}) report_error($sformatf("COMMIT reads %h after committing set %0d", readback, set));
    end
    if (plan_ring_commit && !ring_commit_done && traffic_active()) begin
      @(posedge ring_clk);
      ring_reset_alone($sformatf("while set %0d is in transfer", set), 1'b1);
      ring_commit_done = 1'b1;
    end
  endtask

  task automatic program_wait_retired(input logic [7:0] target);
    logic [7:0] value;
    logic [7:0] distance;
    do begin
      ring_plan_hooks();
      ring_read(REG_RETIRED, value);
      distance = value + 8'(retired_offset) - target;
      if (distance >= 8'd128) repeat (2) @(posedge ring_clk);
    end while (distance >= 8'd128 && !finished);
  endtask

  task automatic run_ring_program();
    logic [31:0] word;
    int number;
    for (int pc = 0; pc < ring_count && !finished; pc++) begin
      word = ring_lines[pc];
      number = int'(word[23:0]);
      ring_pc = pc;
      ring_plan_hooks();
      if (word[31:24] == OP_END) break;
      case (word[31:24])
        OP_WRITE: program_write(pc, word[20:16], word[15:8]);
        OP_COMMIT: program_commit(word[18:16]);
        OP_WAIT_RECON: begin
          while (recon_index < number && !finished) begin
            ring_plan_hooks();
            @(posedge ring_clk);
          end
        end
        OP_WAIT_PARAM: begin
          while (param_index < number && !finished) begin
            ring_plan_hooks();
            @(posedge ring_clk);
          end
        end
        OP_POLL_BUSY: ring_wait_commit_idle();
        OP_POLL_RETIRED: program_wait_retired(word[23:16]);
        OP_RELEASE_RECON: if (number > recon_released) recon_released = number;
        OP_RELEASE_PARAM: if (number > param_released) param_released = number;
        default: report_error($sformatf("ring program line %0d: unknown operation %h", pc, word));
      endcase
    end
  endtask

  // Check the node against its reset values and other nodes' packets
  task automatic ring_startup_checks();
    logic [7:0] value;
    ring_no_gap = 1'b1;
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b0 || value[7:4] !== 4'h0)
      report_error($sformatf("STATUS reads %h after power-up, expected commit_busy 0, tag_error 0, no valid copies", value));
    check_valid_copies(8'h00, "after power-up");
    ring_packet(OTHER_NODE, {3'b100, REG_BETA_Y}, 8'h5A);
    ring_packet(OTHER_NODE, {3'b000, REG_BETA_Y}, 8'hC3);
    ring_read(REG_BETA_Y, value);
    if (value !== 8'h00) report_error($sformatf("BETA_Y reads %h after a write to another node", value));
    ring_write(REG_STATUS, 8'hFF);
    ring_write(REG_RETIRED, 8'h55);
    ring_write(REG_VALID, 8'h33);
    check_valid_copies(8'h00, "after a write to it");
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[7:4] !== 4'h0) report_error($sformatf("STATUS reads %h after a write to it", value));
    ring_read(REG_RETIRED, value);
    if (value !== 8'h00) report_error($sformatf("RETIRED reads %h before any CTU", value));
    ring_read(REG_COMMIT, value);
    if (value !== 8'h00) report_error($sformatf("COMMIT reads %h after power-up", value));
    $display("ring: reset values, read-only registers and other nodes' packets checked at ring cycle %0d", ring_cycle);
  endtask

  // Check status, retired count and plans at the end
  task automatic ring_final_checks();
    logic [7:0] value;
    logic [7:0] expected_retired;
    bit expected_tag_error;
    int polls;
    ring_wait_commit_idle();
    ring_read(REG_STATUS, value);
    expected_tag_error = plan_tag_error && tag_error_sent;
    if (value[2] !== expected_tag_error)
      report_error($sformatf("STATUS.tag_error reads %b at the end, expected %b", value[2], expected_tag_error));
    if (value[7:4] !== ring_valid[3:0])
      report_error($sformatf("STATUS valid copies read %b at the end, expected %b", value[7:4], ring_valid[3:0]));
    if (plan_tag_error) $display("tag_error: STATUS reads %h over the ring", value);
    check_valid_copies(ring_valid, "at the end");
    ring_read(REG_COMMIT, value);
    if (value !== 8'(last_committed_set)) report_error($sformatf("COMMIT reads %h at the end, last set committed %0d", value, last_committed_set));
    expected_retired = 8'(ctu_count - retired_offset);
    polls = 0;
    do begin
      ring_read(REG_RETIRED, value);
      polls++;
    end while (value !== expected_retired && polls < 40);
    if (value !== expected_retired) report_error($sformatf("RETIRED reads %0d at the end, expected %0d", value, expected_retired));
    else $display("ring: RETIRED reads %0d, STATUS and COMMIT as expected", value);

    // each planned event must have happened
    if (core_resets_done < core_reset_plan) report_error($sformatf("only %0d of %0d planned core resets found a place", core_resets_done, core_reset_plan));
    if (plan_both_resets && !both_resets_done) report_error("the planned both-reset found no place in mid-traffic");
    if (plan_ring_half && !ring_half_done) report_error("no half-written register set met traffic for the ring reset");
    if (plan_ring_commit && !ring_commit_done) report_error("no commit met traffic for the ring reset");
    if (plan_ring_idle && !ring_idle_done) report_error("the planned ring reset in mid-traffic found no place");
    if (plan_core_half && !core_half_done) report_error("the core reset after a half-written set found no place in mid-traffic");
    if (plan_sweeps && !sweeps_done) report_error("the reset sweep found no commit");
    if (plan_first_cycle && first_cycle_transfers == 0)
      report_error("no parameter transfer took place in the first cycle after any core reset");
    if (plan_first_cycle)
      $display("reset: %0d parameter transfers offered and %0d taken in the first cycle after a core reset", first_cycle_offers,
               first_cycle_transfers);
    if (plan_tag_error && !tag_error_sent) report_error("the block with the wrong tag was never sent");

    // A back-pressure run checks that each output port holds its offer only if each offer was held
    if (random_stalls) begin
      $display("backpressure: offers held by ready for %0d filt_, %0d ls_rd_ and %0d ls_wr_ cycles", held_filt_cycles,
               held_rd_cycles, held_wr_cycles);
      if (held_filt_cycles == 0) report_error("no filt_ offer was held by filt_ready, so its hold was not checked");
      if (held_rd_cycles == 0) report_error("no line-store read request was held by ls_rd_ready, so its hold was not checked");
      if (held_wr_cycles == 0) report_error("no line-store write was held by ls_wr_ready, so its hold was not checked");
    end

    // A run whose models count nothing has not checked the macros
    if (macro_access_pkg::accesses == 0) report_error("the SRAM models counted no access, so the core reset was not checked at the macros");
    else $display("reset: %0d SRAM accesses on %0d edges of core reset, %0d in the run", macro_reset_accesses, macro_idle_edges,
                  macro_access_pkg::accesses);
  endtask

  // Print the figures of the workload
  task automatic report_figures();
    int best;
    int first;
    int count;
    longint span;
    longint average;
    longint interval;
    longint worst;
    int worst_ctu;
    best = 0;
    for (int picture = 1; picture < picture_count; picture++) if (ctus_in_picture[picture] > ctus_in_picture[best]) best = picture;
    first = ctus_before[best];
    count = ctus_in_picture[best];
    if (count < 4) begin
      report_error($sformatf("workload: picture %0d has %0d CTUs, too few for a steady-state figure", best, count));
    end else begin
      span = ctu_accept_cycle[first + count - 1] - ctu_accept_cycle[first + 1];
      average = (span + longint'(count - 2) - 1) / longint'(count - 2);
      $display("workload: CTUs %0d to %0d of picture %0d entered over %0d core cycles", 1, count - 1, best, span);
      $display("FIGURE cycles_per_ctu %0d", average);

      // Hold every CTU of the picture to the rate bound, from one CTU's first block to the next
      worst = 0;
      worst_ctu = 0;
      for (int ctu = 0; ctu + 1 < count; ctu++) begin
        interval = ctu_accept_cycle[first + ctu + 1] - ctu_accept_cycle[first + ctu];
        if (interval > worst) begin
          worst = interval;
          worst_ctu = ctu;
        end
      end
      if (average > CTU_CYCLE_LIMIT || worst > CTU_CYCLE_LIMIT)
        report_error($sformatf("workload: CTUs take %0d cycles on average and %0d at most (CTU %0d of picture %0d), over the %0d that %0d lanes allow",
                               average, worst, worst_ctu, best, CTU_CYCLE_LIMIT, dbf_pkg::LANES));
      else
        $display("workload: CTUs take %0d cycles on average and %0d at most, within the %0d that %0d lanes allow", average, worst,
                 CTU_CYCLE_LIMIT, dbf_pkg::LANES);

      // regression bound on the measured rate
      if (average > CTU_CYCLE_REGRESSION_BOUND)
        report_error($sformatf("workload: CTUs take %0d cycles on average, over the regression bound of %0d on the measured rate",
                               average, CTU_CYCLE_REGRESSION_BOUND));
      else
        $display("workload: %0d cycles per CTU, within the regression bound of %0d", average, CTU_CYCLE_REGRESSION_BOUND);
    end
    $display("FIGURE lanes %0d", dbf_pkg::LANES);
    $display("FIGURE read_to_write_cycles %0d", dbf_pkg::READ_TO_WRITE_CYCLES);
  endtask

  // ring driver
  initial begin : ring_driver
    for (int index = 0; index < SETTING_REGISTERS; index++) begin
      working_registers[index] = 8'h00;
      ring_registers[index] = 8'h00;
      for (int set = 0; set < SET_NUMBERS; set++) committed_image[set][index] = 8'h00;
    end
    wait (case_loaded || finished);
    if (!finished) begin
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      ring_rst_n <= #DRIVE_DELAY 1'b1;
      repeat (RELEASE_EDGES) @(posedge ring_clk);
      ring_startup_checks();
      run_ring_program();
      $display("ring program done at ring cycle %0d", ring_cycle);
      while (!drain_done && !finished) begin
        ring_plan_hooks();
        @(posedge ring_clk);
      end
      if (!finished) ring_final_checks();
      if (print_figures && !finished) report_figures();
      finish_run();
    end
  end

endmodule
