// Pupuke-DBF shared definitions
package dbf_pkg;

  // sizing
  parameter int LANES = 4;
  localparam int READ_TO_WRITE_CYCLES = 13;

  // pixels and blocks
  localparam int PIXEL_BITS = 10;
  localparam int BLOCK_PIXELS = 16;
  localparam int BLOCK_BITS = PIXEL_BITS * BLOCK_PIXELS;

  // pixel banks
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 64;
  localparam int BANK_ADDR_BITS = 6;
  localparam int BANK_DATA_BITS = 256;
  localparam int SLOTS = 5;
  localparam int SLOT_WORDS = 12;
  localparam int ABOVE_BASE_WORD = SLOTS * SLOT_WORDS;

  // parameter macros
  localparam int PARAM_WORDS = 256;
  localparam int PARAM_ADDR_BITS = 8;
  localparam int PARAM_WORDS_PER_STRIPE = 64;

  // windows and segments
  localparam int WINDOW_BLOCKS = 6;
  localparam int LINE_PIXELS = 16;

  // settings sets
  localparam int SETS = 8;
  localparam int SET_BITS = 3;
  localparam int SET_ID_BITS = 2;
  localparam int PICTURE_SETS = 4;
  localparam int COPIES = 2 * SETS;
  localparam int COPY_BITS = SET_BITS + 1;

  // register ring
  localparam logic [7:0] RING_NODE_ADDRESS = 8'h5D;
  localparam int RING_REGISTERS = 32;

  // line store
  localparam int LS_ADDR_BITS = 18;

  // components
  localparam logic [1:0] COMP_Y = 2'd0;
  localparam logic [1:0] COMP_CB = 2'd1;
  localparam logic [1:0] COMP_CR = 2'd2;

  // recon_tag layout
  typedef struct packed {
    logic [SET_ID_BITS-1:0] set_id;
    logic       reserved;
    logic       picture_start;
    logic [2:0] stripe;
    logic [1:0] column;
    logic [4:0] row;
    logic [1:0] component;
  } recon_tag_t;

  // filt_tag layout
  typedef struct packed {
    logic       reserved;
    logic       picture_end;
    logic       above;
    logic       picture_start;
    logic [2:0] stripe;
    logic [1:0] column;
    logic [4:0] row;
    logic [1:0] component;
  } filt_tag_t;

  // edge parameter field, one per segment or chroma line pair
  typedef struct packed {
    logic signed [6:0] qp;
    logic [2:0] length_q;
    logic [2:0] length_p;
    logic [1:0] bs;
  } param_field_t;

  // parameter word as stored in a parameter macro
  typedef struct packed {
    logic [SET_ID_BITS-1:0] set_id;
    param_field_t field1;
    param_field_t field0;
  } param_word_t;

  // one param_ transfer
  typedef struct packed {
    param_word_t horizontal;
    param_word_t vertical;
  } param_transfer_t;

  // VVC luma-adaptive QP table
  typedef struct packed {
    logic [2:0] intervals;
    logic [4:0][6:0] qp_offset;
    logic [3:0][9:0] lower_bound;
  } ladf_t;

  // one settings set
  typedef struct packed {
    logic vvc;
    logic deblock_disable;
    logic [2:0][4:0] beta_offset_div2;
    logic [2:0][4:0] tc_offset_div2;
    ladf_t ladf;
    logic [10:0] width8;
    logic [10:0] height8;
    logic [LS_ADDR_BITS-1:0] ls_base;
  } settings_t;

  localparam int SETTINGS_BITS = $bits(settings_t);

  // slice fields, held in two copies per set
  typedef struct packed {
    logic deblock_disable;
    logic [2:0][4:0] beta_offset_div2;
    logic [2:0][4:0] tc_offset_div2;
  } slice_settings_t;

  localparam int SLICE_BITS = $bits(slice_settings_t);

  // picture fields, latched at a picture start
  typedef struct packed {
    logic vvc;
    ladf_t ladf;
    logic [10:0] width8;
    logic [10:0] height8;
    logic [LS_ADDR_BITS-1:0] ls_base;
  } picture_t;

  localparam int PICTURE_BITS = $bits(picture_t);

  function automatic slice_settings_t slice_fields(settings_t settings);
    slice_settings_t slice;
    slice.deblock_disable = settings.deblock_disable;
    slice.beta_offset_div2 = settings.beta_offset_div2;
    slice.tc_offset_div2 = settings.tc_offset_div2;
    return slice;
  endfunction

  function automatic picture_t picture_fields(settings_t settings);
    picture_t picture;
    picture.vvc = settings.vvc;
    picture.ladf = settings.ladf;
    picture.width8 = settings.width8;
    picture.height8 = settings.height8;
    picture.ls_base = settings.ls_base;
    return picture;
  endfunction

  // Give the set of a parameter word: the lower half of the CTU row has its own four numbers
  function automatic logic [SET_BITS-1:0] word_set(logic [31:0] word, logic lower_half);
    return {lower_half, word[31:30]};
  endfunction

  // one segment as loaded into an edge lane
  typedef struct packed {
    logic chroma;
    logic vvc;
    logic enable;
    param_field_t field_a;
    param_field_t field_b;
    logic signed [4:0] beta_offset_div2;
    logic signed [4:0] tc_offset_div2;
    ladf_t ladf;
    logic [3:0][LINE_PIXELS-1:0][PIXEL_BITS-1:0] lines;
  } segment_t;

  // one filtered line leaving an edge lane
  typedef struct packed {
    logic [1:0] index;
    logic [LINE_PIXELS-1:0] modified;
    logic [LINE_PIXELS-1:0][PIXEL_BITS-1:0] pixels;
  } lane_line_t;

endpackage
