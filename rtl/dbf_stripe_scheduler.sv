// Stripe scheduler
module dbf_stripe_scheduler #(
  parameter int LANES = dbf_pkg::LANES
) (
  input  logic                                                    clk,
  input  logic                                                    reset,

  // picture and settings
  input  dbf_pkg::picture_t                                       picture,
  input  logic                                                    picture_valid,
  input  dbf_pkg::slice_settings_t [dbf_pkg::COPIES-1:0]          sets,
  input  logic [dbf_pkg::COPIES-1:0]                              copy_valid,
  input  logic [3:0][dbf_pkg::SETS-1:0]                           region_copy,

  // progress from other units
  input  logic                                                    stripe_written,
  input  logic                                                    param_stripe_written,
  input  logic                                                    above_written,

  // parameter macros
  output logic                                                    param_read_enable_v,
  output logic [dbf_pkg::PARAM_ADDR_BITS-1:0]                     param_read_address_v,
  input  logic [31:0]                                             param_read_data_v,
  output logic                                                    param_read_enable_h,
  output logic [dbf_pkg::PARAM_ADDR_BITS-1:0]                     param_read_address_h,
  input  logic [31:0]                                             param_read_data_h,

  // progress to other units
  output logic                                                    vertical_words_release,
  output logic                                                    horizontal_words_release,
  output logic                                                    half_final,
  output logic                                                    ctu_retired,

  // window read, cycle 0
  output logic [dbf_pkg::BANKS-1:0]                               filter_read_enable,
  output logic [dbf_pkg::BANKS-1:0][dbf_pkg::BANK_ADDR_BITS-1:0]  filter_read_address,

  // read rotation, cycle 2
  output logic                                                    read_load,
  output logic [dbf_pkg::WINDOW_BLOCKS-1:0][dbf_pkg::BANKS-1:0]   read_select,

  // segments, cycle 3
  output logic                                                    segment_horizontal,
  output logic                                                    segment_chroma,
  output logic [LANES-1:0]                                        lane_load,
  output logic [LANES-1:0]                                        lane_select,
  output dbf_pkg::segment_t [1:0]                                 segment_fields,

  // merge, cycle 9
  output logic                                                    merge_start,
  output logic                                                    merge_horizontal,
  output logic                                                    merge_chroma,
  output logic [$clog2(LANES)-1:0]                                merge_lane,

  // write rotation, cycle 12
  output logic [dbf_pkg::BANKS-1:0][dbf_pkg::WINDOW_BLOCKS-1:0]   write_select,
  output logic [dbf_pkg::BANKS-1:0]                               write_enable,
  output logic [dbf_pkg::BANKS-1:0][dbf_pkg::BANK_ADDR_BITS-1:0]  write_address
);

  import dbf_pkg::BANKS;
  import dbf_pkg::BANK_ADDR_BITS;
  import dbf_pkg::WINDOW_BLOCKS;
  import dbf_pkg::SETS;
  import dbf_pkg::SLOT_WORDS;
  import dbf_pkg::PARAM_ADDR_BITS;
  import dbf_pkg::READ_TO_WRITE_CYCLES;

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LAST_STAGE = READ_TO_WRITE_CYCLES;
  // A window frees its dependants here; the next even decision issues after the write-back
  localparam int RETIRE_STAGE = READ_TO_WRITE_CYCLES - 2;
  localparam int MERGE_STAGE = READ_TO_WRITE_CYCLES - 5;

  typedef logic [BANK_ADDR_BITS-1:0] address_t;

  // position of the next pass in the picture
  typedef struct packed {
    logic [2:0]         kmod8;
    logic               first;
    logic               flush;
    logic signed [12:0] width_left;
    logic [11:0]        height_left;
    logic [2:0]         slot;
    logic [1:0]         region;
    logic               above;
  } position_t;

  typedef struct packed {
    logic       first;
    logic       right;
    logic [1:0] kmod4;
    logic [2:0] slot;
    logic [1:0] region;
    logic [5:0] rows_luma;
    logic [4:0] rows_chroma;
  } v_pass_t;

  typedef struct packed {
    logic       first;
    logic       flush;
    logic       left;
    logic       right;
    logic [2:0] kmod8;
    logic [2:0] slot;
    logic [1:0] region;
    logic       above;
    logic [5:0] rows_luma;
    logic [4:0] rows_chroma;
    logic       vluma_none;
    logic       vchroma_none;
    logic       advance;
    logic       ctu;
    logic       release_words;
  } h_pass_t;

  typedef struct packed {
    logic [3:0]       j;
    logic             busy;
    logic [1:0][31:0] words;
    logic [1:0][dbf_pkg::COPY_BITS-1:0] copies;
    logic [1:0]       valid;
    logic [1:0]       requested;
  } column_t;

  // window or pass end moving down the pipeline
  typedef struct packed {
    logic                 window;
    logic                 finish;
    logic                 vertical;
    logic                 chroma;
    logic                 cr;
    logic [2:0]           column;
    logic [4:0]           index;
    logic [1:0]           segments;
    logic [LANE_BITS-1:0] lanes;
    logic [2:0]           base_bank;
    logic [5:0]           mask;
    logic [2:0]           tag;
    logic [1:0]           fifo_read;
    logic [1:0]           halves;
    logic                 ctu;
    logic                 release_words;
  } control_t;

  // Add modulo the five slots
  function automatic logic [2:0] slot_add(logic [2:0] slot, logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(step);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  // First pass of a picture
  function automatic position_t start_position(dbf_pkg::picture_t p);
    position_t result;
    result = '0;
    result.first = 1'b1;
    result.width_left = 13'(p.width8);
    result.height_left = 12'(p.height8);
    return result;
  endfunction

  function automatic logic [5:0] luma_rows(logic [11:0] height_left);
    return (height_left >= 12'd16) ? 6'd32 : 6'(2 * height_left);
  endfunction

  function automatic logic [4:0] chroma_rows(logic [11:0] height_left);
    return (height_left >= 12'd16) ? 5'd16 : 5'(height_left);
  endfunction

  // Pass after a vertical pass
  function automatic position_t next_v(position_t p, dbf_pkg::picture_t picture_now, output logic wrap);
    position_t n;
    n = p;
    wrap = 1'b0;
    if (p.width_left > 13'sd2) begin
      n.kmod8 = p.kmod8 + 3'd1;
      n.first = 1'b0;
      n.width_left = p.width_left - 13'sd2;
      n.slot = slot_add(p.slot, 3'd2);
      n.region = p.region + 2'd1;
    end else if (p.height_left > 12'd16) begin
      n.kmod8 = 3'd0;
      n.first = 1'b1;
      n.width_left = 13'(picture_now.width8);
      n.height_left = p.height_left - 12'd16;
      n.slot = slot_add(p.slot, 3'(p.width_left));
      n.region = p.region + 2'd1;
      n.above = 1'b1;
    end else begin
      wrap = 1'b1;
    end
    return n;
  endfunction

  // Pass after a horizontal pass
  function automatic position_t next_h(position_t p, dbf_pkg::picture_t picture_now, output logic wrap);
    position_t n;
    n = p;
    wrap = 1'b0;
    if (!p.flush) begin
      n.kmod8 = p.kmod8 + 3'd1;
      n.first = 1'b0;
      n.flush = p.width_left <= 13'sd2;
      n.width_left = p.width_left - 13'sd2;
      n.slot = slot_add(p.slot, 3'd2);
      n.region = p.region + 2'd1;
    end else if (p.height_left > 12'd16) begin
      n.kmod8 = 3'd0;
      n.first = 1'b1;
      n.flush = 1'b0;
      n.width_left = 13'(picture_now.width8);
      n.height_left = p.height_left - 12'd16;
      // the flush pass leaves width_left at 0 or -1
      n.slot = slot_add(p.slot, p.width_left[0] ? 3'd4 : 3'd0);
      n.above = 1'b1;
    end else begin
      wrap = 1'b1;
    end
    return n;
  endfunction

  // Horizontal column kinds: 0-3 luma, 4 Cb left, 5 Cb right, 6 Cr left, 7 Cr right
  function automatic logic column_left(logic [2:0] x);
    return x[2] ? ~x[0] : ~x[1];
  endfunction

  // Existence and edges of window j of column x
  function automatic logic [2:0] h_window(h_pass_t p, logic [2:0] x, logic [3:0] j);
    logic       luma;
    logic       half;
    logic [5:0] rows;
    logic [6:0] top_row;
    logic       top;
    logic       bottom;
    logic       present;
    luma = ~x[2];
    half = column_left(x) ? p.left : p.right;
    rows = luma ? p.rows_luma : 6'(p.rows_chroma);
    top_row = 7'(4 * j);
    top = ((j != 4'd0) || p.above) && (top_row < 7'(rows));
    bottom = (top_row + 7'd2) < 7'(rows);
    present = (j < (luma ? 4'd8 : 4'd4)) && half && (top || bottom);
    return {present, top, bottom};
  endfunction

  function automatic logic [PARAM_ADDR_BITS-1:0] h_word_address(h_pass_t p, logic [2:0] x, logic [3:0] j, logic word);
    logic       left;
    logic [1:0] region;
    logic [5:0] index;
    left = column_left(x);
    region = left ? p.region - 2'd1 : p.region;
    if (!x[2])
      index = {1'b0, x[1:0] ^ 2'd2, j[2:0]};
    else
      index = {1'b1, x[1], ~x[0], j[1:0], word};
    return {region, index};
  endfunction

  // Vertical window (r, t): t 0 and 1 are luma rows 2r and 2r+1, t 2 is chroma row r
  function automatic logic [1:0] v_window(v_pass_t p, logic [4:0] r, logic [1:0] t);
    logic beyond;
    logic present;
    beyond = r >= p.rows_chroma;
    if (t == 2'd2)
      present = ~p.first;
    else
      present = ~p.first | p.right;
    return {present & ~beyond, beyond};
  endfunction

  function automatic logic [PARAM_ADDR_BITS-1:0] v_word_address(v_pass_t p, logic [4:0] r, logic [1:0] t, logic word);
    logic [5:0] index;
    if (t == 2'd2)
      index = {1'b1, r[3:0], word};
    else
      index = {1'b0, r[3:0], t[0]};
    return {p.region, index};
  endfunction

  // Next lane of a pair
  function automatic logic [LANE_BITS-1:0] lane_next(logic [LANE_BITS-1:0] lane);
    return (32'(lane) == LANES - 1) ? '0 : lane + 1'b1;
  endfunction

  // state
  logic                        even;
  logic [2:0]                  stripe_count;
  logic [2:0]                  param_count;
  logic [2:0]                  above_count;
  logic [2:0]                  v_ahead;
  logic [LANE_BITS-1:0]        lane_pointer;
  logic [2:0]                  issue_tag;
  logic [2:0]                  pending_half_final;

  logic                        v_active;
  logic [4:0]                  v_r;
  logic [1:0]                  v_t;
  logic                        v_selected_all;
  logic [3:0]                  v_inflight;
  logic [5:0]                  v_luma_written;
  logic [4:0]                  v_chroma_written;
  v_pass_t                     v_pass;
  position_t                   v_position;
  logic                        v_position_start;
  logic [4:0]                  vp_r;
  logic [1:0]                  vp_t;
  logic                        vp_word;
  logic [3:0][31:0]            v_fifo;
  logic [3:0][dbf_pkg::COPY_BITS-1:0] v_fifo_copy;
  logic [1:0]                  v_return_region;
  logic                        v_return_lower;
  logic [1:0]                  v_fifo_read;
  logic [1:0]                  v_fifo_write;
  logic [2:0]                  v_fifo_count;
  logic                        v_read_return;

  logic                        h_active;
  h_pass_t                     h_pass;
  position_t                   h_position;
  logic                        h_position_start;
  column_t [7:0]               columns;
  logic [7:0]                  round_robin;
  logic                        h_read_return;
  logic [2:0]                  h_read_column;
  logic                        h_read_word;
  logic [2:0]                  h_return_column;
  logic                        h_return_word;
  logic [1:0]                  h_return_region;
  logic                        h_return_lower;

  control_t                    selected;
  logic [1:0][31:0]            selected_words;
  logic [1:0][dbf_pkg::COPY_BITS-1:0] selected_copies;
  control_t [LAST_STAGE:0]     control;
  logic [2:0][1:0][31:0]       stage_words;
  logic [2:0][1:0][dbf_pkg::COPY_BITS-1:0] stage_copies;
  logic [7:0][BANKS-1:0]       table_enable;
  logic [7:0][BANKS-1:0][BANK_ADDR_BITS-1:0] table_address;

  // Current positions
  position_t v_here;
  position_t h_here;
  assign v_here = v_position_start ? start_position(picture) : v_position;
  assign h_here = h_position_start ? start_position(picture) : h_position;

  // First words of the half-stripe slots under each pass; a pass issues no window in its first cycles
  address_t [2:0] v_word_base;
  address_t [1:0] h_word_base;
  address_t       selected_word;

  always_ff @(posedge clk) begin
    v_word_base[0] <= address_t'(SLOT_WORDS * slot_add(v_pass.slot, 3'd4));
    v_word_base[1] <= address_t'(SLOT_WORDS * v_pass.slot);
    v_word_base[2] <= address_t'(SLOT_WORDS * slot_add(v_pass.slot, 3'd1));
    h_word_base[0] <= address_t'(SLOT_WORDS * slot_add(h_pass.slot, 3'd4));
    h_word_base[1] <= address_t'(SLOT_WORDS * h_pass.slot);
  end

  // Horizontal column windows
  logic [7:0]       column_exists;
  logic [7:0]       column_present;
  h_pass_t          h_pass_start;
  logic [7:0]       column_fetch;
  logic [7:0][1:0]  column_edges;
  logic [7:0][5:0]  column_need;
  logic [7:0][1:0]  column_above;
  logic [7:0][2:0]  column_bank;
  logic [7:0][5:0]  column_mask;
  address_t [7:0]   column_word;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [2:0] w;
      logic       luma;
      logic [6:0] rows;
      logic [6:0] need;
      logic [3:0] j;

      j = columns[x].j;
      luma = (x < 4);
      w = h_window(h_pass, 3'(x), j);
      column_exists[x] = column_present[x];
      column_edges[x] = {w[0], w[1]};
      column_fetch[x] = h_active && column_present[x] && (columns[x].requested < (luma ? 2'd1 : 2'd2));

      // Vertical windows written under the window
      rows = luma ? 7'(h_pass.rows_luma) : 7'(h_pass.rows_chroma);
      need = luma ? 7'(4 * j + 4) : 7'(4 * j + 3);
      if (rows < need)
        need = rows;
      if (luma ? h_pass.vluma_none : h_pass.vchroma_none)
        need = '0;
      column_need[x] = 6'(need);

      // Above halves written before the top window
      column_above[x] = 2'd0;
      if (j == 4'd0 && h_pass.above)
        column_above[x] = (column_left(3'(x)) || !h_pass.left) ? 2'd1 : 2'd2;

      // First word of the column in its slot
      column_word[x] = column_left(3'(x)) ? h_word_base[0] : h_word_base[1];
      if (luma)
        column_word[x] = column_word[x] + address_t'(4 * (x % 2));
      else
        column_word[x] = column_word[x] + ((x % 4 >= 2) ? address_t'(10) : address_t'(8));

      // Bank of the first block and the blocks inside the picture
      column_mask[x] = '0;
      if (luma) begin
        column_bank[x] = 3'(4 * h_pass.kmod8[0] + 4) + 3'(x) + 3'(4 * j);
        for (int m = 0; m < 6; m++) begin
          logic signed [6:0] row;
          row = 7'sd4 * $signed({3'b0, j}) - 7'sd2 + 7'(m);
          if (row < 0)
            column_mask[x][m] = (row == -7'sd1) && h_pass.above;
          else
            column_mask[x][m] = row < $signed({1'b0, h_pass.rows_luma});
        end
      end else begin
        column_bank[x] = 3'(2 * h_pass.kmod8[1:0]) + 3'(x % 2) + 3'(4 * j) + 3'd6 + ((x >= 6) ? 3'd4 : 3'd0);
        for (int m = 0; m < 4; m++) begin
          logic signed [6:0] row;
          row = 7'sd4 * $signed({3'b0, j}) - 7'sd1 + 7'(m);
          if (row < 0)
            column_mask[x][m] = h_pass.above;
          else
            column_mask[x][m] = row < $signed({2'b0, h_pass.rows_chroma});
        end
      end
    end
  end

  // Pass fields at a horizontal start
  always_comb begin
    h_pass_start = '0;
    h_pass_start.first = h_here.first;
    h_pass_start.flush = h_here.flush;
    h_pass_start.left = !h_here.first && (!h_here.flush || h_here.width_left == 13'sd0);
    h_pass_start.right = !h_here.flush;
    h_pass_start.kmod8 = h_here.kmod8;
    h_pass_start.slot = h_here.slot;
    h_pass_start.region = h_here.region;
    h_pass_start.above = h_here.above;
    h_pass_start.rows_luma = luma_rows(h_here.height_left);
    h_pass_start.rows_chroma = chroma_rows(h_here.height_left);
    h_pass_start.vluma_none = h_here.first && h_here.width_left == 13'sd1;
    h_pass_start.vchroma_none = h_here.first;
    h_pass_start.advance = h_here.flush || h_here.width_left > 13'sd2;
    h_pass_start.ctu = h_here.flush || (!h_here.first && h_here.kmod8 == 3'd0);
    h_pass_start.release_words = !h_here.first;
  end

  // A column's j changes only when its words are cleared, so one cycle of delay here never reaches a decision.
  // In the cycle after a decision these registers still describe the chosen window.
  logic [7:0][1:0]  ready_edges;
  logic [7:0][2:0]  ready_bank;
  logic [7:0][5:0]  ready_mask;

  always_ff @(posedge clk) begin
    ready_edges <= column_edges;
    ready_bank <= column_bank;
    ready_mask <= column_mask;
  end

  // Horizontal column readiness from registered terms
  logic [7:0]       column_ready;
  logic [7:0]       ready_gate;
  logic [7:0][1:0]  column_set_ok;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic words_ok;
      // A chroma window needs the set of a word only where it filters that word's edge
      if (x < 4)
        words_ok = columns[x].valid[0] && column_set_ok[x][0];
      else
        words_ok = (&columns[x].valid) && (column_set_ok[x][0] || !ready_edges[x][0])
                   && (column_set_ok[x][1] || !ready_edges[x][1]);
      column_ready[x] = ready_gate[x] && !columns[x].busy && words_ok;
    end
  end

  // Round robin over ready columns, one-hot so the column updates need no decoder
  logic [7:0] ready_after;
  logic [7:0] h_chosen_one;
  logic [7:0] round_robin_next;
  logic [2:0] h_chosen;
  logic [3:0] h_chosen_j;
  logic [2:0] h_chosen_bank;
  logic [5:0] h_chosen_mask;
  address_t   h_chosen_word;
  logic [1:0] h_chosen_edges;
  logic       h_take;

  always_comb begin
    logic [7:0] candidates;
    logic       earlier;
    ready_after = column_ready & round_robin;
    candidates = (ready_after != '0) ? ready_after : column_ready;
    earlier = 1'b0;
    for (int x = 0; x < 8; x++) begin
      h_chosen_one[x] = candidates[x] && !earlier;
      earlier = earlier || candidates[x];
    end

    // Encode the chosen column and gather its fields
    h_chosen = '0;
    h_chosen_j = '0;
    h_chosen_edges = '0;
    h_chosen_bank = '0;
    h_chosen_mask = '0;
    h_chosen_word = '0;
    for (int x = 0; x < 8; x++) begin
      if (h_chosen_one[x]) begin
        h_chosen = h_chosen | 3'(x);
        h_chosen_j = h_chosen_j | columns[x].j;
        h_chosen_edges = h_chosen_edges | ready_edges[x];
        h_chosen_bank = h_chosen_bank | ready_bank[x];
        h_chosen_mask = h_chosen_mask | ready_mask[x];
        h_chosen_word = h_chosen_word | column_word[x];
      end
    end

    // Start after the chosen column, wrapping to all columns after the last
    round_robin_next = '1;
    if (!h_chosen_one[7]) begin
      earlier = 1'b0;
      for (int x = 0; x < 8; x++) begin
        round_robin_next[x] = earlier;
        earlier = earlier || h_chosen_one[x];
      end
    end
    h_take = even && (column_ready != '0);
  end

  // Vertical window readiness
  logic [1:0] v_w;
  logic       v_luma_now;
  logic       v_take;
  logic [3:0]  fifo_set_ok;

  always_comb begin
    logic words_ok;
    v_w = v_window(v_pass, v_r, v_t);
    v_luma_now = (v_t != 2'd2);
    if (v_luma_now)
      words_ok = (v_fifo_count >= 3'd1) && fifo_set_ok[v_fifo_read];
    else
      words_ok = (v_fifo_count >= 3'd2) && fifo_set_ok[v_fifo_read] && fifo_set_ok[v_fifo_read + 2'd1];
    v_take = even && !h_take && v_active && !v_selected_all && v_w[1] && words_ok;
  end

  // Pass end and pass starts
  logic h_finish;
  logic h_start;
  logic v_complete;
  logic v_start;

  assign h_finish = h_active && !even && (v_ahead != 3'd0) && (column_exists == '0);
  assign h_start = !h_active && ((v_ahead != 3'd0) || v_active);
  assign v_complete = v_active && v_selected_all && (v_inflight == 4'd0);
  assign v_start = !v_active && picture_valid && (stripe_count != 3'd0) && (param_count != 3'd0);

  // Keep each column's window presence in a register, updated wherever j or the pass changes, so the fetch
  // and the pass end start from a flop instead of the row compares
  always_ff @(posedge clk) begin
    if (reset) begin
      column_present <= '0;
    end else begin
      for (int x = 0; x < 8; x++) begin
        logic [2:0] start_window;
        logic [2:0] next_window;
        start_window = h_window(h_pass_start, 3'(x), 4'd0);
        next_window = h_window(h_pass, 3'(x), columns[x].j + 4'd1);
        if (h_start)
          column_present[x] <= start_window[2];
        else if (h_take && h_chosen_one[x])
          column_present[x] <= next_window[2];
      end
    end
  end

`ifndef SYNTHESIS
  // Check the presence register against the window rule
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int x = 0; x < 8; x++) begin
        logic [2:0] window_now;
        window_now = h_window(h_pass, 3'(x), columns[x].j);
        assert (column_present[x] == window_now[2])
          else $error("column %0d presence register disagrees with its window", x);
      end
    end
  end
`endif

  // Vertical word prefetch
  logic [1:0] vp_w;
  logic       v_fetch;
  logic [2:0] v_fifo_level;

  always_comb begin
    vp_w = v_window(v_pass, vp_r, vp_t);
    v_fifo_level = v_fifo_count + 3'(param_read_enable_v) + 3'(v_read_return);
    v_fetch = v_active && vp_w[1] && (v_fifo_level <= 3'd3);
  end

  // Horizontal word fetch, lowest column first
  logic       h_fetch;
  logic [2:0] h_fetch_column;
  logic [7:0] h_fetch_one;
  logic       h_fetch_word;
  logic [PARAM_ADDR_BITS-1:0] h_fetch_address;

  always_comb begin
    logic earlier;
    h_fetch = column_fetch != '0;
    earlier = 1'b0;
    for (int x = 0; x < 8; x++) begin
      h_fetch_one[x] = column_fetch[x] && !earlier;
      earlier = earlier || column_fetch[x];
    end

    // Form every column's word address and keep the fetched one
    h_fetch_column = '0;
    h_fetch_word = 1'b0;
    h_fetch_address = '0;
    for (int x = 0; x < 8; x++) begin
      if (h_fetch_one[x]) begin
        h_fetch_column = h_fetch_column | 3'(x);
        h_fetch_word = h_fetch_word | columns[x].requested[0];
        h_fetch_address = h_fetch_address | h_word_address(h_pass, 3'(x), columns[x].j, columns[x].requested[0]);
      end
    end
  end

  // Retired and finished pipeline entries
  control_t retiring;
  control_t finishing;
  assign retiring = control[RETIRE_STAGE];
  assign finishing = control[LAST_STAGE];

  // Counters of the next cycle
  logic [5:0] v_luma_written_next;
  logic [4:0] v_chroma_written_next;
  logic [2:0] v_ahead_next;
  logic       v_active_next;
  logic       h_active_next;
  logic [2:0] above_count_next;
  logic [2:0] above_count_kept;
  logic [2:0] above_count_finished;
  logic       v_ahead_kept;
  logic       v_ahead_finished;

  always_comb begin
    v_luma_written_next = v_luma_written + 6'(retiring.window && retiring.vertical && !retiring.chroma);
    v_chroma_written_next = v_chroma_written + 5'(retiring.window && retiring.vertical && retiring.chroma);
    if (v_complete) begin
      v_luma_written_next = '0;
      v_chroma_written_next = '0;
    end
    v_ahead_next = v_ahead + 3'(v_complete) - 3'(h_finish && h_pass.advance);
    v_active_next = v_start || (v_active && !v_complete);
    h_active_next = h_start || (h_active && !h_finish);
    above_count_next = above_count + 3'(above_written)
                       - ((h_finish && h_pass.above) ? 3'(h_pass.left) + 3'(h_pass.right) : 3'd0);

    // Form both outcomes of the pass end, so h_finish only selects
    above_count_kept = above_count + 3'(above_written);
    above_count_finished = above_count_kept - (h_pass.above ? 3'(h_pass.left) + 3'(h_pass.right) : 3'd0);
    v_ahead_kept = (v_ahead + 3'(v_complete)) != 3'd0;
    v_ahead_finished = (v_ahead + 3'(v_complete) - 3'(h_pass.advance)) != 3'd0;
  end

  // Give the copy that a returning word is bound to
  function automatic logic [dbf_pkg::COPY_BITS-1:0] copy_index(logic [1:0] region, logic [31:0] word, logic lower_half);
    logic [dbf_pkg::SET_BITS-1:0] set;
    set = dbf_pkg::word_set(word, lower_half);
    return {set, region_copy[region][set]};
  endfunction

  // Copies held for each region's sets, so that a returning word looks up one flop
  logic [3:0][dbf_pkg::SETS-1:0] region_ok;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int set = 0; set < SETS; set++)
        region_ok[r][set] <= copy_valid[2 * set + int'(region_copy[r][set])];
    end
  end

  // Readiness terms for the next decision
  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      logic [5:0] written;
      logic       vertical_ok;
      logic       above_ok;
      written = (x < 4) ? v_luma_written_next : 6'(v_chroma_written_next);
      vertical_ok = (h_finish ? v_ahead_finished : v_ahead_kept) || (v_active_next && written >= column_need[x]);
      above_ok = h_finish ? (above_count_finished >= 3'(column_above[x]))
                          : (above_count_kept >= 3'(column_above[x]));
      // Fold the pass state in here, so the decision starts from one flop per column
      ready_gate[x] <= !reset && h_active_next && column_exists[x] && vertical_ok && above_ok;
      for (int w = 0; w < 2; w++) begin
        if (h_read_return && h_return_column == 3'(x) && h_return_word == 1'(w))
          column_set_ok[x][w] <= region_ok[h_return_region][dbf_pkg::word_set(param_read_data_h, h_return_lower)];
        else
          column_set_ok[x][w] <= copy_valid[columns[x].copies[w]];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (v_read_return && v_fifo_write == 2'(i))
        fifo_set_ok[i] <= region_ok[v_return_region][dbf_pkg::word_set(param_read_data_v, v_return_lower)];
      else
        fifo_set_ok[i] <= copy_valid[v_fifo_copy[i]];
    end
  end

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (reset) begin
      even <= 1'b1;
      stripe_count <= '0;
      param_count <= '0;
      above_count <= '0;
      v_ahead <= '0;
      lane_pointer <= '0;
      pending_half_final <= '0;
      half_final <= 1'b0;
      ctu_retired <= 1'b0;
      vertical_words_release <= 1'b0;
      horizontal_words_release <= 1'b0;
      v_active <= 1'b0;
      v_r <= '0;
      v_t <= '0;
      v_selected_all <= 1'b0;
      v_inflight <= '0;
      v_luma_written <= '0;
      v_chroma_written <= '0;
      v_pass <= '0;
      v_position <= '0;
      v_position_start <= 1'b1;
      vp_r <= '0;
      vp_t <= '0;
      vp_word <= 1'b0;
      v_fifo_read <= '0;
      v_fifo_write <= '0;
      v_fifo_count <= '0;
      v_read_return <= 1'b0;
      v_return_region <= '0;
      param_read_enable_v <= 1'b0;
      param_read_address_v <= '0;
      h_active <= 1'b0;
      h_pass <= '0;
      h_position <= '0;
      h_position_start <= 1'b1;
      round_robin <= '1;
      for (int x = 0; x < 8; x++) begin
        columns[x].j <= '0;
        columns[x].busy <= 1'b0;
        columns[x].valid <= '0;
        columns[x].requested <= '0;
      end
      param_read_enable_h <= 1'b0;
      param_read_address_h <= '0;
      h_read_return <= 1'b0;
      h_read_column <= '0;
      h_read_word <= 1'b0;
      h_return_column <= '0;
      h_return_word <= 1'b0;
      h_return_region <= '0;
      selected <= '0;
    end else begin
      logic [2:0] v_fifo_count_next;
      logic [1:0] v_fifo_read_next;
      logic [2:0] pending;

      even <= ~even;

      // Count progress pulses
      stripe_count <= stripe_count + 3'(stripe_written) - 3'(v_start);
      param_count <= param_count + 3'(param_stripe_written) - 3'(v_start);
      above_count <= above_count_next;
      v_ahead <= v_ahead_next;

      // Report passes whose windows have all been written
      pending = pending_half_final + (finishing.finish ? 3'(finishing.halves) : 3'd0);
      half_final <= pending != 3'd0;
      pending_half_final <= (pending != 3'd0) ? pending - 3'd1 : pending;
      ctu_retired <= finishing.finish && finishing.ctu;
      horizontal_words_release <= finishing.finish && finishing.release_words;
      vertical_words_release <= v_complete;

      // Capture parameter words
      v_read_return <= param_read_enable_v;
      v_return_region <= param_read_address_v[PARAM_ADDR_BITS-1 -: 2];
      v_return_lower <= param_read_address_v[4];
      v_fifo_count_next = v_fifo_count;
      v_fifo_read_next = v_fifo_read;
      if (v_read_return) begin
        v_fifo[v_fifo_write] <= param_read_data_v;
        v_fifo_copy[v_fifo_write] <= copy_index(v_return_region, param_read_data_v, v_return_lower);
        v_fifo_write <= v_fifo_write + 2'd1;
        v_fifo_count_next = v_fifo_count_next + 3'd1;
      end
      h_read_return <= param_read_enable_h;
      h_return_column <= h_read_column;
      h_return_word <= h_read_word;
      h_return_region <= param_read_address_h[PARAM_ADDR_BITS-1 -: 2];
      h_return_lower <= param_read_address_h[2];
      if (h_read_return) begin
        columns[h_return_column].words[h_return_word] <= param_read_data_h;
        columns[h_return_column].copies[h_return_word] <= copy_index(h_return_region, param_read_data_h, h_return_lower);
        columns[h_return_column].valid[h_return_word] <= 1'b1;
      end

      // Release columns and count vertical windows at the retire stage
      v_luma_written <= v_luma_written_next;
      v_chroma_written <= v_chroma_written_next;
      if (retiring.window && !retiring.vertical)
        columns[retiring.column].busy <= 1'b0;
      v_inflight <= v_inflight + 4'(v_take) - 4'(retiring.window && retiring.vertical);

      // Select a window
      selected <= '0;
      if (h_take) begin
        selected.window <= 1'b1;
        selected.chroma <= h_chosen[2];
        selected.cr <= h_chosen[2] & h_chosen[1];
        selected.column <= h_chosen;
        selected.index <= 5'(h_chosen_j);
        selected.segments <= h_chosen_edges;
        selected.base_bank <= h_chosen_bank;
        selected.mask <= h_chosen_mask;
        selected_word <= h_chosen_word;
        selected.lanes <= lane_pointer;
        for (int x = 0; x < 8; x++) begin
          if (h_chosen_one[x]) begin
            columns[x].j <= columns[x].j + 4'd1;
            columns[x].busy <= 1'b1;
            columns[x].valid <= '0;
            columns[x].requested <= '0;
          end
        end
        round_robin <= round_robin_next;
      end else if (v_take) begin
        selected.window <= 1'b1;
        selected.vertical <= 1'b1;
        selected.chroma <= !v_luma_now;
        selected.index <= v_luma_now ? {v_r[3:0], v_t[0]} : v_r;
        selected.segments <= v_luma_now ? {v_pass.right, ~v_pass.first} : 2'b11;
        if (v_luma_now) begin
          selected.base_bank <= 3'(4 * v_pass.kmod4[0] + 6) + {v_r[1:0], v_t[0]};
          selected.mask <= {v_pass.right, v_pass.right, 2'b11, ~v_pass.first, ~v_pass.first};
        end else begin
          selected.base_bank <= 3'(2 * v_pass.kmod4 + 7) + v_r[2:0];
          selected.mask <= 6'b001111;
        end
        selected.lanes <= lane_pointer;
        selected.fifo_read <= v_fifo_read;
        v_fifo_read_next = v_fifo_read + (v_luma_now ? 2'd1 : 2'd2);
        v_fifo_count_next = v_fifo_count_next - (v_luma_now ? 3'd1 : 3'd2);
        if (v_t == 2'd2) begin
          v_t <= 2'd0;
          v_r <= v_r + 5'd1;
        end else begin
          v_t <= v_t + 2'd1;
        end
        if (v_r == 5'd15 && v_t == 2'd2)
          v_selected_all <= 1'b1;
      end
      if (h_take || v_take)
        lane_pointer <= lane_next(lane_next(lane_pointer));
      v_fifo_read <= v_fifo_read_next;
      v_fifo_count <= v_fifo_count_next;

      // Step over absent vertical windows; an absent window is never taken
      if (v_active && !v_selected_all && !v_w[1]) begin
        if (v_w[0]) begin
          v_selected_all <= 1'b1;
        end else if (!v_w[1]) begin
          if (v_t == 2'd2) begin
            v_t <= 2'd0;
            v_r <= v_r + 5'd1;
          end else begin
            v_t <= v_t + 2'd1;
          end
        end
      end

      // Complete the vertical pass
      if (v_complete)
        v_active <= 1'b0;

      // Start a vertical pass
      if (v_start) begin
        logic wrap;
        position_t next;
        v_active <= 1'b1;
        v_r <= '0;
        v_t <= '0;
        v_selected_all <= 1'b0;
        v_pass.first <= v_here.first;
        v_pass.right <= v_here.width_left >= 13'sd2;
        v_pass.kmod4 <= v_here.kmod8[1:0];
        v_pass.slot <= v_here.slot;
        v_pass.region <= v_here.region;
        v_pass.rows_luma <= luma_rows(v_here.height_left);
        v_pass.rows_chroma <= chroma_rows(v_here.height_left);
        next = next_v(v_here, picture, wrap);
        v_position <= next;
        v_position_start <= wrap;
        vp_r <= '0;
        vp_t <= '0;
        vp_word <= 1'b0;
        v_fifo_read <= '0;
        v_fifo_write <= '0;
        v_fifo_count <= '0;
      end

      // Prefetch vertical words
      param_read_enable_v <= 1'b0;
      if (v_active) begin
        if (vp_w[0]) begin
          vp_r <= 5'd16;
        end else if (!vp_w[1]) begin
          if (vp_t == 2'd2) begin
            vp_t <= 2'd0;
            vp_r <= vp_r + 5'd1;
          end else begin
            vp_t <= vp_t + 2'd1;
          end
        end else if (v_fetch) begin
          param_read_enable_v <= 1'b1;
          param_read_address_v <= v_word_address(v_pass, vp_r, vp_t, vp_word);
          if (vp_t == 2'd2 && !vp_word) begin
            vp_word <= 1'b1;
          end else begin
            vp_word <= 1'b0;
            if (vp_t == 2'd2) begin
              vp_t <= 2'd0;
              vp_r <= vp_r + 5'd1;
            end else begin
              vp_t <= vp_t + 2'd1;
            end
          end
        end
      end

      // End the horizontal pass
      if (h_finish) begin
        logic wrap;
        position_t next;
        selected.finish <= 1'b1;
        selected.halves <= 2'(h_pass.left) + 2'(h_pass.right);
        selected.ctu <= h_pass.ctu;
        selected.release_words <= h_pass.release_words;
        h_active <= 1'b0;
        next = next_h(h_here, picture, wrap);
        h_position <= next;
        h_position_start <= wrap;
      end

      // Start a horizontal pass
      if (h_start) begin
        h_active <= 1'b1;
        h_pass <= h_pass_start;
        for (int x = 0; x < 8; x++) begin
          columns[x].j <= '0;
          columns[x].valid <= '0;
          columns[x].requested <= '0;
        end
      end

      // Fetch horizontal words
      param_read_enable_h <= h_fetch;
      if (h_fetch) begin
        param_read_address_h <= h_fetch_address;
        h_read_column <= h_fetch_column;
        h_read_word <= h_fetch_word;
        for (int x = 0; x < 8; x++) begin
          if (h_fetch_one[x])
            columns[x].requested <= columns[x].requested + 2'd1;
        end
      end
    end
  end

  // Window blocks, banks and words (cycle before issue)
  logic [3:0]                        selected_j;
  logic [2:0]                        base_bank;
  logic [5:0]                        block_mask;
  logic signed [6:0]                 block_row [WINDOW_BLOCKS];
  logic [WINDOW_BLOCKS-1:0][2:0]     block_bank;
  address_t [WINDOW_BLOCKS-1:0]      block_address;
  logic [BANKS-1:0]                  bank_enable;
  address_t [BANKS-1:0]              bank_address;

  always_comb begin
    selected_j = 4'(selected.index);
  end

  // Block rows of a horizontal window, -1 being the above context
  always_comb begin
    for (int m = 0; m < WINDOW_BLOCKS; m++) begin
      if (selected.chroma)
        block_row[m] = 7'sd4 * $signed({3'b0, selected_j}) - 7'sd1 + 7'(m);
      else
        block_row[m] = 7'sd4 * $signed({3'b0, selected_j}) - 7'sd2 + 7'(m);
    end
  end

  // Bank, word and presence of each window block
  always_comb begin
    base_bank = selected.base_bank;
    block_mask = selected.mask;
    block_address = '0;
    block_bank = '0;

    if (selected.vertical && !selected.chroma) begin
      for (int m = 0; m < 6; m++) begin
        block_bank[m] = base_bank + 3'(m);
        if (m < 2)
          block_address[m] = v_word_base[0] + address_t'(4 * (m % 2)) + address_t'(selected.index[4:3]);
        else if (m < 4)
          block_address[m] = v_word_base[1] + address_t'(4 * (m % 2)) + address_t'(selected.index[4:3]);
        else
          block_address[m] = v_word_base[2] + address_t'(4 * (m % 2)) + address_t'(selected.index[4:3]);
      end
    end else if (selected.vertical) begin
      block_address[0] = v_word_base[0] + address_t'(8) + address_t'(selected.index[3]);
      block_address[1] = v_word_base[1] + address_t'(8) + address_t'(selected.index[3]);
      block_address[2] = v_word_base[0] + address_t'(10) + address_t'(selected.index[3]);
      block_address[3] = v_word_base[1] + address_t'(10) + address_t'(selected.index[3]);
      block_bank[0] = base_bank;
      block_bank[1] = base_bank + 3'd1;
      block_bank[2] = base_bank + 3'd4;
      block_bank[3] = base_bank + 3'd5;
    end else if (!selected.chroma) begin
      for (int m = 0; m < 6; m++) begin
        block_bank[m] = base_bank + 3'(m);
        if (block_row[m] < 0)
          block_address[m] = column_left(selected.column) ? address_t'(62) : address_t'(60);
        else
          block_address[m] = selected_word + address_t'(block_row[m][4:3]);
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        block_bank[m] = base_bank + 3'(m);
        if (block_row[m] < 0)
          block_address[m] = column_left(selected.column) ? address_t'(63) : address_t'(61);
        else
          block_address[m] = selected_word + address_t'(block_row[m][3]);
      end
    end
  end

  // Rotate block addresses to bank order
  always_comb begin
    bank_enable = '0;
    bank_address = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < WINDOW_BLOCKS; m++) begin
        if (selected.window && block_mask[m] && block_bank[m] == 3'(b)) begin
          bank_enable[b] = 1'b1;
          bank_address[b] = block_address[m];
        end
      end
    end
  end

  // Words of the selected window; they stay in place for two cycles after the decision
  always_comb begin
    if (selected.vertical) begin
      selected_words[0] = v_fifo[selected.fifo_read];
      selected_words[1] = selected.chroma ? v_fifo[selected.fifo_read + 2'd1] : v_fifo[selected.fifo_read];
      selected_copies[0] = v_fifo_copy[selected.fifo_read];
      selected_copies[1] = selected.chroma ? v_fifo_copy[selected.fifo_read + 2'd1] : v_fifo_copy[selected.fifo_read];
    end else begin
      selected_words[0] = columns[selected.column].words[0];
      selected_words[1] = selected.chroma ? columns[selected.column].words[1] : columns[selected.column].words[0];
      selected_copies[0] = columns[selected.column].copies[0];
      selected_copies[1] = selected.chroma ? columns[selected.column].copies[1] : columns[selected.column].copies[0];
    end
  end

  // Issue register and window pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      filter_read_enable <= '0;
      control <= '0;
      issue_tag <= '0;
    end else begin
      control_t issued;
      filter_read_enable <= bank_enable;
      issued = selected;
      issued.base_bank = base_bank;
      issued.mask = block_mask & {6{selected.window}};
      issued.tag = issue_tag;
      control[0] <= issued;
      control[LAST_STAGE:1] <= control[LAST_STAGE-1:0];
      if (selected.window)
        issue_tag <= issue_tag + 3'd1;
    end
  end

  // Fill the write-back table from the issue register, one cycle behind, to keep the tag decode off the
  // address path. The entry is read ten cycles later and its tag comes round again after sixteen.
  always_ff @(posedge clk) begin
    filter_read_address <= bank_address;
    stage_words[0] <= selected_words;
    stage_words[2:1] <= stage_words[1:0];
    stage_copies[0] <= selected_copies;
    stage_copies[2:1] <= stage_copies[1:0];
    if (control[0].window) begin
      table_enable[control[0].tag] <= filter_read_enable;
      table_address[control[0].tag] <= filter_read_address;
    end
  end

  // Read rotation selects for cycle 2
  always_ff @(posedge clk) begin
    if (reset) begin
      read_load <= 1'b0;
    end else begin
      read_load <= control[1].window;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < WINDOW_BLOCKS; m++) begin
      logic [2:0] bank;
      logic [2:0] offset;
      offset = 3'(m);
      if (control[1].vertical && control[1].chroma && m >= 2)
        offset = 3'(m + 2);
      bank = control[1].base_bank + offset;
      read_select[m] <= '0;
      if (control[1].mask[m])
        read_select[m][bank] <= 1'b1;
    end
  end

  // Segments for cycle 3
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_load <= '0;
      lane_select <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_load[l] <= control[2].window
                        && (LANE_BITS'(l) == control[2].lanes || LANE_BITS'(l) == lane_next(control[2].lanes));
        lane_select[l] <= LANE_BITS'(l) == lane_next(control[2].lanes);
      end
    end
  end

  always_ff @(posedge clk) begin
    segment_horizontal <= !control[2].vertical;
    segment_chroma <= control[2].chroma;
    for (int s = 0; s < 2; s++) begin
      dbf_pkg::param_word_t word;
      dbf_pkg::slice_settings_t settings;
      logic [1:0]           component;
      word = dbf_pkg::param_word_t'(stage_words[2][s]);
      settings = sets[stage_copies[2][s]];
      if (!control[2].chroma)
        component = dbf_pkg::COMP_Y;
      else if (control[2].vertical)
        component = (s == 1) ? dbf_pkg::COMP_CR : dbf_pkg::COMP_CB;
      else
        component = control[2].cr ? dbf_pkg::COMP_CR : dbf_pkg::COMP_CB;
      // HEVC chroma takes the luma tc offset
      if (!picture.vvc)
        component = dbf_pkg::COMP_Y;
      segment_fields[s] <= '0;
      segment_fields[s].chroma <= control[2].chroma;
      segment_fields[s].vvc <= picture.vvc;
      segment_fields[s].enable <= control[2].segments[s] && !settings.deblock_disable;
      if (control[2].chroma) begin
        segment_fields[s].field_a <= word.field0;
        segment_fields[s].field_b <= word.field1;
      end else begin
        segment_fields[s].field_a <= (s == 1) ? word.field1 : word.field0;
        segment_fields[s].field_b <= (s == 1) ? word.field1 : word.field0;
      end
      segment_fields[s].beta_offset_div2 <= settings.beta_offset_div2[component];
      segment_fields[s].tc_offset_div2 <= settings.tc_offset_div2[component];
      segment_fields[s].ladf <= picture.ladf;
    end
  end

  // Merge control for cycle 9
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_start <= 1'b0;
    end else begin
      merge_start <= control[MERGE_STAGE].window;
    end
  end

  always_ff @(posedge clk) begin
    merge_horizontal <= !control[MERGE_STAGE].vertical;
    merge_chroma <= control[MERGE_STAGE].chroma;
    merge_lane <= control[MERGE_STAGE].lanes;
  end

  // Write control for cycle 12
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      write_enable <= retiring.window ? table_enable[retiring.tag] : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= table_address[retiring.tag];
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] relative;
      relative = 3'(b) - retiring.base_bank;
      write_select[b] <= '0;
      if (retiring.vertical && retiring.chroma) begin
        case (relative)
          3'd0: write_select[b][0] <= 1'b1;
          3'd1: write_select[b][1] <= 1'b1;
          3'd4: write_select[b][2] <= 1'b1;
          3'd5: write_select[b][3] <= 1'b1;
          default: write_select[b] <= '0;
        endcase
      end else if (relative < 3'd6) begin
        write_select[b][relative] <= 1'b1;
      end
    end
  end

endmodule
