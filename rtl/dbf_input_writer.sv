// Reconstructed block input and bank writes
module dbf_input_writer (
  input  logic                                                        clk,
  input  logic                                                        reset_next,
  input  logic                                                        reset,

  // reconstructed blocks
  input  logic                                                        recon_valid,
  output logic                                                        recon_ready,
  input  logic [dbf_pkg::BLOCK_BITS-1:0]                              recon_data,
  input  logic [15:0]                                                 recon_tag,

  // settings store
  input  dbf_pkg::picture_t [dbf_pkg::PICTURE_SETS-1:0]               picture_sets,
  input  logic [dbf_pkg::SETS-1:0]                                    set_valid,

  // picture registers
  output dbf_pkg::picture_t                                           picture,
  output logic                                                        picture_valid,
  output logic                                                        picture_started,
  input  logic                                                        picture_idle,
  output logic                                                        tag_error,

  // bank writes
  output logic [dbf_pkg::BANKS-1:0]                                   input_write_request,
  output logic [dbf_pkg::BANKS-1:0][dbf_pkg::BANK_ADDR_BITS-1:0]      input_write_address,
  output logic [dbf_pkg::BANKS-1:0][dbf_pkg::BLOCK_BITS-1:0]          input_write_data,
  input  logic [dbf_pkg::BANKS-1:0]                                   input_write_grant,

  // progress
  output logic                                                        stripe_written,
  input  logic                                                        slot_release
);

  import dbf_pkg::*;

  localparam int ENTRIES = 3;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int PAIRS = BANKS / 2;

  // port registers
  logic                      ready;
  logic                      transfer;
  logic                      port_valid;
  logic                      port_offered;
  logic [15:0]               port_tag;
  logic [BLOCK_BITS-1:0]     port_data;

  // block position
  logic                      at_picture_start;
  logic [1:0]                component;
  logic [4:0]                block_row;
  logic [1:0]                block_column;
  logic [2:0]                stripe;
  logic [10:0]               columns_left;
  logic [10:0]               rows_left;
  logic [2:0]                slot_first;
  logic                      stripe_parity;

  // position decode
  logic                      double_stripe;
  logic                      row_end;
  logic                      last_ctu_row;
  logic [4:0]                luma_last_row;
  logic [4:0]                chroma_last_row;
  logic [1:0]                last_column;
  logic [4:0]                last_row;
  logic                      component_end;
  logic                      stripe_end;
  logic                      picture_end;
  logic                      near_end;
  logic                      settled;
  logic [2:0]                slot_base;
  logic [2:0]                slot;
  logic [2:0]                slot_sum;
  logic [2:0]                slot_advanced;
  logic [3:0]                word;
  logic [2:0]                bank;
  logic                      second_half;
  logic [12:0]               expected_tag;
  picture_t                  start_set;
  logic                      start_ok;
  logic                      output_busy_seen;

  // block queue
  logic [BLOCK_BITS-1:0]     entry_data [ENTRIES];
  logic [2:0]                entry_bank [ENTRIES];
  logic [BANK_ADDR_BITS-1:0] entry_address [ENTRIES];
  logic [ENTRIES-1:0]        entry_first_of_half;
  logic [ENTRIES-1:0]        entry_stripe_end;
  logic [ENTRIES-1:0]        entry_parity;
  logic [INDEX_BITS-1:0]     head;
  logic [INDEX_BITS-1:0]     tail;
  logic [INDEX_BITS:0]       count;
  logic [INDEX_BITS:0]       count_next;
  logic [2:0]                head_bank;
  logic                      head_first_of_half;
  logic                      head_stripe_end;
  logic                      head_parity;
  logic                      push;
  logic                      push_possible;
  logic                      credit_ok;
  logic                      parity_ok;

  // write registers, one per bank pair
  logic [BLOCK_BITS-1:0]     pair_data [PAIRS];
  logic [BANK_ADDR_BITS-1:0] pair_address [PAIRS];
  logic [PAIRS-1:0]          pair_parity;
  logic [PAIRS-1:0]          pair_busy;
  logic [PAIRS-1:0]          pair_pop;
  logic [PAIRS-1:0]          pair_push;
  logic [BANKS-1:0]          bank_push;
  logic [BANKS-1:0]          pop;

  // write tracking
  logic [BANKS-1:0]          written;
  logic                      pushed;
  logic                      push_parity;
  logic                      push_stripe_end;
  logic [BANKS-1:0]          written_parity;
  logic [7:0]                outstanding [2];
  logic [3:0]                done_count [2];
  logic [1:0]                stripe_complete;
  logic                      oldest;
  logic                      announce;
  logic [2:0]                credits;

  assign recon_ready = ready;
  assign transfer = recon_valid & recon_ready;

  // Register the port before any decode
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_offered <= 1'b0;
    end else begin
      port_valid <= transfer;
      port_offered <= recon_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= recon_tag;
    port_data <= recon_data;
  end

  // Decode picture geometry at the port position
  assign double_stripe = columns_left > 11'd1;
  assign row_end = columns_left < 11'd3;
  assign last_ctu_row = rows_left < 11'd17;
  assign luma_last_row = last_ctu_row ? 5'(2 * rows_left - 11'd1) : 5'd31;
  assign chroma_last_row = last_ctu_row ? 5'(rows_left - 11'd1) : 5'd15;
  assign last_column = (component == COMP_Y) ? (double_stripe ? 2'd3 : 2'd1) : {1'b0, double_stripe};
  assign last_row = (component == COMP_Y) ? luma_last_row : chroma_last_row;
  assign component_end = block_column == last_column && block_row == last_row;
  assign stripe_end = component_end && component == COMP_CR;
  assign picture_end = stripe_end && row_end && last_ctu_row;
  // Cover at least the last three blocks of the picture
  always_comb begin
    case (component)
      COMP_Y:  near_end = block_row == luma_last_row;
      COMP_CB: near_end = block_row == chroma_last_row;
      default: near_end = 6'(block_row) + 6'd2 >= 6'(chroma_last_row);
    endcase
    near_end = near_end && row_end && last_ctu_row;
  end

  // Compute slot, word and bank of the block at the port
  assign slot_base = at_picture_start ? 3'd0 : slot_first;
  assign second_half = (component == COMP_Y) ? block_column[1] : block_column[0];
  assign slot = !second_half ? slot_base : (slot_base == 3'd4) ? 3'd0 : slot_base + 3'd1;

  assign slot_sum = slot_base + (double_stripe ? 3'd2 : 3'd1);
  assign slot_advanced = (slot_sum > 3'd4) ? slot_sum - 3'd5 : slot_sum;

  always_comb begin
    case (component)
      COMP_Y:  word = {1'b0, block_column[0], block_row[4:3]};
      COMP_CB: word = {3'b100, block_row[3]};
      default: word = {3'b101, block_row[3]};
    endcase
  end

  always_comb begin
    case (component)
      COMP_Y:  bank = {stripe[0], 2'b00} + {1'b0, block_column} + block_row[2:0];
      COMP_CB: bank = {stripe[1:0], 1'b0} + {1'b0, block_column} + block_row[2:0];
      default: bank = {stripe[1:0], 1'b0} + {1'b0, block_column} + block_row[2:0] + 3'd4;
    endcase
  end

  assign expected_tag = {at_picture_start, stripe, block_column, block_row, component};

  // Advance the position one cycle after each transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      at_picture_start <= 1'b1;
      component <= COMP_Y;
      block_row <= '0;
      block_column <= '0;
      stripe <= '0;
      columns_left <= '0;
      rows_left <= '0;
      slot_first <= '0;
      stripe_parity <= 1'b0;
    end else if (port_valid) begin
      at_picture_start <= picture_end;
      if (block_column != last_column) begin
        block_column <= block_column + 2'd1;
      end else begin
        block_column <= '0;
        if (block_row != last_row) begin
          block_row <= block_row + 5'd1;
        end else begin
          block_row <= '0;
          component <= (component == COMP_Y) ? COMP_CB : (component == COMP_CB) ? COMP_CR : COMP_Y;
        end
      end
      if (at_picture_start) begin
        columns_left <= start_set.width8;
        rows_left <= start_set.height8;
        slot_first <= '0;
      end else if (stripe_end) begin
        stripe_parity <= ~stripe_parity;
        slot_first <= slot_advanced;
        if (row_end) begin
          stripe <= '0;
          columns_left <= picture.width8;
          rows_left <= rows_left - 11'd16;
        end else begin
          stripe <= stripe + 3'd1;
          columns_left <= columns_left - 11'd2;
        end
      end
    end
  end

  // Gate a picture start on the offered block's set and an idle output
  assign start_set = picture_sets[port_tag[15:14]];
  assign start_ok = port_offered && set_valid[{1'b0, port_tag[15:14]}] && picture_idle && output_busy_seen;

  always_ff @(posedge clk) begin
    if (reset)
      output_busy_seen <= 1'b1;
    else if (port_valid && at_picture_start)
      output_busy_seen <= 1'b0;
    else if (!picture_idle)
      output_busy_seen <= 1'b1;
  end

  // Latch picture fields
  always_ff @(posedge clk) begin
    if (reset) begin
      picture <= '0;
      picture_valid <= 1'b0;
      picture_started <= 1'b0;
    end else begin
      picture_started <= port_valid && at_picture_start;
      if (port_valid && at_picture_start) begin
        picture <= start_set;
        picture_valid <= 1'b1;
      end
    end
  end

  // Registered ready covering the block in the port register. The position lags the port
  // by up to two blocks, so around a picture boundary ready waits until the position has settled.
  assign count_next = count + (INDEX_BITS + 1)'(port_valid) - (INDEX_BITS + 1)'(push);
  assign settled = !port_valid && !ready;

  always_ff @(posedge clk) begin
    if (reset_next || reset)
      ready <= 1'b0;
    else if ((at_picture_start || near_end) && !settled)
      ready <= 1'b0;
    else if (at_picture_start)
      ready <= start_ok && count_next < (INDEX_BITS + 1)'(ENTRIES);
    else
      ready <= count_next + (INDEX_BITS + 1)'(ready) < (INDEX_BITS + 1)'(ENTRIES);
  end

  // Flag a tag that differs from the counted position
  always_ff @(posedge clk) begin
    if (reset)
      tag_error <= 1'b0;
    else
      tag_error <= port_valid && port_tag[12:0] != expected_tag;
  end

  // Queue each block with its place, written once at the tail
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (port_valid && tail == INDEX_BITS'(i)) begin
        entry_data[i] <= port_data;
        entry_bank[i] <= bank;
        entry_address[i] <= 6'(slot * 4'd12) + {2'b00, word};
        entry_first_of_half[i] <= component == COMP_Y && block_row == 5'd0 && !block_column[0];
        entry_stripe_end[i] <= stripe_end;
        entry_parity[i] <= stripe_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (port_valid)
        tail <= (tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : tail + 1'b1;
      if (push)
        head <= (head == INDEX_BITS'(ENTRIES - 1)) ? '0 : head + 1'b1;
      count <= count_next;
    end
  end

  // Move the head into its pair register once the slot and stripe allow. The grant arrives
  // late, so it only decides whether a prepared move into a busy register goes ahead.
  assign head_bank = entry_bank[head];
  assign head_first_of_half = entry_first_of_half[head];
  assign head_stripe_end = entry_stripe_end[head];
  assign head_parity = entry_parity[head];
  assign credit_ok = !head_first_of_half || credits != 3'd0;
  assign parity_ok = !stripe_complete[head_parity] && !(push_stripe_end && push_parity == head_parity);
  assign push_possible = count != '0 && credit_ok && parity_ok;
  assign push = push_possible && (!pair_busy[head_bank[1:0]] || pair_pop[head_bank[1:0]]);

  always_comb begin
    for (int j = 0; j < PAIRS; j++)
      pair_push[j] = push && head_bank[1:0] == 2'(j);
    for (int b = 0; b < BANKS; b++)
      bank_push[b] = push && head_bank == 3'(b);
  end

  // Banks b and b+4 share a write register, because their blocks rarely follow each other in
  // input order (seven apart within luma rows)
  always_ff @(posedge clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      if (pair_push[j]) begin
        pair_data[j] <= entry_data[head];
        pair_address[j] <= entry_address[head];
        pair_parity[j] <= head_parity;
      end
    end
  end

  // Track each request until its grant
  always_ff @(posedge clk) begin
    if (reset)
      input_write_request <= '0;
    else
      input_write_request <= (input_write_request & ~pop) | bank_push;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      input_write_address[b] = pair_address[b % PAIRS];
      input_write_data[b] = pair_data[b % PAIRS];
      pop[b] = input_write_request[b] && input_write_grant[b];
    end
    for (int j = 0; j < PAIRS; j++) begin
      pair_busy[j] = input_write_request[j] | input_write_request[j + PAIRS];
      pair_pop[j] = pop[j] | pop[j + PAIRS];
    end
  end

  // Note pushes and bank writes one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      pushed <= 1'b0;
      push_stripe_end <= 1'b0;
    end else begin
      written <= pop;
      pushed <= push;
      push_stripe_end <= push && head_stripe_end;
    end
  end

  always_ff @(posedge clk) begin
    push_parity <= head_parity;
    for (int b = 0; b < BANKS; b++)
      written_parity[b] <= pair_parity[b % PAIRS];
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      done_count[p] = '0;
      for (int b = 0; b < BANKS; b++)
        done_count[p] = done_count[p] + {3'd0, written[b] && written_parity[b] == 1'(p)};
    end
  end

  // Count blocks of each open stripe still queued
  assign announce = stripe_complete[oldest] && outstanding[oldest] == 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding[0] <= '0;
      outstanding[1] <= '0;
      stripe_complete <= '0;
      oldest <= 1'b0;
      stripe_written <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        outstanding[p] <= outstanding[p] + {7'd0, pushed && push_parity == 1'(p)} - {4'd0, done_count[p]};
      stripe_written <= announce;
      if (announce) begin
        stripe_complete[oldest] <= 1'b0;
        oldest <= ~oldest;
      end
      if (push_stripe_end)
        stripe_complete[push_parity] <= 1'b1;
    end
  end

  // Half-stripe slot credits
  always_ff @(posedge clk) begin
    if (reset)
      credits <= 3'(SLOTS);
    else
      credits <= credits + {2'd0, slot_release} - {2'd0, push && head_first_of_half};
  end

endmodule
