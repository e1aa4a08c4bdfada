// Register ring node with slice settings
module dbf_ring_node (
  input  logic                             clk,
  input  logic                             reset,

  // ring
  input  logic                             ring_in_valid,
  input  logic [7:0]                       ring_in_data,
  output logic                             ring_out_valid,
  output logic [7:0]                       ring_out_data,

  // settings transfer
  output logic                             copy_request,
  output logic [dbf_pkg::SET_BITS-1:0]     copy_set_id,
  output dbf_pkg::settings_t               copy_settings,
  input  logic                             copy_ack,

  // status from core
  input  logic                             core_waiting,
  input  logic                             status_tag_error,
  input  logic [7:0]                       retired_count
);

  localparam int WORKING_REGISTERS = 28;
  localparam int CONTROL = 'h00;
  localparam int BETA_Y = 'h01;
  localparam int TC_Y = 'h02;
  localparam int BETA_CB = 'h03;
  localparam int TC_CB = 'h04;
  localparam int BETA_CR = 'h05;
  localparam int TC_CR = 'h06;
  localparam int LADF_INTERVALS = 'h07;
  localparam int LADF_QP_OFFSET = 'h08;
  localparam int LADF_BOUND = 'h0D;
  localparam int WIDTH8 = 'h15;
  localparam int HEIGHT8 = 'h17;
  localparam int LS_BASE = 'h19;
  localparam logic [4:0] INDEX_COMMIT = 5'h1C;
  localparam logic [4:0] INDEX_STATUS = 5'h1D;
  localparam logic [4:0] INDEX_RETIRED = 5'h1E;
  localparam logic [4:0] INDEX_VALID = 5'h1F;

  logic [1:0]                              byte_index;
  logic                                    addressed;
  logic                                    write_operation;
  logic [4:0]                              register_index;
  logic [7:0]                              working [WORKING_REGISTERS];
  logic [dbf_pkg::SET_BITS-1:0]            last_commit;
  dbf_pkg::settings_t                      working_settings;
  dbf_pkg::settings_t                      copies [dbf_pkg::PICTURE_SETS];
  dbf_pkg::slice_settings_t                slice_copies [dbf_pkg::SETS - dbf_pkg::PICTURE_SETS];
  dbf_pkg::settings_t                      slice_copy;
  logic [dbf_pkg::SETS-1:0]                copy_valid;
  logic [dbf_pkg::SETS-1:0]                pending;
  logic [dbf_pkg::SETS-1:0]                pending_after_start;
  logic [dbf_pkg::SETS-1:0]                commit_select;
  logic                                    waiting_previous;
  logic                                    resend;
  logic                                    packet_end;
  logic                                    write_strobe;
  logic                                    read_replace;
  logic                                    commit_strobe;
  logic                                    start_transfer;
  logic [dbf_pkg::SET_BITS-1:0]            next_set;
  logic                                    commit_busy;
  logic [7:0]                              read_value;
  logic                                    out_valid;

  // Count bytes into packets
  always_ff @(posedge clk) begin
    if (reset)
      byte_index <= 2'd0;
    else if (ring_in_valid)
      byte_index <= (byte_index == 2'd2) ? 2'd0 : byte_index + 2'd1;
  end

  // Decode header bytes
  always_ff @(posedge clk) begin
    if (reset) begin
      addressed <= 1'b0;
      write_operation <= 1'b0;
      register_index <= '0;
    end else if (ring_in_valid && byte_index == 2'd0) begin
      addressed <= ring_in_data == dbf_pkg::RING_NODE_ADDRESS;
    end else if (ring_in_valid && byte_index == 2'd1) begin
      write_operation <= ring_in_data[7];
      register_index <= ring_in_data[4:0];
    end
  end

  assign packet_end = ring_in_valid && byte_index == 2'd2 && addressed;
  assign write_strobe = packet_end && write_operation;
  assign read_replace = packet_end && !write_operation;
  assign commit_strobe = write_strobe && register_index == INDEX_COMMIT;

  // Working registers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < WORKING_REGISTERS; index++)
        working[index] <= '0;
    end else if (write_strobe && register_index < 5'(WORKING_REGISTERS)) begin
      working[register_index] <= ring_in_data;
    end
  end

  // Assemble a settings set from the working registers
  always_comb begin
    working_settings = '0;
    working_settings.vvc = working[CONTROL][0];
    working_settings.deblock_disable = working[CONTROL][1];
    working_settings.beta_offset_div2[dbf_pkg::COMP_Y] = working[BETA_Y][4:0];
    working_settings.tc_offset_div2[dbf_pkg::COMP_Y] = working[TC_Y][4:0];
    working_settings.beta_offset_div2[dbf_pkg::COMP_CB] = working[BETA_CB][4:0];
    working_settings.tc_offset_div2[dbf_pkg::COMP_CB] = working[TC_CB][4:0];
    working_settings.beta_offset_div2[dbf_pkg::COMP_CR] = working[BETA_CR][4:0];
    working_settings.tc_offset_div2[dbf_pkg::COMP_CR] = working[TC_CR][4:0];
    working_settings.ladf.intervals = working[LADF_INTERVALS][2:0];
    working_settings.ladf.qp_offset[0] = working[LADF_QP_OFFSET][6:0];
    working_settings.ladf.qp_offset[1] = working[LADF_QP_OFFSET + 1][6:0];
    working_settings.ladf.qp_offset[2] = working[LADF_QP_OFFSET + 2][6:0];
    working_settings.ladf.qp_offset[3] = working[LADF_QP_OFFSET + 3][6:0];
    working_settings.ladf.qp_offset[4] = working[LADF_QP_OFFSET + 4][6:0];
    // Read each bound low byte first
    working_settings.ladf.lower_bound[0] = {working[LADF_BOUND + 1][1:0], working[LADF_BOUND]};
    working_settings.ladf.lower_bound[1] = {working[LADF_BOUND + 3][1:0], working[LADF_BOUND + 2]};
    working_settings.ladf.lower_bound[2] = {working[LADF_BOUND + 5][1:0], working[LADF_BOUND + 4]};
    working_settings.ladf.lower_bound[3] = {working[LADF_BOUND + 7][1:0], working[LADF_BOUND + 6]};
    working_settings.width8 = {working[WIDTH8 + 1][2:0], working[WIDTH8]};
    working_settings.height8 = {working[HEIGHT8 + 1][2:0], working[HEIGHT8]};
    working_settings.ls_base = {working[LS_BASE + 2][1:0], working[LS_BASE + 1], working[LS_BASE]};
  end

  // Select the set named by a commit
  always_comb begin
    commit_select = '0;
    if (commit_strobe)
      commit_select[ring_in_data[dbf_pkg::SET_BITS-1:0]] = 1'b1;
  end

  // Load committed copies, slice fields alone for the sets above the picture sets
  always_ff @(posedge clk) begin
    for (int set = 0; set < dbf_pkg::PICTURE_SETS; set++) begin
      if (commit_select[set])
        copies[set] <= working_settings;
    end
    for (int set = dbf_pkg::PICTURE_SETS; set < dbf_pkg::SETS; set++) begin
      if (commit_select[set])
        slice_copies[set - dbf_pkg::PICTURE_SETS] <= dbf_pkg::slice_fields(working_settings);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid <= '0;
      last_commit <= '0;
    end else if (commit_strobe) begin
      copy_valid <= copy_valid | commit_select;
      last_commit <= ring_in_data[dbf_pkg::SET_BITS-1:0];
    end
  end

  // Detect a core asking for settings
  always_ff @(posedge clk) begin
    if (reset)
      waiting_previous <= 1'b0;
    else
      waiting_previous <= core_waiting;
  end

  assign resend = core_waiting & ~waiting_previous;

  // Pick the lowest waiting set number
  always_comb begin
    next_set = '0;
    for (int set = dbf_pkg::SETS - 1; set >= 0; set--) begin
      if (pending[set])
        next_set = dbf_pkg::SET_BITS'(set);
    end
  end

  assign start_transfer = !copy_request && !copy_ack && (|pending);

  always_comb begin
    pending_after_start = pending;
    if (start_transfer)
      pending_after_start[next_set] = 1'b0;
  end

  // Queue copies for transfer
  always_ff @(posedge clk) begin
    if (reset)
      pending <= '0;
    else
      pending <= pending_after_start | commit_select | (resend ? copy_valid : '0);
  end

  // Four-phase request toward the core
  always_ff @(posedge clk) begin
    if (reset)
      copy_request <= 1'b0;
    else if (start_transfer)
      copy_request <= 1'b1;
    else if (copy_ack)
      copy_request <= 1'b0;
  end

  // Send zero picture fields with a slice-only set
  always_comb begin
    slice_copy = '0;
    slice_copy.deblock_disable = slice_copies[next_set[1:0]].deblock_disable;
    slice_copy.beta_offset_div2 = slice_copies[next_set[1:0]].beta_offset_div2;
    slice_copy.tc_offset_div2 = slice_copies[next_set[1:0]].tc_offset_div2;
  end

  // Hold the copy for the whole handshake
  always_ff @(posedge clk) begin
    if (start_transfer) begin
      copy_set_id <= next_set;
      copy_settings <= next_set[2] ? slice_copy : copies[next_set[1:0]];
    end
  end

  assign commit_busy = (|pending) | copy_request | copy_ack;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    if (register_index < 5'(WORKING_REGISTERS))
      read_value = working[register_index];
    else if (register_index == INDEX_COMMIT)
      read_value = {{(8 - dbf_pkg::SET_BITS){1'b0}}, last_commit};
    else if (register_index == INDEX_STATUS)
      read_value = {copy_valid[3:0], 1'b0, status_tag_error, core_waiting, commit_busy};
    else if (register_index == INDEX_RETIRED)
      read_value = retired_count;
    else if (register_index == INDEX_VALID)
      read_value = copy_valid;
  end

  // Forward every byte one cycle later
  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    ring_out_data <= read_replace ? read_value : ring_in_data;
  end

  assign ring_out_valid = out_valid & ~reset;

endmodule
