// Deblocking edge lane
module dbf_edge_lane
  import dbf_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       segment_valid,
  input  segment_t   segment,
  output logic       line_valid,
  output lane_line_t line
);

  typedef logic [PIXEL_BITS-1:0] pixel_t;
  typedef logic [LINE_PIXELS-1:0][PIXEL_BITS-1:0] line_t;

  // filter shape of one decision unit
  typedef struct packed {
    logic       chroma;
    logic       vvc;
    logic       narrow;
    logic       one_sided;
    logic       large_p;
    logic       large_q;
    logic [2:0] long_p;
    logic [2:0] long_q;
  } shape_t;

  // field of one decision unit as the filters use it
  typedef struct packed {
    shape_t            shape;
    logic              active;
    logic              side_p;
    logic              side_q;
    logic              chroma_long;
    logic [1:0]        bs;
    logic signed [6:0] qp;
  } unit_t;

  // gradient terms of one decision line
  typedef struct packed {
    logic [10:0] dp;
    logic [10:0] dq;
    logic [10:0] dp_far;
    logic [10:0] dq_far;
    logic [9:0]  sp;
    logic [9:0]  sq;
    logic [10:0] ripple_p;
    logic [10:0] ripple_q;
    logic [9:0]  reach_p;
    logic [9:0]  reach_q;
    logic [9:0]  step;
  } terms_t;

  // decision values of one decision line, saturated where any larger value fails its test
  typedef struct packed {
    logic [6:0] dp;
    logic [6:0] dq;
    logic [8:0] dpq;
    logic [8:0] dpq_long;
    logic [5:0] side;
    logic [5:0] sp_long;
    logic [5:0] sq_long;
    logic [9:0] step;
  } measure_t;

  // thresholds of one decision unit
  typedef struct packed {
    logic [8:0] beta;
    logic [8:0] tc;
  } threshold_t;

  // clip radius selects of one side, by side position and multiple of tC
  typedef struct packed {
    logic first_three;
    logic first_two;
    logic first_one;
    logic second_five_half;
    logic second_two;
    logic second_one;
    logic second_half;
    logic third_two;
    logic third_one;
    logic fourth_three_half;
    logic fifth_one;
    logic sixth_half;
    logic seventh_half;
  } select_t;

  // filter plan of one decision unit
  typedef struct packed {
    logic    long_filter;
    logic    strong_filter;
    logic    luma_normal;
    select_t select_p;
    select_t select_q;
  } plan_t;

  // filter form of one line in the filter stages
  typedef struct packed {
    logic       chroma;
    logic       one_sided;
    logic [2:0] long_p;
    logic [2:0] long_q;
  } form_t;

  // tC of the clip stage and the multiples that need an adder
  typedef struct packed {
    logic [8:0] tc;
    logic [9:0] three_half;
    logic [9:0] five_half;
    logic [9:0] three;
  } multiples_t;

  // long filter blend of one side
  typedef struct packed {
    logic [10:0]        base;
    logic signed [15:0] step;
  } blend_t;

  // sample access, p side at 7 - k and q side at 8 + k
  function automatic pixel_t p_of(input line_t x, input int k);
    return x[7 - k];
  endfunction

  function automatic pixel_t q_of(input line_t x, input int k);
    return x[8 + k];
  endfunction

  function automatic logic [9:0] distance(input pixel_t a, input pixel_t b);
    logic signed [10:0] difference;
    difference = $signed({1'b0, a}) - $signed({1'b0, b});
    return 10'((difference < 0) ? -difference : difference);
  endfunction

  function automatic logic [10:0] curvature(input pixel_t a, input pixel_t b, input pixel_t c);
    logic signed [12:0] sum;
    sum = $signed({3'b000, a}) + $signed({3'b000, c}) - $signed({2'b00, b, 1'b0});
    return (sum < 0) ? 11'(-sum) : 11'(sum);
  endfunction

  function automatic logic [10:0] average_up(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = 13'(a) + 13'(b) + 13'd1;
    return sum[11:1];
  endfunction

  function automatic logic [10:0] average_three(input logic [9:0] a, input logic [10:0] b, input logic [9:0] c);
    logic [12:0] sum;
    sum = 13'(a) + 13'(b) + 13'(c) + 13'd1;
    return sum[11:1];
  endfunction

  function automatic pixel_t clip_pixel(input logic signed [12:0] value);
    if (value < 0)
      return 10'd0;
    else if (value > 13'sd1023)
      return 10'd1023;
    else
      return 10'(value);
  endfunction

  // decode the field of one decision unit
  function automatic unit_t unit_of(input logic chroma, input logic vvc, input logic enable, input param_field_t field);
    unit_t      unit;
    logic [2:0] decide_p;
    logic [2:0] decide_q;
    decide_p = (field.length_p == 3'd0) ? 3'd3 : field.length_p;
    decide_q = (field.length_q == 3'd0) ? 3'd3 : field.length_q;
    unit.shape.chroma = chroma;
    unit.shape.vvc = vvc;
    unit.shape.narrow = vvc & ~chroma & ((decide_p == 3'd1) | (decide_q == 3'd1));
    unit.shape.one_sided = vvc & chroma & (field.length_p == 3'd1) & (field.length_q == 3'd3);
    unit.shape.large_p = vvc & ~chroma & ~unit.shape.narrow & decide_p[2];
    unit.shape.large_q = vvc & ~chroma & ~unit.shape.narrow & decide_q[2];
    unit.shape.long_p = unit.shape.large_p ? {1'b1, decide_p[1], 1'b1} : 3'd3;
    unit.shape.long_q = unit.shape.large_q ? {1'b1, decide_q[1], 1'b1} : 3'd3;
    unit.side_p = field.length_p != 3'd0;
    unit.side_q = field.length_q != 3'd0;
    unit.chroma_long = (field.length_q == 3'd3) | ((field.length_q == 3'd0) & (field.length_p == 3'd3));
    // VVC chroma at bs 1 is filtered only where both sides are large.
    unit.active = enable & (field.bs != 2'd0) & ~(vvc & chroma & (field.bs == 2'd1) & ~unit.chroma_long);
    unit.bs = field.bs;
    unit.qp = field.qp;
    return unit;
  endfunction

  // replace p2 and p3 by p1 at a one-sided chroma edge
  function automatic line_t fold(input line_t x, input logic one_sided);
    line_t folded;
    folded = x;
    if (one_sided) begin
      folded[5] = x[6];
      folded[4] = x[6];
    end
    return folded;
  endfunction

  // filter form of a unit shape
  function automatic form_t form_of(input shape_t shape);
    form_t form;
    form.chroma = shape.chroma;
    form.one_sided = shape.one_sided;
    form.long_p = shape.long_p;
    form.long_q = shape.long_q;
    return form;
  endfunction

  // clock gate
  logic [7:0] loaded;
  logic       gate_enable;
  logic       lane_clk;

  assign gate_enable = reset | segment_valid | (|loaded) | line_valid;

  dbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // segment age, bit k set k cycles after the load edge
  always_ff @(posedge lane_clk) begin
    if (reset)
      loaded <= '0;
    else
      loaded <= {loaded[6:0], segment_valid};
  end

  // segment store: line k sits in slot 0 k cycles after the load edge. Slot 3 and the LADF table
  // load on every edge, because nothing reads them after the cycle that follows the load.
  line_t             slots [4];
  logic              two_line;
  unit_t             unit_a;
  unit_t             unit_b;
  logic signed [4:0] beta_offset;
  logic signed [4:0] tc_offset;
  ladf_t             ladf;
  unit_t             loading_unit_a;
  unit_t             loading_unit_b;

  assign loading_unit_a = unit_of(segment.chroma, segment.vvc, segment.enable, segment.field_a);
  assign loading_unit_b = unit_of(segment.chroma, segment.vvc, segment.enable, (segment.chroma & segment.vvc) ? segment.field_b : segment.field_a);

  always_ff @(posedge lane_clk) begin
    if (segment_valid) begin
      slots[0] <= segment.lines[0];
      slots[1] <= segment.lines[1];
      slots[2] <= segment.lines[2];
      two_line <= segment.chroma & segment.vvc;
      unit_a <= loading_unit_a;
      unit_b <= loading_unit_b;
      beta_offset <= segment.beta_offset_div2;
      tc_offset <= segment.tc_offset_div2;
    end else begin
      slots[0] <= slots[1];
      slots[1] <= slots[2];
      slots[2] <= slots[3];
    end
    slots[3] <= segment.lines[3];
    ladf <= segment.ladf;
  end

  // unit of the line in slot 0 during the next cycle, and the decision line select
  unit_t line_unit;
  logic  decision_from_slot_two;

  always_ff @(posedge lane_clk) begin
    if (segment_valid)
      line_unit <= loading_unit_a;
    else if (loaded[1] | loaded[2])
      line_unit <= unit_b;
    else
      line_unit <= unit_a;
    decision_from_slot_two <= loaded[0] & ~two_line;
  end

  // decision lines: 0 and 3 (luma, HEVC chroma) or 0, 1, 2, 3 (VVC chroma), one per cycle
  line_t  decision_line;
  line_t  decision_folded;
  terms_t terms_next;
  terms_t terms;
  unit_t  terms_unit;

  assign decision_line = decision_from_slot_two ? slots[2] : slots[0];
  assign decision_folded = fold(decision_line, line_unit.shape.one_sided);

  always_comb begin
    logic signed [11:0] ripple_p;
    logic signed [11:0] ripple_q;
    terms_next.dp = curvature(p_of(decision_folded, 2), p_of(decision_folded, 1), p_of(decision_folded, 0));
    terms_next.dq = curvature(q_of(decision_line, 2), q_of(decision_line, 1), q_of(decision_line, 0));
    terms_next.dp_far = curvature(p_of(decision_line, 5), p_of(decision_line, 4), p_of(decision_line, 3));
    terms_next.dq_far = curvature(q_of(decision_line, 5), q_of(decision_line, 4), q_of(decision_line, 3));
    terms_next.sp = distance(p_of(decision_folded, 3), p_of(decision_folded, 0));
    terms_next.sq = distance(q_of(decision_line, 3), q_of(decision_line, 0));
    terms_next.step = distance(p_of(decision_line, 0), q_of(decision_line, 0));
    ripple_p = $signed({2'b00, p_of(decision_line, 4)}) + $signed({2'b00, p_of(decision_line, 7)}) - $signed({2'b00, p_of(decision_line, 5)}) - $signed({2'b00, p_of(decision_line, 6)});
    ripple_q = $signed({2'b00, q_of(decision_line, 4)}) + $signed({2'b00, q_of(decision_line, 7)}) - $signed({2'b00, q_of(decision_line, 5)}) - $signed({2'b00, q_of(decision_line, 6)});
    terms_next.ripple_p = (line_unit.shape.long_p == 3'd7) ? 11'((ripple_p < 0) ? -ripple_p : ripple_p) : 11'd0;
    terms_next.ripple_q = (line_unit.shape.long_q == 3'd7) ? 11'((ripple_q < 0) ? -ripple_q : ripple_q) : 11'd0;
    terms_next.reach_p = distance(p_of(decision_line, 3), (line_unit.shape.long_p == 3'd7) ? p_of(decision_line, 7) : p_of(decision_line, 5));
    terms_next.reach_q = distance(q_of(decision_line, 3), (line_unit.shape.long_q == 3'd7) ? q_of(decision_line, 7) : q_of(decision_line, 5));
  end

  always_ff @(posedge lane_clk) begin
    terms <= terms_next;
    terms_unit <= line_unit;
  end

  // per-line decision values
  measure_t    measure_next;
  measure_t    first_measure;
  measure_t    first_measure_inverted;
  measure_t    second_measure;
  unit_t       measure_unit;
  logic [10:0] dp_long;
  logic [10:0] dq_long;
  logic [10:0] sp_long;
  logic [10:0] sq_long;

  assign dp_long = terms_unit.shape.large_p ? average_up(12'(terms.dp), 12'(terms.dp_far)) : terms.dp;
  assign dq_long = terms_unit.shape.large_q ? average_up(12'(terms.dq), 12'(terms.dq_far)) : terms.dq;

  assign sp_long = terms_unit.shape.large_p ? average_three(terms.sp, terms.ripple_p, terms.reach_p) : 11'(terms.sp);
  assign sq_long = terms_unit.shape.large_q ? average_three(terms.sq, terms.ripple_q, terms.reach_q) : 11'(terms.sq);

  // The thresholds stay below 352 (beta), 66 (dp, dq sums) and 45 (side terms), which sets each width.
  function automatic logic [11:0] limit(input logic [11:0] value, input int bits);
    logic [11:0] ceiling;
    ceiling = (12'd1 << bits) - 12'd1;
    return (value > ceiling) ? ceiling : value;
  endfunction

  always_comb begin
    measure_next.dp = 7'(limit(12'(terms.dp), 7));
    measure_next.dq = 7'(limit(12'(terms.dq), 7));
    measure_next.dpq = 9'(limit(12'(terms.dp) + 12'(terms.dq), 9));
    measure_next.dpq_long = 9'(limit(12'(dp_long) + 12'(dq_long), 9));
    measure_next.side = 6'(limit(12'(terms.sp) + 12'(terms.sq), 6));
    measure_next.sp_long = 6'(limit(12'(sp_long), 6));
    measure_next.sq_long = 6'(limit(12'(sq_long), 6));
    measure_next.step = terms.step;
  end

  // shift the two decision lines of a unit, the first one held inverted to need no inverters
  always_ff @(posedge lane_clk) begin
    first_measure_inverted <= measure_t'(~second_measure);
    second_measure <= measure_next;
    measure_unit <= terms_unit;
  end

  assign first_measure = measure_t'(~first_measure_inverted);

  // threshold pipe: luma level and LADF offset, then the table
  logic signed [6:0] ladf_offset;
  unit_t             table_unit;
  logic signed [7:0] table_qp;
  unit_t             lookup_unit;
  logic signed [4:0] lookup_beta_offset;
  logic signed [4:0] lookup_tc_offset;
  logic signed [4:0] table_beta_offset;
  logic signed [4:0] table_tc_offset;

  // level above bound k when the four samples sum to at least 4 (bound + 1)
  logic [11:0] level_sum;
  logic        ladf_on;
  logic [4:1]  ladf_chain;

  assign level_sum = 12'(p_of(slots[0], 0)) + 12'(q_of(slots[0], 0)) + 12'(p_of(slots[3], 0)) + 12'(q_of(slots[3], 0));
  assign ladf_on = ~unit_a.shape.chroma & unit_a.shape.vvc & (ladf.intervals != 3'd0);

  assign ladf_chain[1] = (ladf.intervals > 3'd1) & (level_sum > {ladf.lower_bound[0], 2'b11});
  assign ladf_chain[2] = ladf_chain[1] & (ladf.intervals > 3'd2) & (level_sum > {ladf.lower_bound[1], 2'b11});
  assign ladf_chain[3] = ladf_chain[2] & (ladf.intervals > 3'd3) & (level_sum > {ladf.lower_bound[2], 2'b11});
  assign ladf_chain[4] = ladf_chain[3] & (ladf.intervals > 3'd4) & (level_sum > {ladf.lower_bound[3], 2'b11});

  // select the LADF offset of the luma level
  always_ff @(posedge lane_clk) begin
    if (!ladf_on)
      ladf_offset <= 7'sd0;
    else if (ladf_chain[4])
      ladf_offset <= ladf.qp_offset[4];
    else if (ladf_chain[3])
      ladf_offset <= ladf.qp_offset[3];
    else if (ladf_chain[2])
      ladf_offset <= ladf.qp_offset[2];
    else if (ladf_chain[1])
      ladf_offset <= ladf.qp_offset[1];
    else
      ladf_offset <= ladf.qp_offset[0];
  end

  always_ff @(posedge lane_clk) begin
    table_unit <= loaded[2] ? unit_b : unit_a;
    table_beta_offset <= beta_offset;
    table_tc_offset <= tc_offset;
  end

  always_ff @(posedge lane_clk) begin
    table_qp <= 8'(table_unit.qp) + 8'(ladf_offset);
    lookup_unit <= table_unit;
    lookup_beta_offset <= table_beta_offset;
    lookup_tc_offset <= table_tc_offset;
  end

  threshold_t threshold_next;
  threshold_t threshold;

  dbf_tc_beta_table u_tc_beta_table (
    .vvc              (lookup_unit.shape.vvc),
    .bs               (lookup_unit.bs),
    .qp               (table_qp),
    .beta_offset_div2 (lookup_beta_offset),
    .tc_offset_div2   (lookup_tc_offset),
    .beta             (threshold_next.beta),
    .tc               (threshold_next.tc)
  );

  // The second chroma unit's thresholds replace the first unit's at edge 8, once the first
  // unit's decision and its lines 0 and 1 have used them.
  always_ff @(posedge lane_clk) begin
    if (loaded[2] | (loaded[4] & lookup_unit.shape.chroma & lookup_unit.shape.vvc))
      threshold <= threshold_next;
  end

  // unit decisions against limits shared by both lines
  logic [8:0]  beta;
  logic [8:0]  tc;
  logic [9:0]  beta_and_half;
  logic [10:0] beta_triple;
  logic [6:0]  second_limit;
  logic [5:0]  long_side_limit;
  logic [11:0] step_limit;
  logic        short_on;
  logic        long_on;
  logic        second_p;
  logic        second_q;

  assign beta = threshold.beta;
  assign tc = threshold.tc;

  assign beta_and_half = 10'(beta) + 10'(beta[8:1]);
  assign beta_triple = 11'(beta) + 11'({beta, 1'b0});
  assign second_limit = beta_and_half[9:3];
  assign long_side_limit = beta_triple[10:5];
  assign step_limit = 12'(tc) + 12'({tc, 2'b00});

  assign short_on = (10'(first_measure.dpq) + 10'(second_measure.dpq)) < 10'(beta);
  assign long_on = (10'(first_measure.dpq_long) + 10'(second_measure.dpq_long)) < 10'(beta);
  assign second_p = (8'(first_measure.dp) + 8'(second_measure.dp)) < 8'(second_limit);
  assign second_q = (8'(first_measure.dq) + 8'(second_measure.dq)) < 8'(second_limit);

  // line decisions
  function automatic logic strong_line(input measure_t m, input logic [8:0] beta_value, input logic [11:0] step_value);
    return (m.side < 6'(beta_value[8:3])) & ({m.dpq, 1'b0} < 10'(beta_value[8:2])) & (12'({m.step, 1'b0}) < step_value);
  endfunction

  function automatic logic long_line(input measure_t m, input logic [8:0] beta_value, input logic [5:0] side_value, input logic [11:0] step_value);
    return ((7'(m.sp_long) + 7'(m.sq_long)) < 7'(side_value)) & ({m.dpq_long, 1'b0} < 10'(beta_value[8:4])) & (12'({m.step, 1'b0}) < step_value);
  endfunction

  // filter choice
  logic  filter_long;
  logic  filter_strong;
  logic  filter_normal;
  logic  use_second_p;
  logic  use_second_q;

  always_comb begin
    filter_long = 1'b0;
    filter_strong = 1'b0;
    filter_normal = 1'b0;
    use_second_p = 1'b0;
    use_second_q = 1'b0;
    if (!measure_unit.shape.chroma) begin
      filter_long = (measure_unit.shape.large_p | measure_unit.shape.large_q) & long_on & long_line(first_measure, beta, long_side_limit, step_limit) & long_line(second_measure, beta, long_side_limit, step_limit);
      filter_strong = ~filter_long & ~measure_unit.shape.narrow & short_on & strong_line(first_measure, beta, step_limit) & strong_line(second_measure, beta, step_limit);
      filter_normal = ~filter_long & ~filter_strong & short_on;
      use_second_p = ~measure_unit.shape.narrow & second_p;
      use_second_q = ~measure_unit.shape.narrow & second_q;
    end else if (measure_unit.shape.vvc) begin
      filter_strong = measure_unit.chroma_long & short_on & strong_line(first_measure, beta, step_limit) & strong_line(second_measure, beta, step_limit);
      filter_normal = ~filter_strong;
    end else begin
      filter_normal = measure_unit.bs == 2'd2;
    end
  end

  // radius selects of one side of the unit
  function automatic select_t select_of(input shape_t shape, input logic [2:0] n, input logic keep, input logic second, input logic one_sided_side, input logic use_long, input logic use_strong, input logic use_normal);
    select_t select;
    logic    luma_strong;
    logic    chroma_inner;
    luma_strong = ~shape.chroma & use_strong;
    chroma_inner = shape.chroma & use_strong & ~one_sided_side;
    select.first_three = use_long | (luma_strong & shape.vvc);
    select.first_two = luma_strong & ~shape.vvc;
    select.first_one = ~use_long & ~luma_strong & (use_strong | use_normal);
    select.second_five_half = use_long & (n != 3'd3);
    select.second_two = (use_long & (n == 3'd3)) | luma_strong;
    select.second_one = chroma_inner;
    select.second_half = ~shape.chroma & use_normal & second;
    select.third_two = (use_long & (n != 3'd3)) | (luma_strong & ~shape.vvc);
    select.third_one = (use_long & (n == 3'd3)) | (luma_strong & shape.vvc) | chroma_inner;
    select.fourth_three_half = use_long & (n != 3'd3);
    select.fifth_one = use_long & (n != 3'd3);
    select.sixth_half = use_long & (n == 3'd7);
    select.seventh_half = use_long & (n == 3'd7);
    return keep ? select : '0;
  endfunction

  // plan of the unit
  plan_t plan_next;
  plan_t plan;

  assign plan_next.long_filter = filter_long;
  assign plan_next.strong_filter = filter_strong;
  assign plan_next.luma_normal = ~measure_unit.shape.chroma & filter_normal;
  assign plan_next.select_p = select_of(measure_unit.shape, measure_unit.shape.long_p, measure_unit.active & measure_unit.side_p, use_second_p, measure_unit.shape.one_sided, filter_long, filter_strong, filter_normal);
  assign plan_next.select_q = select_of(measure_unit.shape, measure_unit.shape.long_q, measure_unit.active & measure_unit.side_q, use_second_q, 1'b0, filter_long, filter_strong, filter_normal);

  // The second chroma unit's plan replaces the first one's at edge 9, when line 2 reaches the clip.
  always_ff @(posedge lane_clk) begin
    if (loaded[3] | (loaded[5] & measure_unit.shape.chroma & measure_unit.shape.vvc))
      plan <= plan_next;
  end

  // filter stage 1: pair sums of the long filter middle, one-hot on the length pair
  line_t      line_one;
  form_t      form_one;
  logic [5:0] middle_select;
  logic [5:0] middle_select_next;

  assign line_one = slots[0];
  assign form_one = form_of(line_unit.shape);

  function automatic logic [5:0] middle_select_of(input shape_t shape);
    logic [5:0] select;
    select[0] = (shape.long_p == 3'd7) & (shape.long_q == 3'd7);
    select[1] = (shape.long_p == 3'd7) & (shape.long_q == 3'd3);
    select[2] = (shape.long_p == 3'd3) & (shape.long_q == 3'd7);
    select[3] = ((shape.long_p == 3'd5) & (shape.long_q == 3'd3)) | ((shape.long_p == 3'd3) & (shape.long_q == 3'd5));
    select[5] = ((shape.long_p == 3'd7) & (shape.long_q == 3'd5)) | ((shape.long_p == 3'd5) & (shape.long_q == 3'd7));
    select[4] = ~(select[0] | select[1] | select[2] | select[3] | select[5]);
    return select;
  endfunction

  always_comb begin
    if (segment_valid)
      middle_select_next = middle_select_of(loading_unit_a.shape);
    else if (loaded[1] | loaded[2])
      middle_select_next = middle_select_of(unit_b.shape);
    else
      middle_select_next = middle_select_of(unit_a.shape);
  end

  always_ff @(posedge lane_clk)
    middle_select <= middle_select_next;

  // middle = 2 (p0 + q0) + (p1 + q1) + (p2 + q2) + four pair sums picked by the length pair, the fixed part added in stage 2
  pixel_t [3:0]     pick_a;
  pixel_t [3:0]     pick_b;
  logic [12:0]      partial_next;

  function automatic pixel_t pick(input logic [5:0] select, input pixel_t choice5, input pixel_t choice4, input pixel_t choice3, input pixel_t choice2, input pixel_t choice1, input pixel_t choice0);
    return ({PIXEL_BITS{select[0]}} & choice0) | ({PIXEL_BITS{select[1]}} & choice1) | ({PIXEL_BITS{select[2]}} & choice2) | ({PIXEL_BITS{select[3]}} & choice3) | ({PIXEL_BITS{select[4]}} & choice4) | ({PIXEL_BITS{select[5]}} & choice5);
  endfunction

  always_comb begin
    pick_a[0] = pick(middle_select, p_of(line_one, 1), p_of(line_one, 1), p_of(line_one, 1), p_of(line_one, 0), q_of(line_one, 0), p_of(line_one, 3));
    pick_b[0] = pick(middle_select, q_of(line_one, 1), q_of(line_one, 1), q_of(line_one, 1), p_of(line_one, 1), q_of(line_one, 1), q_of(line_one, 3));
    pick_a[1] = pick(middle_select, p_of(line_one, 3), p_of(line_one, 2), p_of(line_one, 2), p_of(line_one, 1), q_of(line_one, 1), p_of(line_one, 4));
    pick_b[1] = pick(middle_select, q_of(line_one, 3), q_of(line_one, 2), q_of(line_one, 2), p_of(line_one, 2), q_of(line_one, 2), q_of(line_one, 4));
    pick_a[2] = pick(middle_select, p_of(line_one, 4), p_of(line_one, 3), p_of(line_one, 3), q_of(line_one, 3), p_of(line_one, 3), p_of(line_one, 5));
    pick_b[2] = pick(middle_select, q_of(line_one, 4), q_of(line_one, 3), q_of(line_one, 3), q_of(line_one, 4), p_of(line_one, 4), q_of(line_one, 5));
    pick_a[3] = pick(middle_select, p_of(line_one, 5), p_of(line_one, 4), p_of(line_one, 3), q_of(line_one, 5), p_of(line_one, 5), p_of(line_one, 6));
    pick_b[3] = pick(middle_select, q_of(line_one, 5), q_of(line_one, 4), q_of(line_one, 3), q_of(line_one, 6), p_of(line_one, 6), q_of(line_one, 6));
    partial_next = 13'(pick_a[0]) + 13'(pick_b[0]) + 13'(pick_a[1]) + 13'(pick_b[1]) + 13'(pick_a[2]) + 13'(pick_b[2]) + 13'(pick_a[3]) + 13'(pick_b[3]);
  end

  // side references, the mean of the two outermost samples of each side
  function automatic logic [9:0] side_reference(input pixel_t outer_seven, input pixel_t outer_five, input pixel_t outer_three, input pixel_t inner_seven, input pixel_t inner_five, input pixel_t inner_three, input logic [2:0] n);
    pixel_t      outer;
    pixel_t      inner;
    logic [10:0] sum;
    outer = (n == 3'd7) ? outer_seven : (n == 3'd5) ? outer_five : outer_three;
    inner = (n == 3'd7) ? inner_seven : (n == 3'd5) ? inner_five : inner_three;
    sum = 11'(outer) + 11'(inner) + 11'd1;
    return sum[10:1];
  endfunction

  // luma (9 (q0 - p0) - 3 (q1 - p1) + 8) / 16, chroma (8 (q0 - p0) - 2 (q1 - p1) + 8) / 16
  function automatic logic signed [10:0] delta_of(input logic chroma, input line_t x);
    logic signed [15:0] p0;
    logic signed [15:0] p1;
    logic signed [15:0] q0;
    logic signed [15:0] q1;
    logic signed [15:0] total;
    p0 = $signed({6'd0, p_of(x, 0)});
    p1 = $signed({6'd0, p_of(x, 1)});
    q0 = $signed({6'd0, q_of(x, 0)});
    q1 = $signed({6'd0, q_of(x, 1)});
    total = (q0 <<< 3) - (p0 <<< 3) - (q1 <<< 1) + (p1 <<< 1) + 16'sd8 + (chroma ? 16'sd0 : q0 - p0 - q1 + p1);
    return 11'(total >>> 4);
  endfunction

  line_t              line_two;
  line_t              line_two_inverted;
  form_t              form_two;
  logic [12:0]        partial_two;

  always_ff @(posedge lane_clk) begin
    line_two_inverted <= ~line_one;
    form_two <= form_one;
    partial_two <= partial_next;
  end

  // The flops have only a QN output, so alternate carry stages hold the line inverted and need no inverter.
  assign line_two = ~line_two_inverted;

  // filter stage 2: middle and side references
  logic [13:0] middle_sum;

  assign middle_sum = 14'({p_of(line_two, 0), 1'b0}) + 14'({q_of(line_two, 0), 1'b0}) + 14'(p_of(line_two, 1)) + 14'(q_of(line_two, 1)) + 14'(p_of(line_two, 2)) + 14'(q_of(line_two, 2)) + 14'(partial_two) + 14'd8;

  line_t              line_three;
  form_t              form_three;
  logic [9:0]         middle_three;
  logic [9:0]         reference_p_three;
  logic [9:0]         reference_q_three;

  always_ff @(posedge lane_clk) begin
    line_three <= line_two;
    form_three <= form_two;
    middle_three <= middle_sum[13:4];
    reference_p_three <= side_reference(p_of(line_two, 7), p_of(line_two, 5), p_of(line_two, 3), p_of(line_two, 6), p_of(line_two, 4), p_of(line_two, 2), form_two.long_p);
    reference_q_three <= side_reference(q_of(line_two, 7), q_of(line_two, 5), q_of(line_two, 3), q_of(line_two, 6), q_of(line_two, 4), q_of(line_two, 2), form_two.long_q);
  end

  // filter stage 3: blend step and base of each side
  function automatic blend_t blend_of(input logic [9:0] middle, input logic [9:0] reference, input logic [2:0] n);
    blend_t             blend;
    logic signed [15:0] d;
    d = $signed({6'd0, middle}) - $signed({6'd0, reference});
    blend.base = 11'(middle) + 11'(reference) + 11'd1;
    blend.step = ((n == 3'd3) ? (d <<< 4) : (d <<< 3)) + ((n == 3'd7) ? 16'sd0 : (d <<< 2)) + d;
    return blend;
  endfunction

  line_t              line_four;
  line_t              line_four_inverted;
  form_t              form_four;
  blend_t             blend_p_four;
  blend_t             blend_q_four;
  logic signed [10:0] delta_four;

  always_ff @(posedge lane_clk) begin
    line_four_inverted <= ~line_three;
    form_four <= form_three;
    blend_p_four <= blend_of(middle_three, reference_p_three, form_three.long_p);
    blend_q_four <= blend_of(middle_three, reference_q_three, form_three.long_q);
    delta_four <= delta_of(form_three.chroma, line_three);
  end

  assign line_four = ~line_four_inverted;

  // filter stage 4: long filter values of one side by position k, (32 base + j step) / 64 with j = (n - 1) / 2 - k
  function automatic logic [6:0][9:0] long_values(input blend_t blend, input logic [2:0] n);
    logic signed [17:0] e;
    logic signed [17:0] base;
    logic [6:0][9:0]    value;
    logic [6:0][9:0]    side;
    e = 18'(blend.step);
    base = $signed({2'b00, blend.base, 5'd0});
    for (int j = 0; j < 7; j++) begin
      logic signed [17:0] total;
      case (j)
        0: total = base - e - (e <<< 1);
        1: total = base - (e <<< 1);
        2: total = base - e;
        3: total = base;
        4: total = base + e;
        5: total = base + (e <<< 1);
        default: total = base + e + (e <<< 1);
      endcase
      value[j] = total[15:6];
    end
    side[0] = (n == 3'd7) ? value[6] : (n == 3'd5) ? value[5] : value[4];
    side[1] = (n == 3'd7) ? value[5] : (n == 3'd5) ? value[4] : value[3];
    side[2] = (n == 3'd7) ? value[4] : (n == 3'd5) ? value[3] : value[2];
    side[3] = (n == 3'd7) ? value[3] : value[2];
    side[4] = (n == 3'd7) ? value[2] : value[1];
    side[5] = value[1];
    side[6] = value[0];
    return side;
  endfunction

  logic [6:0][9:0]  long_p_next;
  logic [6:0][9:0]  long_q_next;
  logic [13:0][9:0] long_next;

  assign long_p_next = long_values(blend_p_four, form_four.long_p);
  assign long_q_next = long_values(blend_q_four, form_four.long_q);

  for (genvar k = 0; k < 7; k++) begin : g_long
    assign long_next[6 - k] = long_p_next[k];
    assign long_next[7 + k] = long_q_next[k];
  end

  // filter stage 4: multiples of tC that need an adder
  logic [8:0]  tc_four;
  logic [10:0] tc_triple;
  logic [10:0] tc_quintuple;
  multiples_t  multiples_next;

  assign tc_four = threshold.tc;
  assign tc_triple = 11'(tc_four) + 11'({tc_four, 1'b0});
  assign tc_quintuple = 11'(tc_four) + 11'({tc_four, 2'b00});
  assign multiples_next.tc = tc_four;
  assign multiples_next.three_half = 10'(tc_triple >> 1);
  assign multiples_next.five_half = 10'(tc_quintuple >> 1);
  assign multiples_next.three = tc_triple[10] ? 10'd1023 : tc_triple[9:0];

  // filter stage 4: normal filter values from the clipped delta
  logic signed [10:0] delta_clipped;
  logic signed [12:0] tc_ten;
  logic               normal_pass;
  logic [3:0][9:0]    normal_next;

  assign delta_clipped = (delta_four > $signed({2'b00, tc_four})) ? $signed({2'b00, tc_four}) : (delta_four < -$signed({2'b00, tc_four})) ? -$signed({2'b00, tc_four}) : delta_four;
  assign tc_ten = $signed({1'b0, tc_four, 3'b000}) + $signed({3'b000, tc_four, 1'b0});
  assign normal_pass = (13'(delta_four) < tc_ten) & (13'(delta_four) > -tc_ten);

  always_comb begin
    logic [10:0]        average_p;
    logic [10:0]        average_q;
    logic signed [13:0] second_p_sum;
    logic signed [13:0] second_q_sum;
    average_p = (11'(p_of(line_four, 2)) + 11'(p_of(line_four, 0)) + 11'd1) >> 1;
    average_q = (11'(q_of(line_four, 2)) + 11'(q_of(line_four, 0)) + 11'd1) >> 1;
    second_p_sum = $signed({4'd0, p_of(line_four, 1)}) + $signed({3'd0, average_p}) + 14'(delta_clipped);
    second_q_sum = $signed({4'd0, q_of(line_four, 1)}) + $signed({3'd0, average_q}) - 14'(delta_clipped);
    normal_next[0] = clip_pixel(13'(second_p_sum >>> 1));
    normal_next[1] = clip_pixel($signed({3'b000, p_of(line_four, 0)}) + 13'(delta_clipped));
    normal_next[2] = clip_pixel($signed({3'b000, q_of(line_four, 0)}) - 13'(delta_clipped));
    normal_next[3] = clip_pixel(13'(second_q_sum >>> 1));
  end

  // filter stage 4: strong filter values in the order p2 p1 p0 q0 q1 q2, luma and chroma sharing pair sums
  line_t           folded;
  logic [5:0][9:0] strong_next;

  assign folded = fold(line_four, form_four.one_sided);

  always_comb begin
    logic [10:0]      ends;
    logic [10:0]      seconds;
    logic [10:0]      outer_p;
    logic [10:0]      outer_q;
    logic [10:0]      inner_p;
    logic [10:0]      inner_q;
    logic [5:0][12:0] sum;
    logic             chroma;
    ends = 11'(p_of(folded, 0)) + 11'(q_of(folded, 0));
    seconds = 11'(p_of(folded, 1)) + 11'(q_of(folded, 1));
    outer_p = 11'(p_of(folded, 3)) + 11'(p_of(folded, 2));
    outer_q = 11'(q_of(folded, 3)) + 11'(q_of(folded, 2));
    inner_p = 11'(p_of(folded, 2)) + 11'(p_of(folded, 1));
    inner_q = 11'(q_of(folded, 2)) + 11'(q_of(folded, 1));
    chroma = form_four.chroma;
    sum[0] = 13'({outer_p, 1'b0}) + 13'(ends) + 13'(chroma ? 11'(p_of(folded, 3)) : inner_p) + 13'(chroma ? p_of(folded, 1) : 10'd0);
    sum[1] = 13'(inner_p) + 13'(ends) + 13'(chroma ? {p_of(folded, 3), 1'b0} : inner_p) + 13'(chroma ? seconds : ends);
    sum[2] = 13'(seconds) + 13'(ends) + 13'(chroma ? outer_p : inner_p) + 13'(chroma ? 11'(p_of(folded, 0)) : ends) + 13'(chroma ? q_of(folded, 2) : 10'd0);
    sum[3] = 13'(ends) + 13'(chroma ? outer_q : inner_q) + 13'(chroma ? inner_p : seconds) + 13'(chroma ? 11'(q_of(folded, 0)) : ends) + 13'(chroma ? q_of(folded, 1) : 10'd0);
    sum[4] = 13'(inner_q) + 13'(ends) + 13'(chroma ? {q_of(folded, 3), 1'b0} : inner_q) + 13'(chroma ? seconds : ends);
    sum[5] = 13'({outer_q, 1'b0}) + 13'(ends) + 13'(chroma ? 11'(q_of(folded, 3)) : inner_q) + 13'(chroma ? q_of(folded, 1) : 10'd0);
    for (int j = 0; j < 6; j++)
      strong_next[j] = 10'((sum[j] + 13'd4) >> 3);
  end

  line_t            line_five;
  logic [13:0][9:0] long_five;
  logic [5:0][9:0]  strong_five;
  logic [3:0][9:0]  normal_five;
  logic             normal_pass_five;
  multiples_t       multiples;

  always_ff @(posedge lane_clk) begin
    line_five <= line_four;
    long_five <= long_next;
    strong_five <= strong_next;
    normal_five <= normal_next;
    normal_pass_five <= normal_pass;
    multiples <= multiples_next;
  end

  // filter stage 5: clip radius at side position k, zero where the sample stays
  function automatic logic [9:0] radius_of(input select_t select, input multiples_t m, input int k);
    logic [9:0] half;
    logic [9:0] one;
    logic [9:0] two;
    half = 10'(m.tc[8:1]);
    one = 10'(m.tc);
    two = {m.tc, 1'b0};
    case (k)
      0: return ({10{select.first_three}} & m.three) | ({10{select.first_two}} & two) | ({10{select.first_one}} & one);
      1: return ({10{select.second_five_half}} & m.five_half) | ({10{select.second_two}} & two) | ({10{select.second_one}} & one) | ({10{select.second_half}} & half);
      2: return ({10{select.third_two}} & two) | ({10{select.third_one}} & one);
      3: return {10{select.fourth_three_half}} & m.three_half;
      4: return {10{select.fifth_one}} & one;
      5: return {10{select.sixth_half}} & half;
      default: return {10{select.seventh_half}} & half;
    endcase
  endfunction

  // filter stage 5: samples written at side position k
  function automatic logic written_of(input select_t select, input int k);
    case (k)
      0: return select.first_three | select.first_two | select.first_one;
      1: return select.second_five_half | select.second_two | select.second_one | select.second_half;
      2: return select.third_two | select.third_one;
      3: return select.fourth_three_half;
      4: return select.fifth_one;
      5: return select.sixth_half;
      default: return select.seventh_half;
    endcase
  endfunction

  // filter stage 5: candidate and clip around the input sample
  logic                        quiet;
  logic [LINE_PIXELS-1:0][9:0] candidate;
  logic [LINE_PIXELS-1:0][9:0] radius;
  logic [LINE_PIXELS-1:0]      written;
  line_t                       clipped;
  select_t                     select_p;
  select_t                     select_q;

  assign quiet = plan.luma_normal & ~normal_pass_five;
  assign select_p = quiet ? '0 : plan.select_p;
  assign select_q = quiet ? '0 : plan.select_q;

  assign candidate[0] = line_five[0];
  assign candidate[15] = line_five[15];
  assign radius[0] = 10'd0;
  assign radius[15] = 10'd0;
  assign written[0] = 1'b0;
  assign written[15] = 1'b0;

  for (genvar k = 0; k < 7; k++) begin : g_side
    assign radius[7 - k] = radius_of(select_p, multiples, k);
    assign radius[8 + k] = radius_of(select_q, multiples, k);
    assign written[7 - k] = written_of(select_p, k);
    assign written[8 + k] = written_of(select_q, k);
  end

  // Only the long filter reaches positions 1 to 4 and 11 to 14, so their radius alone decides.
  for (genvar x = 1; x < LINE_PIXELS - 1; x++) begin : g_candidate
    if ((x >= 6) && (x <= 9)) begin : g_inner
      assign candidate[x] = plan.long_filter ? long_five[x - 1] : plan.strong_filter ? strong_five[x - 5] : normal_five[x - 6];
    end else if ((x == 5) || (x == 10)) begin : g_middle
      assign candidate[x] = plan.long_filter ? long_five[x - 1] : strong_five[x - 5];
    end else begin : g_outer
      assign candidate[x] = long_five[x - 1];
    end
  end

  // Each bound test is the sign of one sum, so it runs beside the bound adders.
  for (genvar x = 0; x < LINE_PIXELS; x++) begin : g_clip
    logic signed [12:0] above_high;
    logic signed [12:0] below_low;

    assign above_high = $signed({3'b000, candidate[x]}) - $signed({3'b000, line_five[x]}) - $signed({3'b000, radius[x]}) - 13'sd1;
    assign below_low = $signed({3'b000, candidate[x]}) - $signed({3'b000, line_five[x]}) + $signed({3'b000, radius[x]});
    assign clipped[x] = (below_low < 0) ? line_five[x] - radius[x] : (above_high >= 0) ? line_five[x] + radius[x] : candidate[x];
  end

  // output register
  logic [1:0]             line_index;
  logic [LINE_PIXELS-1:0] line_modified;
  line_t                  line_pixels_inverted;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_index <= 2'd0;
    end else begin
      line_valid <= |loaded[7:4];
      line_index <= {loaded[6] | loaded[7], loaded[5] | loaded[7]};
    end
  end

  always_ff @(posedge lane_clk) begin
    line_pixels_inverted <= ~clipped;
    line_modified <= written;
  end

  assign line.index = line_index;
  assign line.modified = line_modified;
  assign line.pixels = ~line_pixels_inverted;

endmodule
