// Final block output with reorder buffer
module dbf_output_unit (
  input  logic                                                clk,
  input  logic                                                reset_next,
  input  logic                                                reset,
  input  dbf_pkg::picture_t                                   picture,
  input  logic                                                half_final,

  // bank reads by the filter this cycle
  input  logic [dbf_pkg::BANKS-1:0]                           filter_read_enable,

  // bank reads
  output logic                                                output_read_request,
  output logic [2:0]                                          output_read_bank,
  output logic [dbf_pkg::BANK_ADDR_BITS-1:0]                  output_read_address,
  input  logic                                                output_read_grant,
  input  logic [dbf_pkg::BANKS-1:0][dbf_pkg::BLOCK_BITS-1:0]  bank_read_data,

  // filtered blocks out
  output logic                                                filt_valid,
  input  logic                                                filt_ready,
  output logic [dbf_pkg::BLOCK_BITS-1:0]                      filt_data,
  output logic [15:0]                                         filt_tag,

  // bottom-row writes to the line-store port
  output logic                                                ls_write_valid,
  input  logic                                                ls_write_ready,
  output logic [dbf_pkg::LS_ADDR_BITS-1:0]                    ls_write_address,
  output logic [dbf_pkg::BLOCK_BITS-1:0]                      ls_write_data,

  // progress
  output logic                                                slot_release,
  output logic                                                above_release,
  output logic                                                picture_idle
);

  import dbf_pkg::*;

  localparam int ENTRIES = 4;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef enum logic [1:0] {
    PHASE_ABOVE,
    PHASE_LUMA,
    PHASE_CB,
    PHASE_CR
  } phase_t;

  // pending half-stripes
  logic [2:0]                  halves_pending;
  logic                        start_half;

  // next half-stripe position
  logic                        next_picture_start;
  logic [10:0]                 next_half;
  logic [10:0]                 rows_left;
  logic                        first_row;
  logic [2:0]                  next_slot;
  logic                        next_group;
  logic [10:0]                 start_position;
  logic [10:0]                 start_rows;
  logic                        start_first_row;
  logic [2:0]                  start_slot;
  logic                        start_last_row;
  logic [4:0]                  start_luma_last;
  logic [3:0]                  start_chroma_last;
  logic                        start_row_end;

  // current half-stripe
  logic                        cursor_active;
  logic [3:0]                  half;
  logic [2:0]                  slot;
  logic                        group;
  logic                        last_row;
  logic [4:0]                  luma_last;
  logic [3:0]                  chroma_last;
  logic                        picture_first;
  logic                        picture_last;
  phase_t                      phase;
  logic [4:0]                  row;
  logic [1:0]                  element;

  // element at the cursor
  logic                        fill;
  logic                        stage_load;
  logic                        staged_valid;
  logic [2:0]                  staged_bank;
  logic [BANK_ADDR_BITS-1:0]   staged_address;
  logic [15:0]                 staged_tag;
  logic                        staged_to_line_store;
  logic                        staged_group;
  logic                        staged_above;
  logic [2:0]                  element_bank;
  logic [BANK_ADDR_BITS-1:0]   element_address;
  dbf_pkg::filt_tag_t          element_tag;
  logic                        element_to_line_store;
  logic [5:0]                  slot_base_word;

  // reorder buffer
  logic [ENTRIES-1:0]          entry_waiting;
  logic [ENTRIES-1:0]          entry_ready;
  logic [2:0]                  entry_bank [ENTRIES];
  logic [BANK_ADDR_BITS-1:0]   entry_address [ENTRIES];
  logic [ENTRIES-1:0]          entry_group;
  logic [ENTRIES-1:0]          entry_above;
  logic [ENTRIES-1:0]          entry_to_line_store;
  logic [15:0]                 entry_tag [ENTRIES];
  logic [BLOCK_BITS-1:0]       entry_data [ENTRIES];
  logic [INDEX_BITS-1:0]       head;
  logic [ENTRIES-1:0]          head_select;
  logic [BLOCK_BITS-1:0]       head_data;
  logic [INDEX_BITS-1:0]       tail;
  logic [INDEX_BITS:0]         count;

  // read selection
  logic [BANKS-1:0]            read_history [READ_TO_WRITE_CYCLES - 1];
  logic [ENTRIES-1:0]          from_head;
  logic [ENTRIES-1:0]          readable;
  logic [ENTRIES-1:0]          eligible [2];
  logic [ENTRIES-1:0]          winner [2];
  logic [2:0]                  winner_bank [2];
  logic [BANK_ADDR_BITS-1:0]   winner_address [2];
  logic [INDEX_BITS-1:0]       winner_index [2];
  logic                        winner_group [2];
  logic                        winner_above [2];
  logic                        staged_readable;
  logic                        choice;
  logic                        request_valid;
  logic [INDEX_BITS-1:0]       request_index;
  logic                        request_group;
  logic                        request_above;
  logic                        granted;
  logic                        stage1_valid;
  logic [INDEX_BITS-1:0]       stage1_index;
  logic [2:0]                  stage1_bank;
  logic                        stage2_valid;
  logic [INDEX_BITS-1:0]       stage2_index;
  logic [BANKS-1:0]            stage2_select;

  // releases
  logic [6:0]                  slot_left [2];
  logic [2:0]                  above_left [2];
  logic [1:0]                  slot_busy;
  logic [1:0]                  above_busy;
  logic                        oldest;
  logic                        slot_release_now;
  logic                        above_release_now;
  logic                        above_group;
  logic                        oldest_live_after;
  logic                        retire;

  // emission
  logic                        head_arriving;
  logic                        head_ready;
  logic [BLOCK_BITS-1:0]       arriving_data;
  logic                        head_to_line_store;
  logic                        output_free;
  logic                        emit;
  logic [BLOCK_BITS-1:0]       block_data;
  logic [12:0]                 line_store_index;

  // Count half-stripes made final by the scheduler
  assign start_half = !cursor_active && halves_pending != 3'd0 && !slot_busy[next_group] && !above_busy[next_group];

  always_ff @(posedge clk) begin
    if (reset)
      halves_pending <= '0;
    else
      halves_pending <= halves_pending + {2'd0, half_final} - {2'd0, start_half};
  end

  // Restart position and slot at each picture
  assign start_position = next_picture_start ? 11'd0 : next_half;
  assign start_rows = next_picture_start ? picture.height8 : rows_left;
  assign start_first_row = next_picture_start | first_row;
  assign start_slot = next_picture_start ? 3'd0 : next_slot;
  assign start_last_row = start_rows < 11'd17;
  assign start_luma_last = start_last_row ? 5'(2 * start_rows - 11'd1) : 5'd31;
  assign start_chroma_last = start_last_row ? 4'(start_rows - 11'd1) : 4'd15;
  assign start_row_end = start_position + 11'd1 == picture.width8;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_picture_start <= 1'b1;
      next_half <= '0;
      rows_left <= '0;
      first_row <= 1'b1;
      next_slot <= '0;
      next_group <= 1'b0;
    end else if (start_half) begin
      next_group <= ~next_group;
      next_slot <= (start_slot == 3'd4) ? 3'd0 : start_slot + 3'd1;
      next_picture_start <= start_row_end && start_last_row;
      if (start_row_end) begin
        next_half <= '0;
        rows_left <= start_rows - 11'd16;
        first_row <= 1'b0;
      end else begin
        next_half <= start_position + 11'd1;
        rows_left <= start_rows;
        first_row <= start_first_row;
      end
    end
  end

  // Load the half-stripe at the cursor
  always_ff @(posedge clk) begin
    if (start_half) begin
      half <= start_position[3:0];
      slot <= start_slot;
      group <= next_group;
      last_row <= start_last_row;
      luma_last <= start_luma_last;
      chroma_last <= start_chroma_last;
      picture_first <= start_first_row && start_position == 11'd0;
      picture_last <= start_last_row && start_row_end;
    end
  end

  // Stage each element in a register, so that the buffer fill depends on flops only
  assign stage_load = cursor_active && (!staged_valid || fill);
  assign fill = staged_valid && count != (INDEX_BITS + 1)'(ENTRIES);

  always_ff @(posedge clk) begin
    if (reset)
      staged_valid <= 1'b0;
    else if (stage_load)
      staged_valid <= 1'b1;
    else if (fill)
      staged_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_bank <= element_bank;
      staged_address <= element_address;
      staged_tag <= element_tag;
      staged_to_line_store <= element_to_line_store;
      staged_group <= group;
      staged_above <= phase == PHASE_ABOVE;
    end
  end

  // Walk the half-stripe in output order
  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_active <= 1'b0;
      phase <= PHASE_LUMA;
      row <= '0;
      element <= '0;
    end else if (start_half) begin
      cursor_active <= 1'b1;
      if (start_first_row)
        phase <= PHASE_LUMA;
      else
        phase <= PHASE_ABOVE;
      row <= '0;
      element <= '0;
    end else if (stage_load) begin
      case (phase)
        PHASE_ABOVE: begin
          element <= element + 2'd1;
          if (element == 2'd3) begin
            phase <= PHASE_LUMA;
            element <= '0;
          end
        end
        PHASE_LUMA: begin
          element <= {1'b0, ~element[0]};
          if (element[0]) begin
            row <= (row == luma_last) ? 5'd0 : row + 5'd1;
            if (row == luma_last)
              phase <= PHASE_CB;
          end
        end
        PHASE_CB: begin
          row <= (row[3:0] == chroma_last) ? 5'd0 : row + 5'd1;
          if (row[3:0] == chroma_last)
            phase <= PHASE_CR;
        end
        default: begin
          row <= (row[3:0] == chroma_last) ? 5'd0 : row + 5'd1;
          if (row[3:0] == chroma_last)
            cursor_active <= 1'b0;
        end
      endcase
    end
  end

  // Describe the element at the cursor
  assign slot_base_word = 6'(slot * 4'd12);

  always_comb begin
    element_tag = '0;
    element_tag.stripe = half[3:1];
    element_tag.row = row;
    element_to_line_store = 1'b0;
    case (phase)
      PHASE_ABOVE: begin
        element_tag.above = 1'b1;
        element_address = 6'(ABOVE_BASE_WORD) + {4'd0, half[0], element[1]};
        case (element)
          2'd0:    element_bank = {half[1:0], 1'b0} - 3'd1;
          2'd1:    element_bank = {half[1:0], 1'b0};
          2'd2:    element_bank = half[2:0] - 3'd1;
          default: element_bank = half[2:0] + 3'd3;
        endcase
        element_tag.component = element[1] ? (element[0] ? COMP_CR : COMP_CB) : COMP_Y;
        element_tag.row = element[1] ? 5'd15 : 5'd31;
        element_tag.column = element[1] ? {1'b0, half[0]} : {half[0], element[0]};
      end
      PHASE_LUMA: begin
        element_address = slot_base_word + {3'd0, element[0], row[4:3]};
        element_bank = {half[1:0], element[0]} + row[2:0];
        element_tag.component = COMP_Y;
        element_tag.column = {half[0], element[0]};
        element_tag.picture_start = picture_first && row == 5'd0 && !element[0];
        element_to_line_store = !last_row && row == 5'd31;
      end
      PHASE_CB: begin
        element_address = slot_base_word + {5'b00100, row[3]};
        element_bank = half[2:0] + row[2:0];
        element_tag.component = COMP_CB;
        element_tag.column = {1'b0, half[0]};
        element_to_line_store = !last_row && row == 5'd15;
      end
      default: begin
        element_address = slot_base_word + {5'b00101, row[3]};
        element_bank = half[2:0] + row[2:0] + 3'd4;
        element_tag.component = COMP_CR;
        element_tag.column = {1'b0, half[0]};
        element_tag.picture_end = picture_last && row[3:0] == chroma_last;
        element_to_line_store = !last_row && row == 5'd15;
      end
    endcase
  end

  // Lowest set bit at or above a start mask, else the lowest set bit
  function automatic logic [ENTRIES-1:0] first_entry(input logic [ENTRIES-1:0] vector, input logic [ENTRIES-1:0] start);
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] search;
    logic [ENTRIES-1:0] below;
    upper = vector & start;
    search = (upper != '0) ? upper : vector;
    below = '0;
    for (int i = 1; i < ENTRIES; i++)
      below[i] = below[i - 1] | search[i - 1];
    return search & ~below;
  endfunction

  // Predict next cycle's write-backs from the reads one pipeline length earlier
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < READ_TO_WRITE_CYCLES - 1; stage++)
        read_history[stage] <= '0;
    end else begin
      read_history[0] <= filter_read_enable;
      for (int stage = 1; stage < READ_TO_WRITE_CYCLES - 1; stage++)
        read_history[stage] <= read_history[stage - 1];
    end
  end

  // Choose next cycle's read, oldest entry first, off the predicted write-backs. Two choices
  // are prepared, because the grant arrives late. A refused entry is tried again at once,
  // because a refusal mostly comes from a window read and the next cycle has none. The
  // element entering the buffer now comes last.
  assign staged_readable = fill && !read_history[READ_TO_WRITE_CYCLES - 2][staged_bank];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      readable[i] = entry_waiting[i] && !read_history[READ_TO_WRITE_CYCLES - 2][entry_bank[i]];
      eligible[0][i] = readable[i] && !(request_valid && request_index == INDEX_BITS'(i));
      eligible[1][i] = readable[i];
      from_head[i] = INDEX_BITS'(i) >= head;
    end
    for (int c = 0; c < 2; c++) begin
      winner[c] = first_entry(eligible[c], from_head);
      winner_bank[c] = '0;
      winner_address[c] = '0;
      winner_index[c] = '0;
      winner_group[c] = 1'b0;
      winner_above[c] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        winner_bank[c] = winner_bank[c] | (winner[c][i] ? entry_bank[i] : 3'd0);
        winner_address[c] = winner_address[c] | (winner[c][i] ? entry_address[i] : '0);
        winner_index[c] = winner_index[c] | (winner[c][i] ? INDEX_BITS'(i) : '0);
        winner_group[c] = winner_group[c] | (winner[c][i] & entry_group[i]);
        winner_above[c] = winner_above[c] | (winner[c][i] & entry_above[i]);
      end
      if (eligible[c] == '0) begin
        winner_bank[c] = staged_bank;
        winner_address[c] = staged_address;
        winner_index[c] = tail;
        winner_group[c] = staged_group;
        winner_above[c] = staged_above;
      end
    end
  end

  // Registered read request
  assign choice = !output_read_grant;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= eligible[choice] != '0 || staged_readable;
  end

  always_ff @(posedge clk) begin
    output_read_bank <= winner_bank[choice];
    output_read_address <= winner_address[choice];
    request_index <= winner_index[choice];
    request_group <= winner_group[choice];
    request_above <= winner_above[choice];
  end

  assign output_read_request = request_valid;
  assign granted = request_valid && output_read_grant;

  // Follow each granted read to the bank read register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= granted;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= request_index;
    stage1_bank <= output_read_bank;
    stage2_index <= stage1_index;
    for (int b = 0; b < BANKS; b++)
      stage2_select[b] <= stage1_bank == 3'(b);
  end

  // Buffer entries, filled at the tail and sent from the head
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        entry_waiting[i] <= 1'b0;
        entry_ready[i] <= 1'b0;
      end else begin
        if (fill && tail == INDEX_BITS'(i))
          entry_waiting[i] <= 1'b1;
        else if (granted && request_index == INDEX_BITS'(i))
          entry_waiting[i] <= 1'b0;
        if (emit && head == INDEX_BITS'(i))
          entry_ready[i] <= 1'b0;
        else if (stage2_valid && stage2_index == INDEX_BITS'(i))
          entry_ready[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (fill && tail == INDEX_BITS'(i)) begin
        entry_bank[i] <= staged_bank;
        entry_address[i] <= staged_address;
        entry_group[i] <= staged_group;
        entry_above[i] <= staged_above;
        entry_to_line_store[i] <= staged_to_line_store;
        entry_tag[i] <= staged_tag;
      end
      if (stage2_valid && stage2_index == INDEX_BITS'(i))
        entry_data[i] <= arriving_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      head_select <= ENTRIES'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (fill)
        tail <= (tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : tail + 1'b1;
      if (emit) begin
        head <= (head == INDEX_BITS'(ENTRIES - 1)) ? '0 : head + 1'b1;
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      count <= count + (INDEX_BITS + 1)'(fill) - (INDEX_BITS + 1)'(emit);
    end
  end

  // Read the head through a one-hot AND-OR
  always_comb begin
    head_data = '0;
    for (int i = 0; i < ENTRIES; i++)
      head_data = head_data | (head_select[i] ? entry_data[i] : '0);
  end

  // Send the head into the port registers once the block there is taken. Both ports share
  // one data register, because at most one of them holds a block.
  // Select the returning bank with a one-hot AND-OR, which maps to fewer cells than a mux tree
  always_comb begin
    arriving_data = '0;
    for (int b = 0; b < BANKS; b++)
      arriving_data = arriving_data | (stage2_select[b] ? bank_read_data[b] : '0);
  end

  assign head_arriving = stage2_valid && stage2_index == head;
  assign head_ready = entry_ready[head] || head_arriving;
  assign head_to_line_store = entry_to_line_store[head];
  assign output_free = filt_valid ? filt_ready : !ls_write_valid || ls_write_ready;
  assign emit = head_ready && output_free;

  // Clear the valid flops a cycle ahead, so that they are low in exactly the reset cycles
  always_ff @(posedge clk) begin
    if (reset_next || reset) begin
      filt_valid <= 1'b0;
      ls_write_valid <= 1'b0;
    end else if (output_free) begin
      filt_valid <= head_ready && !head_to_line_store;
      ls_write_valid <= head_ready && head_to_line_store;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      block_data <= entry_ready[head] ? head_data : arriving_data;
      filt_tag <= entry_tag[head];
    end
  end

  assign filt_data = block_data;
  assign ls_write_data = block_data;

  // Number line-store writes along the picture row, four per half-stripe in output order
  always_ff @(posedge clk) begin
    if (reset)
      line_store_index <= '0;
    else if (emit && head_to_line_store)
      line_store_index <= (line_store_index + 13'd1 == {picture.width8, 2'b00}) ? 13'd0 : line_store_index + 13'd1;
  end

  always_ff @(posedge clk) begin
    if (emit && head_to_line_store)
      ls_write_address <= picture.ls_base + {5'd0, line_store_index};
  end

  // Release slots and above regions in half-stripe order
  assign slot_release_now = slot_busy[oldest] && slot_left[oldest] == 7'd0;
  assign above_group = above_busy[oldest] ? oldest : ~oldest;
  assign above_release_now = above_busy[above_group] && above_left[above_group] == 3'd0;
  assign oldest_live_after = (slot_busy[oldest] && !slot_release_now) ||
                             (above_busy[oldest] && !(above_release_now && above_group == oldest));
  assign retire = (slot_busy[oldest] || above_busy[oldest]) && !oldest_live_after;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
      above_busy <= '0;
      oldest <= 1'b0;
      slot_release <= 1'b0;
      above_release <= 1'b0;
      for (int g = 0; g < 2; g++) begin
        slot_left[g] <= '0;
        above_left[g] <= '0;
      end
    end else begin
      slot_release <= slot_release_now;
      above_release <= above_release_now;
      if (slot_release_now)
        slot_busy[oldest] <= 1'b0;
      if (above_release_now)
        above_busy[above_group] <= 1'b0;
      if (retire)
        oldest <= ~oldest;
      if (start_half) begin
        slot_busy[next_group] <= 1'b1;
        above_busy[next_group] <= !start_first_row;
        slot_left[next_group] <= {start_luma_last, 1'b0} + {2'd0, start_chroma_last, 1'b0} + 7'd4;
        above_left[next_group] <= start_first_row ? 3'd0 : 3'd4;
      end
      for (int g = 0; g < 2; g++) begin
        if (granted && request_group == 1'(g) && !request_above)
          slot_left[g] <= slot_left[g] - 7'd1;
        if (granted && request_group == 1'(g) && request_above)
          above_left[g] <= above_left[g] - 3'd1;
      end
    end
  end

  // Idle once the last half-stripe of a picture has left
  always_ff @(posedge clk) begin
    if (reset)
      picture_idle <= 1'b1;
    else
      picture_idle <= next_picture_start && !cursor_active && !staged_valid && halves_pending == 3'd0 && count == '0 &&
                      !filt_valid && !ls_write_valid && slot_busy == 2'd0 && above_busy == 2'd0;
  end

endmodule
