// Stripe scheduler against the schedule model
`timescale 1ns/100ps

module scheduler_tb;

  parameter int LANES = 4;

  localparam int MAX_CYCLES = 400000;
  localparam int BANKS = dbf_pkg::BANKS;
  localparam int FIELD_BITS = 121;
  localparam int LINE_BITS = 4 * 16 * 10;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // vectors written by the schedule model
  logic [127:0] stimulus [MAX_CYCLES];
  logic [79:0]  expected [MAX_CYCLES];
  logic [263:0] segments [MAX_CYCLES];
  logic [127:0] header [dbf_pkg::COPIES + 2];

  dbf_pkg::picture_t                              picture;
  dbf_pkg::slice_settings_t [dbf_pkg::COPIES-1:0] sets;
  logic [dbf_pkg::COPIES-1:0]                     copy_valid;
  logic [3:0][dbf_pkg::SETS-1:0]                  region_copy;
  logic                                           stripe_written;
  logic                                           param_stripe_written;
  logic                                           above_written;
  logic                                           param_read_enable_v;
  logic [7:0]                                     param_read_address_v;
  logic [31:0]                                    param_read_data_v;
  logic                                           param_read_enable_h;
  logic [7:0]                                     param_read_address_h;
  logic [31:0]                                    param_read_data_h;
  logic                                           vertical_words_release;
  logic                                           horizontal_words_release;
  logic                                           half_final;
  logic                                           ctu_retired;
  logic [BANKS-1:0]                               filter_read_enable;
  logic [BANKS-1:0][5:0]                          filter_read_address;
  logic                                           read_load;
  logic [5:0][BANKS-1:0]                          read_select;
  logic                                           segment_horizontal;
  logic                                           segment_chroma;
  logic [LANES-1:0]                               lane_load;
  logic [LANES-1:0]                               lane_select;
  dbf_pkg::segment_t [1:0]                        segment_fields;
  logic                                           merge_start;
  logic                                           merge_horizontal;
  logic                                           merge_chroma;
  logic [$clog2(LANES)-1:0]                       merge_lane;
  logic [BANKS-1:0][5:0]                          write_select;
  logic [BANKS-1:0]                               write_enable;
  logic [BANKS-1:0][5:0]                          write_address;

  dbf_stripe_scheduler #(.LANES(LANES)) dut (
    .clk                      (clk),
    .reset                    (reset),
    .picture                  (picture),
    .picture_valid            (1'b1),
    .sets                     (sets),
    .copy_valid               (copy_valid),
    .region_copy              (region_copy),
    .stripe_written           (stripe_written),
    .param_stripe_written     (param_stripe_written),
    .above_written            (above_written),
    .param_read_enable_v      (param_read_enable_v),
    .param_read_address_v     (param_read_address_v),
    .param_read_data_v        (param_read_data_v),
    .param_read_enable_h      (param_read_enable_h),
    .param_read_address_h     (param_read_address_h),
    .param_read_data_h        (param_read_data_h),
    .vertical_words_release   (vertical_words_release),
    .horizontal_words_release (horizontal_words_release),
    .half_final               (half_final),
    .ctu_retired              (ctu_retired),
    .filter_read_enable       (filter_read_enable),
    .filter_read_address      (filter_read_address),
    .read_load                (read_load),
    .read_select              (read_select),
    .segment_horizontal       (segment_horizontal),
    .segment_chroma           (segment_chroma),
    .lane_load                (lane_load),
    .lane_select              (lane_select),
    .segment_fields           (segment_fields),
    .merge_start              (merge_start),
    .merge_horizontal         (merge_horizontal),
    .merge_chroma             (merge_chroma),
    .merge_lane               (merge_lane),
    .write_select             (write_select),
    .write_enable             (write_enable),
    .write_address            (write_address)
  );

  always #1 clk = ~clk;

  int errors = 0;
  int windows = 0;
  int cycles;
  int corrupt_cycle = -1;
  logic [BANKS-1:0]      read_history [16];
  logic [BANKS-1:0][5:0] address_history [16];

  // Report a mismatch
  task automatic mismatch(int cycle, string what, logic [299:0] got, logic [299:0] want);
    errors++;
    if (errors <= 10)
      $display("cycle %0d: %s is %0h, model has %0h", cycle, what, got, want);
  endtask

  initial begin
    string folder;
    string segment_file;
    string vector_files [4];
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "give +vectors=FOLDER");
    void'($value$plusargs("corrupt=%d", corrupt_cycle));
    // Take the segments of a wrong binding in place of the model's own
    if (!$value$plusargs("segments=%s", segment_file))
      segment_file = "segments";

    // Stop on a missing file, which would otherwise read as zeros
    vector_files = '{"stimulus", "expected", segment_file, "settings"};
    foreach (vector_files[f]) begin
      int handle;
      handle = $fopen({folder, "/", vector_files[f], ".hex"}, "r");
      if (handle == 0)
        $fatal(1, "vector file %s.hex of %s is missing", vector_files[f], folder);
      $fclose(handle);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/", segment_file, ".hex"}, segments);
    $readmemh({folder, "/settings.hex"}, header);
    for (int copy = 0; copy < dbf_pkg::COPIES; copy++)
      sets[copy] = dbf_pkg::slice_settings_t'(header[copy][dbf_pkg::SLICE_BITS-1:0]);
    picture = dbf_pkg::picture_t'(header[dbf_pkg::COPIES][dbf_pkg::PICTURE_BITS-1:0]);
    cycles = int'(header[dbf_pkg::COPIES + 1]);
    for (int i = 0; i < 16; i++) begin
      read_history[i] = '0;
      address_history[i] = '0;
    end
    if (corrupt_cycle >= 0)
      expected[corrupt_cycle] = expected[corrupt_cycle] ^ (80'd1 << 70);
    $display("scheduler %s: LANES %0d, %0d cycles, segments from %s", folder, LANES, cycles, segment_file);

    // Hold reset
    copy_valid = '0;
    region_copy = '0;
    stripe_written = 1'b0;
    param_stripe_written = 1'b0;
    above_written = 1'b0;
    param_read_data_v = '0;
    param_read_data_h = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int c = 0; c < cycles; c++) begin
      logic [79:0]  want;
      logic [263:0] want_segments;
      logic [BANKS-1:0] selected_banks;

      // Drive the model's inputs of this cycle
      {stripe_written, param_stripe_written, above_written, region_copy, copy_valid, param_read_data_v, param_read_data_h}
          = stimulus[c][114:0];
      #0.1;

      // Window reads and parameter reads
      want = expected[c];
      if (filter_read_enable != want[77:70])
        mismatch(c, "filter_read_enable", 300'(filter_read_enable), 300'(want[77:70]));
      for (int b = 0; b < BANKS; b++) begin
        if (want[70 + b] && filter_read_address[b] != want[22 + 6*b +: 6])
          mismatch(c, $sformatf("filter_read_address[%0d]", b), 300'(filter_read_address[b]), 300'(want[22 + 6*b +: 6]));
      end
      if (param_read_enable_v != want[21] || (want[21] && param_read_address_v != want[20:13]))
        mismatch(c, "param read v", 300'({param_read_enable_v, param_read_address_v}), 300'(want[21:13]));
      if (param_read_enable_h != want[12] || (want[12] && param_read_address_h != want[11:4]))
        mismatch(c, "param read h", 300'({param_read_enable_h, param_read_address_h}), 300'(want[12:4]));
      if ({half_final, ctu_retired, vertical_words_release, horizontal_words_release} != want[3:0])
        mismatch(c, "progress pulses", 300'({half_final, ctu_retired, vertical_words_release, horizontal_words_release}),
                 300'(want[3:0]));
      if (filter_read_enable != '0)
        windows++;

      // Segments handed to the lanes
      want_segments = segments[c];
      if (lane_load != want_segments[250 +: LANES])
        mismatch(c, "lane_load", 300'(lane_load), 300'(want_segments[250 +: LANES]));
      if (lane_load != '0) begin
        if ({segment_chroma, segment_horizontal} != want_segments[258 +: 2])
          mismatch(c, "segment kind", 300'({segment_chroma, segment_horizontal}), 300'(want_segments[258 +: 2]));
        for (int l = 0; l < LANES; l++) begin
          if (lane_load[l] && lane_select[l] != want_segments[242 + l])
            mismatch(c, $sformatf("lane_select[%0d]", l), 300'(lane_select[l]), 300'(want_segments[242 + l]));
        end
        for (int s = 0; s < 2; s++) begin
          logic [FIELD_BITS-1:0] got_fields;
          got_fields = segment_fields[s][LINE_BITS +: FIELD_BITS];
          if (got_fields != want_segments[FIELD_BITS*s +: FIELD_BITS])
            mismatch(c, $sformatf("segment_fields[%0d]", s), 300'(got_fields), 300'(want_segments[FIELD_BITS*s +: FIELD_BITS]));
        end
      end

      // Read rotation covers exactly the banks read two cycles before
      selected_banks = '0;
      for (int m = 0; m < 6; m++)
        selected_banks = selected_banks | read_select[m];
      if (c >= 2 && (read_load != (read_history[(c - 2) % 16] != '0) || (read_load && selected_banks != read_history[(c - 2) % 16])))
        mismatch(c, "read_select banks", 300'(selected_banks), 300'(read_history[(c - 2) % 16]));

      // Write-back control returns to the same banks and words
      if (c >= 12) begin
        if (write_enable != read_history[(c - 12) % 16])
          mismatch(c, "write_enable", 300'(write_enable), 300'(read_history[(c - 12) % 16]));
        for (int b = 0; b < BANKS; b++) begin
          if (write_enable[b] && write_address[b] != address_history[(c - 12) % 16][b])
            mismatch(c, $sformatf("write_address[%0d]", b), 300'(write_address[b]), 300'(address_history[(c - 12) % 16][b]));
          if (write_enable[b] && $countones(write_select[b]) != 1)
            mismatch(c, $sformatf("write_select[%0d]", b), 300'(write_select[b]), 300'(0));
        end
      end
      if (c >= 9 && merge_start != (read_history[(c - 9) % 16] != '0))
        mismatch(c, "merge_start", 300'(merge_start), 300'(read_history[(c - 9) % 16] != '0));

      read_history[c % 16] = filter_read_enable;
      address_history[c % 16] = filter_read_address;
      @(negedge clk);
    end

    $display("scheduler %s: %0d windows, %0d mismatches", folder, windows, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
