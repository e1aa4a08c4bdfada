// Pupuke-DBF deblocking filter
module pupuke_dbf (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // reconstructed blocks in
  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic [159:0] recon_data,
  input  logic [15:0]  recon_tag,

  // edge parameters in
  input  logic         param_valid,
  output logic         param_ready,
  input  logic [63:0]  param_data,

  // filtered blocks out
  output logic         filt_valid,
  input  logic         filt_ready,
  output logic [159:0] filt_data,
  output logic [15:0]  filt_tag,

  // line store
  output logic         ls_rd_valid,
  input  logic         ls_rd_ready,
  output logic [17:0]  ls_rd_addr,
  input  logic         ls_rdata_valid,
  output logic         ls_rdata_ready,
  input  logic [159:0] ls_rdata,
  output logic         ls_wr_valid,
  input  logic         ls_wr_ready,
  output logic [17:0]  ls_wr_addr,
  output logic [159:0] ls_wr_data,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import dbf_pkg::*;

  // Chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic core_reset_next;
  logic core_reset;
  logic ring_reset;

  dbf_reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .test_mode  (test_mode),
    .reset_next (core_reset_next),
    .reset      (core_reset)
  );

  // Take the ring reset from the second stage. The ring ports are slow enough to keep
  // the reset in their output gating.
  dbf_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .test_mode  (test_mode),
    .reset_next (ring_reset),
    .reset      ()
  );

  // settings
  logic                        copy_request;
  logic [SET_BITS-1:0]         copy_set_id;
  settings_t                   copy_settings;
  logic                        copy_ack;
  logic                        core_waiting;
  logic                        status_tag_error;
  logic [7:0]                  retired_count;
  slice_settings_t [COPIES-1:0] sets;
  picture_t [PICTURE_SETS-1:0] picture_sets;
  logic [COPIES-1:0]           copy_valid;
  logic [SETS-1:0]             set_current;
  logic [SETS-1:0]             set_valid;
  logic [COPIES-1:0]           copy_busy;
  logic [3:0][SETS-1:0]        region_copy;
  logic                        tag_error;
  logic                        ctu_retired;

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

  dbf_settings_cdc u_settings (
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

  // input and picture registers
  picture_t                               picture;
  logic                                   picture_valid;
  logic                                   picture_started;
  logic                                   picture_idle;
  logic [BANKS-1:0]                       input_write_request;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]   input_write_address;
  logic [BANKS-1:0][BLOCK_BITS-1:0]       input_write_data;
  logic [BANKS-1:0]                       input_write_grant;
  logic                                   stripe_written;
  logic                                   slot_release;

  dbf_input_writer u_input_writer (
    .clk                 (core_clk),
    .reset_next          (core_reset_next),
    .reset               (core_reset),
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

  // edge parameters
  logic                        param_read_enable_v;
  logic [PARAM_ADDR_BITS-1:0]  param_read_address_v;
  logic [31:0]                 param_read_data_v;
  logic                        param_read_enable_h;
  logic [PARAM_ADDR_BITS-1:0]  param_read_address_h;
  logic [31:0]                 param_read_data_h;
  logic                        param_stripe_written;
  logic                        vertical_words_release;
  logic                        horizontal_words_release;

  dbf_param_writer u_param_writer (
    .clk                      (core_clk),
    .reset_next               (core_reset_next),
    .reset                    (core_reset),
    .scan_en                  (scan_en),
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

  // scheduler
  logic                                         above_written;
  logic                                         half_final;
  logic [BANKS-1:0]                             filter_read_enable;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]         filter_read_address;
  logic                                         read_load;
  logic [WINDOW_BLOCKS-1:0][BANKS-1:0]          read_select;
  logic                                         segment_horizontal;
  logic                                         segment_chroma;
  logic [LANES-1:0]                             lane_load;
  logic [LANES-1:0]                             lane_select;
  segment_t [1:0]                               segment_fields;
  logic                                         merge_start;
  logic                                         merge_horizontal;
  logic                                         merge_chroma;
  logic [$clog2(LANES)-1:0]                     merge_lane;
  logic [BANKS-1:0][WINDOW_BLOCKS-1:0]          write_select;
  logic [BANKS-1:0]                             write_enable;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]         write_address;

  dbf_stripe_scheduler u_scheduler (
    .clk                      (core_clk),
    .reset                    (core_reset),
    .picture                  (picture),
    .picture_valid            (picture_valid),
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

  // bank arbitration
  logic [BANKS-1:0]                       filter_write_enable;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]   filter_write_address;
  logic [BANKS-1:0][BLOCK_BITS-1:0]       filter_write_data;
  logic                                   above_write_request;
  logic [2:0]                             above_write_bank;
  logic [BANK_ADDR_BITS-1:0]              above_write_address;
  logic [BLOCK_BITS-1:0]                  above_write_data;
  logic                                   above_write_grant;
  logic                                   output_read_request;
  logic [2:0]                             output_read_bank;
  logic [BANK_ADDR_BITS-1:0]              output_read_address;
  logic                                   output_read_grant;
  logic [BANKS-1:0]                       bank_chip_enable;
  logic [BANKS-1:0]                       bank_write_enable;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]   bank_address;
  logic [BANKS-1:0][BLOCK_BITS-1:0]       bank_write_data;
  logic [BANKS-1:0][BLOCK_BITS-1:0]       bank_read_data;

  dbf_bank_arbiter u_arbiter (
    .clk                  (core_clk),
    .reset                (core_reset),
    .filter_write_enable  (filter_write_enable),
    .filter_write_address (filter_write_address),
    .filter_write_data    (filter_write_data),
    .filter_read_enable   (filter_read_enable),
    .filter_read_address  (filter_read_address),
    .above_write_request  (above_write_request),
    .above_write_bank     (above_write_bank),
    .above_write_address  (above_write_address),
    .above_write_data     (above_write_data),
    .above_write_grant    (above_write_grant),
    .output_read_request  (output_read_request),
    .output_read_bank     (output_read_bank),
    .output_read_address  (output_read_address),
    .output_read_grant    (output_read_grant),
    .input_write_request  (input_write_request),
    .input_write_address  (input_write_address),
    .input_write_data     (input_write_data),
    .input_write_grant    (input_write_grant),
    .bank_chip_enable     (bank_chip_enable),
    .bank_write_enable    (bank_write_enable),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data)
  );

  // pixel banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dbf_bank_ram u_bank (
      .clk          (core_clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .chip_enable  (bank_chip_enable[b]),
      .write_enable (bank_write_enable[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // read rotation
  logic [LANES-1:0]      segment_valid;
  segment_t [LANES-1:0]  segment;

  dbf_read_rotate u_read_rotate (
    .clk                (core_clk),
    .bank_read_data     (bank_read_data),
    .read_load          (read_load),
    .read_select        (read_select),
    .segment_horizontal (segment_horizontal),
    .segment_chroma     (segment_chroma),
    .lane_load          (lane_load),
    .lane_select        (lane_select),
    .segment_fields     (segment_fields),
    .segment_valid      (segment_valid),
    .segment            (segment)
  );

  // edge lanes
  logic [LANES-1:0]        line_valid;
  lane_line_t [LANES-1:0]  line;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dbf_edge_lane u_lane (
      .clk           (core_clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .segment_valid (segment_valid[l]),
      .segment       (segment[l]),
      .line_valid    (line_valid[l]),
      .line          (line[l])
    );
  end

  // merge and write rotation
  logic [WINDOW_BLOCKS-1:0][BLOCK_BITS-1:0] merged_window;

  dbf_window_merge u_merge (
    .clk              (core_clk),
    .reset            (core_reset),
    .line_valid       (line_valid),
    .line             (line),
    .merge_start      (merge_start),
    .merge_horizontal (merge_horizontal),
    .merge_chroma     (merge_chroma),
    .merge_lane       (merge_lane),
    .merged_window    (merged_window)
  );

  dbf_write_rotate u_write_rotate (
    .clk                  (core_clk),
    .reset                (core_reset),
    .merged_window        (merged_window),
    .write_select         (write_select),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .filter_write_enable  (filter_write_enable),
    .filter_write_address (filter_write_address),
    .filter_write_data    (filter_write_data)
  );

  // output
  logic                     ls_write_valid;
  logic                     ls_write_ready;
  logic [LS_ADDR_BITS-1:0]  ls_write_address;
  logic [BLOCK_BITS-1:0]    ls_write_data;
  logic                     above_release;

  dbf_output_unit u_output_unit (
    .clk                 (core_clk),
    .reset_next          (core_reset_next),
    .reset               (core_reset),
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

  // line store
  dbf_line_store_if u_line_store (
    .clk                 (core_clk),
    .reset_next          (core_reset_next),
    .reset               (core_reset),
    .picture             (picture),
    .ls_rd_valid         (ls_rd_valid),
    .ls_rd_ready         (ls_rd_ready),
    .ls_rd_addr          (ls_rd_addr),
    .ls_rdata_valid      (ls_rdata_valid),
    .ls_rdata_ready      (ls_rdata_ready),
    .ls_rdata            (ls_rdata),
    .ls_wr_valid         (ls_wr_valid),
    .ls_wr_ready         (ls_wr_ready),
    .ls_wr_addr          (ls_wr_addr),
    .ls_wr_data          (ls_wr_data),
    .ls_write_valid      (ls_write_valid),
    .ls_write_ready      (ls_write_ready),
    .ls_write_address    (ls_write_address),
    .ls_write_data       (ls_write_data),
    .above_write_request (above_write_request),
    .above_write_bank    (above_write_bank),
    .above_write_address (above_write_address),
    .above_write_data    (above_write_data),
    .above_write_grant   (above_write_grant),
    .above_written       (above_written),
    .above_release       (above_release)
  );

endmodule
