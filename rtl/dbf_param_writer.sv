// Edge-parameter input and macro writes
module dbf_param_writer (
  input  logic                                clk,
  input  logic                                reset_next,
  input  logic                                reset,
  input  logic                                scan_en,

  // edge parameters
  input  logic                                param_valid,
  output logic                                param_ready,
  input  logic [63:0]                         param_data,

  // picture
  input  dbf_pkg::picture_t                   picture,
  input  logic                                picture_started,

  // scheduler reads
  input  logic                                param_read_enable_v,
  input  logic [dbf_pkg::PARAM_ADDR_BITS-1:0] param_read_address_v,
  output logic [31:0]                         param_read_data_v,
  input  logic                                param_read_enable_h,
  input  logic [dbf_pkg::PARAM_ADDR_BITS-1:0] param_read_address_h,
  output logic [31:0]                         param_read_data_h,

  // progress
  output logic                                param_stripe_written,
  input  logic                                vertical_words_release,
  input  logic                                horizontal_words_release,

  // settings copies taken by each stripe
  input  logic [dbf_pkg::SETS-1:0]            set_current,
  output logic [3:0][dbf_pkg::SETS-1:0]       region_copy,
  output logic [dbf_pkg::COPIES-1:0]          copy_busy
);

  import dbf_pkg::*;

  localparam int QUEUE_DEPTH = 3;
  localparam int REGIONS = PARAM_WORDS / PARAM_WORDS_PER_STRIPE;

  // port registers
  logic                        ready;
  logic                        transfer;
  logic                        port_valid;
  logic [63:0]                 port_data;
  logic [5:0]                  next_word;

  // stripe position
  logic [5:0]                  word_index;
  logic [1:0]                  region;
  logic [10:0]                 stripe_column;
  logic [7:0]                  ctu_row;
  logic                        position_pending;
  logic                        first_stripe;
  logic [1:0]                  pictures_known;
  logic                        advance;
  logic                        row_done;
  logic                        picture_done;
  logic                        start_ok;
  logic [2:0]                  credits_vertical;
  logic [2:0]                  credits_horizontal;
  logic                        consume;

  // word queues
  logic [PARAM_ADDR_BITS-1:0]  queue_address [QUEUE_DEPTH];
  logic                        queue_last [QUEUE_DEPTH];
  logic [31:0]                 vertical_data [QUEUE_DEPTH];
  logic [31:0]                 horizontal_data [QUEUE_DEPTH];
  logic [2:0]                  vertical_count;
  logic [2:0]                  horizontal_count;
  logic [1:0]                  vertical_read;
  logic [1:0]                  horizontal_read;
  logic [1:0]                  queue_write;
  logic [2:0]                  vertical_count_next;
  logic [2:0]                  horizontal_count_next;
  logic [PARAM_ADDR_BITS-1:0]  vertical_address;
  logic [PARAM_ADDR_BITS-1:0]  horizontal_address;
  logic                        vertical_store;
  logic                        horizontal_store;
  logic [2:0]                  vertical_stripes;
  logic [2:0]                  horizontal_stripes;
  logic                        announce;

  assign param_ready = ready;
  assign transfer = param_valid & ready;

  // Register the port before any decode
  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= transfer;
  end

  always_ff @(posedge clk) begin
    port_data <= param_data;
  end

  assign consume = port_valid && word_index == 6'd0;

  // Move to the next stripe once the picture size is known
  assign advance = position_pending && pictures_known != 2'd0;
  assign row_done = 12'(stripe_column) + 12'd2 >= {1'b0, picture.width8};
  assign picture_done = row_done && {ctu_row + 8'd1, 4'b0000} >= {1'b0, picture.height8};

  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= '0;
      region <= '0;
      stripe_column <= '0;
      ctu_row <= '0;
      position_pending <= 1'b0;
      first_stripe <= 1'b1;
      pictures_known <= '0;
    end else begin
      if (port_valid)
        word_index <= word_index + 6'd1;
      if (consume)
        first_stripe <= 1'b0;
      if (port_valid && word_index == 6'd63)
        position_pending <= 1'b1;
      else if (advance)
        position_pending <= 1'b0;
      if (advance) begin
        if (picture_done) begin
          stripe_column <= '0;
          ctu_row <= '0;
          region <= '0;
          first_stripe <= 1'b1;
        end else begin
          region <= region + 2'd1;
          if (row_done) begin
            stripe_column <= '0;
            ctu_row <= ctu_row + 8'd1;
          end else begin
            stripe_column <= stripe_column + 11'd2;
          end
        end
      end
      pictures_known <= pictures_known + {1'b0, picture_started} - {1'b0, advance && picture_done};
    end
  end

  // A picture's first stripe waits until every region is free
  assign start_ok = !position_pending && (first_stripe ?
                    (credits_vertical == 3'(REGIONS) && credits_horizontal == 3'(REGIONS)) :
                    (credits_vertical != 3'd0 && credits_horizontal != 3'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_vertical <= 3'(REGIONS);
      credits_horizontal <= 3'(REGIONS);
    end else begin
      credits_vertical <= credits_vertical + {2'd0, vertical_words_release} - {2'd0, consume};
      credits_horizontal <= credits_horizontal + {2'd0, horizontal_words_release} - {2'd0, consume};
    end
  end

  // Registered ready covering the port stage in flight. Ready does not see this cycle's valid,
  // so it assumes a transfer whenever it is high.
  assign vertical_count_next = vertical_count + {2'd0, port_valid} - {2'd0, vertical_store};
  assign horizontal_count_next = horizontal_count + {2'd0, port_valid} - {2'd0, horizontal_store};
  assign next_word = word_index + {5'd0, port_valid};

  always_ff @(posedge clk) begin
    if (reset_next)
      ready <= 1'b0;
    else if (reset)
      ready <= 1'b1;
    else if (ready && next_word == 6'd63)
      ready <= 1'b0;
    else if (port_valid && word_index == 6'd63)
      ready <= 1'b0;
    else if (next_word == 6'd0 && !start_ok)
      ready <= 1'b0;
    else
      ready <= vertical_count_next + {2'd0, ready} < 3'(QUEUE_DEPTH) &&
               horizontal_count_next + {2'd0, ready} < 3'(QUEUE_DEPTH);
  end

  // Queue both words, drained per macro
  assign vertical_address = queue_address[vertical_read];
  assign horizontal_address = queue_address[horizontal_read];

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue_address[queue_write] <= {region, word_index};
      queue_last[queue_write] <= word_index == 6'd63;
      vertical_data[queue_write] <= port_data[31:0];
      horizontal_data[queue_write] <= port_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_count <= '0;
      horizontal_count <= '0;
      vertical_read <= '0;
      horizontal_read <= '0;
      queue_write <= '0;
    end else begin
      vertical_count <= vertical_count_next;
      horizontal_count <= horizontal_count_next;
      if (port_valid)
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      if (vertical_store)
        vertical_read <= (vertical_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : vertical_read + 2'd1;
      if (horizontal_store)
        horizontal_read <= (horizontal_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : horizontal_read + 2'd1;
    end
  end

  // Write when the scheduler leaves the macro free
  assign vertical_store = vertical_count != 3'd0 && !param_read_enable_v;
  assign horizontal_store = horizontal_count != 3'd0 && !param_read_enable_h;

  dbf_param_ram u_vertical_ram (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .chip_enable  (param_read_enable_v | vertical_store),
    .write_enable (vertical_store),
    .address      (param_read_enable_v ? param_read_address_v : vertical_address),
    .write_data   (vertical_data[vertical_read]),
    .read_data    (param_read_data_v)
  );

  dbf_param_ram u_horizontal_ram (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .chip_enable  (param_read_enable_h | horizontal_store),
    .write_enable (horizontal_store),
    .address      (param_read_enable_h ? param_read_address_h : horizontal_address),
    .write_data   (horizontal_data[horizontal_read]),
    .read_data    (param_read_data_h)
  );

  // Bind each stripe to the newest copy of every set when its first word arrives
  logic [REGIONS-1:0] vertical_live;
  logic [REGIONS-1:0] horizontal_live;
  logic [1:0]         vertical_release_region;
  logic [1:0]         horizontal_release_region;

  always_ff @(posedge clk) begin
    if (consume)
      region_copy[region] <= set_current;
  end

  // Keep a stripe's copies until both of its word regions are released, which happens in stripe order
  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_live <= '0;
      horizontal_live <= '0;
      vertical_release_region <= '0;
      horizontal_release_region <= '0;
    end else begin
      if (vertical_words_release) begin
        vertical_live[vertical_release_region] <= 1'b0;
        vertical_release_region <= vertical_release_region + 2'd1;
      end
      if (horizontal_words_release) begin
        horizontal_live[horizontal_release_region] <= 1'b0;
        horizontal_release_region <= horizontal_release_region + 2'd1;
      end
      // A picture's first stripe finds every region released and starts again at region 0
      if (consume) begin
        vertical_live[region] <= 1'b1;
        horizontal_live[region] <= 1'b1;
        if (first_stripe) begin
          vertical_release_region <= '0;
          horizontal_release_region <= '0;
        end
      end
    end
  end

  always_comb begin
    copy_busy = '0;
    for (int r = 0; r < REGIONS; r++) begin
      for (int set = 0; set < SETS; set++) begin
        if (vertical_live[r] || horizontal_live[r])
          copy_busy[2 * set + int'(region_copy[r][set])] = 1'b1;
      end
    end
  end

  // Announce a stripe once both macros hold all its words
  assign announce = vertical_stripes != 3'd0 && horizontal_stripes != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_stripes <= '0;
      horizontal_stripes <= '0;
      param_stripe_written <= 1'b0;
    end else begin
      vertical_stripes <= vertical_stripes + {2'd0, vertical_store && queue_last[vertical_read]} - {2'd0, announce};
      horizontal_stripes <= horizontal_stripes + {2'd0, horizontal_store && queue_last[horizontal_read]} - {2'd0, announce};
      param_stripe_written <= announce;
    end
  end

endmodule
