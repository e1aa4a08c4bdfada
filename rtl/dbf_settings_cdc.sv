// Settings and status crossing between ring_clk and core_clk
module dbf_settings_cdc (
  input  logic                                         core_clk,
  input  logic                                         core_reset,
  input  logic                                         ring_clk,

  // ring side
  input  logic                                         copy_request,
  input  logic [dbf_pkg::SET_BITS-1:0]                 copy_set_id,
  input  dbf_pkg::settings_t                           copy_settings,
  output logic                                         copy_ack,
  output logic                                         core_waiting,
  output logic                                         status_tag_error,
  output logic [7:0]                                   retired_count,

  // core side
  output dbf_pkg::slice_settings_t [dbf_pkg::COPIES-1:0] sets,
  output dbf_pkg::picture_t [dbf_pkg::PICTURE_SETS-1:0] picture_sets,
  output logic [dbf_pkg::COPIES-1:0]                   copy_valid,
  output logic [dbf_pkg::SETS-1:0]                     set_current,
  output logic [dbf_pkg::SETS-1:0]                     set_valid,
  input  logic [dbf_pkg::COPIES-1:0]                   copy_busy,
  input  logic                                         ctu_retired,
  input  logic                                         tag_error
);

  logic       request_synced;
  logic       ack;
  logic       loaded;
  logic       compared;
  logic       judged;
  logic       capture;
  localparam int PART_BITS = 16;
  localparam int SLICE_PARTS = (dbf_pkg::SLICE_BITS + PART_BITS - 1) / PART_BITS;
  localparam int PICTURE_PARTS = (dbf_pkg::PICTURE_BITS + PART_BITS - 1) / PART_BITS;

  logic [SLICE_PARTS-1:0] slice_equal;
  logic [PICTURE_PARTS-1:0] picture_equal;
  logic [SLICE_PARTS*PART_BITS-1:0] incoming_slice;
  logic [SLICE_PARTS*PART_BITS-1:0] held_slice;
  logic [PICTURE_PARTS*PART_BITS-1:0] incoming_picture;
  logic [PICTURE_PARTS*PART_BITS-1:0] held_picture;
  logic       slice_only;
  logic       unchanged;
  logic       target_free;
  logic [dbf_pkg::COPY_BITS-1:0] target;
  logic [dbf_pkg::COPY_BITS-1:0] target_next;
  logic [dbf_pkg::COPY_BITS-1:0] held_copy;
  logic [dbf_pkg::SET_BITS-1:0] incoming_set_id;
  dbf_pkg::settings_t              incoming_settings;
  logic       settings_needed;
  logic       tag_error_sticky;
  logic [7:0] retired_binary;
  logic [7:0] retired_next;
  logic [7:0] retired_gray;
  logic [7:0] gray_synced;
  logic [7:0] gray_previous;
  logic [7:0] gray_decoded;

  // Request into core domain
  dbf_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .data_in  (copy_request),
    .data_out (request_synced)
  );

  // Load the copy, held stable by the ring side while its request is high
  always_ff @(posedge core_clk) begin
    if (request_synced && !loaded) begin
      incoming_set_id <= copy_set_id;
      incoming_settings <= copy_settings;
    end
  end

  // Judge the loaded copy a cycle before it is stored: unchanged contents are taken as they are, and new contents
  // replace the older copy of the set once no stripe in the block holds that copy. Only this capture changes the
  // copies, and a stripe can newly take only the current copy, so neither term can turn false while it waits.
  // Compare in two cycles, in parts of 16 bits, so that the copy select stays off the store's enables.
  // The sets above the picture sets carry no picture fields, so only their slice fields are compared.
  assign held_copy = {incoming_set_id, set_current[incoming_set_id]};
  assign target_next = {incoming_set_id, set_current[incoming_set_id] ^ set_valid[incoming_set_id]};
  assign slice_only = incoming_set_id[2];
  assign incoming_slice = (SLICE_PARTS*PART_BITS)'(dbf_pkg::slice_fields(incoming_settings));
  assign held_slice = (SLICE_PARTS*PART_BITS)'(sets[held_copy]);
  assign incoming_picture = (PICTURE_PARTS*PART_BITS)'(dbf_pkg::picture_fields(incoming_settings));
  assign held_picture = (PICTURE_PARTS*PART_BITS)'(picture_sets[incoming_set_id[1:0]]);

  always_ff @(posedge core_clk) begin
    for (int part = 0; part < SLICE_PARTS; part++)
      slice_equal[part] <= incoming_slice[PART_BITS * part +: PART_BITS] == held_slice[PART_BITS * part +: PART_BITS];
    for (int part = 0; part < PICTURE_PARTS; part++)
      picture_equal[part] <= slice_only
                             || incoming_picture[PART_BITS * part +: PART_BITS] == held_picture[PART_BITS * part +: PART_BITS];
    unchanged <= set_valid[incoming_set_id] && (&slice_equal) && (&picture_equal);
    target <= target_next;
    target_free <= !copy_valid[target_next] || !copy_busy[target_next];
  end

  assign capture = judged && !ack && !core_reset && (unchanged || target_free);

  // Acknowledge four-phase handshake
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      loaded <= 1'b0;
      compared <= 1'b0;
      judged <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (request_synced && !ack)
        loaded <= 1'b1;
      compared <= loaded && !ack;
      judged <= compared && !ack;
      if (capture)
        ack <= 1'b1;
      else if (!request_synced) begin
        ack <= 1'b0;
        loaded <= 1'b0;
        compared <= 1'b0;
        judged <= 1'b0;
      end
    end
  end

  // Store new slice fields in the target copy, and new picture fields over the set's only copy
  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < dbf_pkg::COPIES; copy++) begin
      if (capture && !unchanged && target == dbf_pkg::COPY_BITS'(copy))
        sets[copy] <= dbf_pkg::slice_fields(incoming_settings);
    end
    for (int set = 0; set < dbf_pkg::PICTURE_SETS; set++) begin
      if (capture && !unchanged && incoming_set_id == dbf_pkg::SET_BITS'(set))
        picture_sets[set] <= dbf_pkg::picture_fields(incoming_settings);
    end
  end

  // Track which copies are held and the newest copy of each set
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      copy_valid <= '0;
      set_current <= '0;
      set_valid <= '0;
    end else if (capture && !unchanged) begin
      copy_valid[target] <= 1'b1;
      set_current[incoming_set_id] <= target[0];
      set_valid[incoming_set_id] <= 1'b1;
    end
  end

  // Ask for settings after reset until one arrives
  always_ff @(posedge core_clk) begin
    if (core_reset)
      settings_needed <= 1'b1;
    else if (capture)
      settings_needed <= 1'b0;
  end

  // Keep tag error until reset
  always_ff @(posedge core_clk) begin
    if (core_reset)
      tag_error_sticky <= 1'b0;
    else if (tag_error)
      tag_error_sticky <= 1'b1;
  end

  // Count retired CTUs in binary and Gray code
  assign retired_next = retired_binary + {7'd0, ctu_retired};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retired_binary <= '0;
      retired_gray <= '0;
    end else begin
      retired_binary <= retired_next;
      retired_gray <= retired_next ^ (retired_next >> 1);
    end
  end

  // Acknowledge into ring domain
  dbf_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (copy_ack)
  );

  // Status levels into ring domain
  dbf_sync #(.WIDTH(1)) u_waiting_sync (
    .clk      (ring_clk),
    .data_in  (settings_needed),
    .data_out (core_waiting)
  );

  dbf_sync #(.WIDTH(1)) u_tag_error_sync (
    .clk      (ring_clk),
    .data_in  (tag_error_sticky),
    .data_out (status_tag_error)
  );

  dbf_sync #(.WIDTH(8)) u_retired_sync (
    .clk      (ring_clk),
    .data_in  (retired_gray),
    .data_out (gray_synced)
  );

  // Rebuild binary count from Gray code
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      gray_decoded[bit_index] = ^(gray_synced >> bit_index);
  end

  // Take the count only when two samples agree, because a core reset moves several bits at once
  always_ff @(posedge ring_clk) begin
    gray_previous <= gray_synced;
    if (gray_synced == gray_previous)
      retired_count <= gray_decoded;
  end

endmodule
