/* Pupuke-DBF model self-test */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "dbf_stream.h"

static int passed;
static int failed;
static int fault;

static void check(int condition, const char *name)
{
  if (condition) {
    passed++;
    printf("  pass  %s\n", name);
  } else {
    failed++;
    printf("  FAIL  %s\n", name);
  }
}

static void check_value(int actual, int expected, const char *name)
{
  char text[160];

  snprintf(text, sizeof text, "%s = %d (expected %d)", name, actual, expected);
  check(actual == expected, text);
}

/* table entries */
static void test_tables(void)
{
  int q;
  int rising = 1;

  printf("tables\n");
  check_value(dbf_beta_prime(0, 15), 0, "HEVC beta'(15)");
  check_value(dbf_beta_prime(0, 16), 6, "HEVC beta'(16)");
  check_value(dbf_beta_prime(0, 29), 20, "HEVC beta'(29)");
  check_value(dbf_beta_prime(0, 51), 64, "HEVC beta'(51)");
  check_value(dbf_beta_prime(1, 63), 88, "VVC beta'(63)");
  check_value(dbf_tc_prime(0, 17), 0, "HEVC tC'(17)");
  check_value(dbf_tc_prime(0, 18), 1, "HEVC tC'(18)");
  check_value(dbf_tc_prime(0, 27), 2, "HEVC tC'(27)");
  check_value(dbf_tc_prime(0, 53), 24, "HEVC tC'(53)");
  check_value(dbf_tc_prime(1, 17), 0, "VVC tC'(17)");
  check_value(dbf_tc_prime(1, 18), 3, "VVC tC'(18)");
  check_value(dbf_tc_prime(1, 65), 395, "VVC tC'(65)");
  check_value(dbf_beta(0, 51, 0), 256, "HEVC beta at Q 51, 10 bits");
  check_value(dbf_tc(0, 51, 2, 0), 96, "HEVC tC at Q 51 bs 2, 10 bits");
  check_value(dbf_tc(1, 63, 2, 0), 395, "VVC tC at Q 63 bs 2");
  check_value(dbf_tc(1, 40, 1, 3), 45, "VVC tC at Q 40 bs 1 offset 3");
  check_value(dbf_beta(1, 70, 0), 352, "VVC beta clips Q to 63");
  for (q = 1; q < 66; q++) {
    if (dbf_tc_prime(1, q) < dbf_tc_prime(1, q - 1) || dbf_beta_prime(1, q) < dbf_beta_prime(1, q - 1)) {
      rising = 0;
    }
    if (q < 54 && dbf_tc_prime(0, q) < dbf_tc_prime(0, q - 1)) {
      rising = 0;
    }
  }
  check(rising, "every table is non-decreasing");
}

static void flat_segment(dbf_segment_t *segment, int chroma, int vvc, int p, int q)
{
  int l;
  int x;

  memset(segment, 0, sizeof *segment);
  segment->chroma = chroma;
  segment->vvc = vvc;
  segment->enable = 1;
  for (l = 0; l < 4; l++) {
    for (x = 0; x < 16; x++) {
      segment->lines[l][x] = (uint16_t)(x < 8 ? p : q);
    }
  }
}

static dbf_field_t make_field(int bs, int length_p, int length_q, int qp)
{
  dbf_field_t field;

  field.bs = bs;
  field.length_p = length_p;
  field.length_q = length_q;
  field.qp = qp;
  return field;
}

/* compare samples 0..15 of one line against the expected values */
static void check_line(const dbf_lane_line_t *line, const int expected[16], int mask, const char *name)
{
  char text[200];
  int match = line->modified == mask;
  int x;

  for (x = 0; x < 16; x++) {
    if (line->pixels[x] != expected[x]) {
      match = 0;
    }
  }
  snprintf(text, sizeof text, "%s (mask %04x)", name, line->modified);
  check(match, text);
  if (!match) {
    printf("        got     ");
    for (x = 0; x < 16; x++) {
      printf(" %d", line->pixels[x]);
    }
    printf("\n        expected");
    for (x = 0; x < 16; x++) {
      printf(" %d", expected[x]);
    }
    printf(" mask %04x\n", mask);
  }
}

static void test_segments(void)
{
  dbf_segment_t segment;
  dbf_lane_line_t lines[4];
  int status;
  int l;

  printf("hand-worked segments\n");

  /* HEVC strong: step 500 to 520, qP 37, bs 2, so beta 144 and tC 20 */
  {
    int expected[16] = {500, 500, 500, 500, 500, 503, 505, 508, 513, 515, 518, 520, 520, 520, 520, 520};

    if (fault) {
      expected[7] = 509;
    }
    flat_segment(&segment, 0, 0, 500, 520);
    segment.field_a = make_field(2, 3, 3, 37);
    status = dbf_filter_segment(&segment, lines);
    check_value(status, 0, "HEVC strong status");
    for (l = 0; l < 4; l++) {
      check_line(&lines[l], expected, 0x07E0, "HEVC luma strong filter");
    }
  }

  /* HEVC normal: step 500 to 560 fails the step test, delta 23 clips to 20 */
  {
    int expected[16] = {500, 500, 500, 500, 500, 500, 510, 520, 540, 550, 560, 560, 560, 560, 560, 560};

    flat_segment(&segment, 0, 0, 500, 560);
    segment.field_a = make_field(2, 3, 3, 37);
    dbf_filter_segment(&segment, lines);
    check_line(&lines[2], expected, 0x03C0, "HEVC luma normal filter, two samples per side");
  }

  /* P length 0 keeps the P side */
  {
    int expected[16] = {500, 500, 500, 500, 500, 500, 500, 500, 513, 515, 518, 520, 520, 520, 520, 520};

    flat_segment(&segment, 0, 0, 500, 520);
    segment.field_a = make_field(2, 0, 3, 37);
    dbf_filter_segment(&segment, lines);
    check_line(&lines[0], expected, 0x0700, "HEVC luma strong filter with length_p 0");
  }

  /* bs 0 and enable 0 pass through */
  {
    int expected[16] = {500, 500, 500, 500, 500, 500, 500, 500, 520, 520, 520, 520, 520, 520, 520, 520};

    flat_segment(&segment, 0, 0, 500, 520);
    segment.field_a = make_field(0, 3, 3, 37);
    dbf_filter_segment(&segment, lines);
    check_line(&lines[0], expected, 0, "bs 0 leaves the segment");
    segment.field_a = make_field(2, 3, 3, 37);
    segment.enable = 0;
    dbf_filter_segment(&segment, lines);
    check_line(&lines[3], expected, 0, "enable 0 leaves the segment");
  }

  /* VVC long 7/7: step 400 to 440, qP 37, beta 144, tC 21 */
  {
    int expected[16] = {400, 402, 404, 407, 410, 413, 416, 418, 422, 424, 427, 430, 433, 436, 438, 440};

    flat_segment(&segment, 0, 1, 400, 440);
    segment.field_a = make_field(2, 7, 7, 37);
    dbf_filter_segment(&segment, lines);
    check_line(&lines[1], expected, 0x7FFE, "VVC luma long filter 7/7");
  }

  /* VVC strong with 3,2,1 tC clipping: 500 to 520 as the HEVC case, tC 21 */
  {
    int expected[16] = {500, 500, 500, 500, 500, 503, 505, 508, 513, 515, 518, 520, 520, 520, 520, 520};

    flat_segment(&segment, 0, 1, 500, 520);
    segment.field_a = make_field(2, 3, 3, 37);
    dbf_filter_segment(&segment, lines);
    check_line(&lines[0], expected, 0x07E0, "VVC luma strong filter");
  }

  /* HEVC chroma: qP 30 bs 2 gives tC 12, delta 15 clips to 12 */
  {
    int expected[16] = {0, 0, 0, 0, 500, 500, 500, 512, 528, 540, 540, 540, 0, 0, 0, 0};

    flat_segment(&segment, 1, 0, 500, 540);
    for (l = 0; l < 4; l++) {
      memset(segment.lines[l], 0, 4 * sizeof(uint16_t));
      memset(&segment.lines[l][12], 0, 4 * sizeof(uint16_t));
    }
    segment.field_a = make_field(2, 1, 1, 30);
    segment.field_b = make_field(0, 0, 0, 0);
    dbf_filter_segment(&segment, lines);
    check_line(&lines[3], expected, 0x0180, "HEVC chroma uses field_a on line 3");
    segment.field_a.bs = 1;
    dbf_filter_segment(&segment, lines);
    check_value(lines[0].modified, 0, "HEVC chroma bs 1 mask");
  }

  /* VVC chroma at a CTU top: length_p 1, only p0 and q0..q2 change; field_b bs 0 */
  {
    int expected_a[16] = {500, 500, 500, 500, 500, 500, 500, 508, 513, 515, 518, 520, 520, 520, 520, 520};
    int expected_b[16] = {500, 500, 500, 500, 500, 500, 500, 500, 520, 520, 520, 520, 520, 520, 520, 520};

    flat_segment(&segment, 1, 1, 500, 520);
    segment.field_a = make_field(2, 1, 3, 37);
    segment.field_b = make_field(0, 1, 3, 37);
    dbf_filter_segment(&segment, lines);
    check_line(&lines[0], expected_a, 0x0780, "VVC chroma one-sided long filter, line 0");
    check_line(&lines[1], expected_a, 0x0780, "VVC chroma one-sided long filter, line 1");
    check_line(&lines[2], expected_b, 0, "VVC chroma line 2 takes field_b");
  }

  /* packing round trip */
  {
    uint32_t bits[DBF_SEGMENT_WORDS];
    dbf_segment_t copy;

    flat_segment(&segment, 1, 1, 123, 987);
    segment.field_a = make_field(1, 3, 1, -5);
    segment.field_b = make_field(2, 0, 3, 63);
    segment.beta_offset_div2 = -6;
    segment.tc_offset_div2 = 5;
    segment.ladf.intervals = 5;
    segment.ladf.qp_offset[0] = -64;
    segment.ladf.qp_offset[4] = 63;
    segment.ladf.lower_bound[3] = 1023;
    segment.lines[3][15] = 1023;
    dbf_segment_pack(&segment, bits);
    dbf_segment_unpack(bits, &copy);
    check(memcmp(&copy, &segment, sizeof copy) == 0, "segment_t pack and unpack round trip");
    check(((bits[760 >> 5] >> (760 & 31)) & 1) == 1, "chroma is bit 760 of segment_t");
  }
}

static void test_rejections(void)
{
  dbf_segment_t segment;
  dbf_lane_line_t lines[4];

  printf("rejections (each prints its reason)\n");
  flat_segment(&segment, 0, 0, 500, 520);
  segment.field_a = make_field(3, 3, 3, 37);
  check(dbf_filter_segment(&segment, lines) == -1, "bs 3 is rejected");
  segment.field_a = make_field(2, 5, 3, 37);
  check(dbf_filter_segment(&segment, lines) == -1, "HEVC luma length 5 is rejected");
  segment.vvc = 1;
  check(dbf_filter_segment(&segment, lines) == 0, "VVC luma length 5 is accepted");
  segment.chroma = 1;
  check(dbf_filter_segment(&segment, lines) == -1, "VVC chroma length 5 is rejected");
  segment.chroma = 0;
  segment.ladf.intervals = 1;
  check(dbf_filter_segment(&segment, lines) == -1, "one LADF interval is rejected");
}

/* small picture: 24x136 VVC, a step at x 8 and one at y 128 */
typedef struct {
  dbf_block_t *recon;
  size_t recon_count;
  uint64_t *param;
  size_t param_count;
  size_t outside_words;
  dbf_program_t program;
} stream_t;

static uint32_t word(int set, dbf_field_t field0, dbf_field_t field1)
{
  return ((uint32_t)set << 30) | (dbf_field_pack(&field1) << 15) | dbf_field_pack(&field0);
}

/* word sets of the small picture: per stripe, and for words with no edge inside the picture when outside_set >= 0 */
typedef struct {
  int facing_violation;
  int stripe_sets[4];
  int outside_set;
  int lower_edges;
} small_options_t;

static const small_options_t small_default = {0, {0, 0, 0, 0}, -1, 0};

static void small_settings(dbf_settings_t *settings)
{
  memset(settings, 0, sizeof *settings);
  settings->vvc = 1;
  settings->width8 = 3;
  settings->height8 = 17;
  settings->ls_base = 100;
}

/* whether a word of the 24x136 picture has an edge inside it and off its left and top boundary */
static int small_word_has_edge(const dbf_stripe_position_t *stripe, int index, int horizontal)
{
  int width = 24;
  int height = 136;
  int luma_x = 128 * stripe->ctu_x + 16 * stripe->stripe;
  int luma_y = 128 * stripe->ctu_y;
  int m = index - 32;
  int y;
  int f;

  if (index < 32) {
    for (f = 0; f < 2; f++) {
      y = luma_y + 16 * (index % 8) + 8 * f;
      if (!horizontal && luma_x + 8 * f > 0 && luma_x + 8 * f < width && luma_y + 4 * index < height) {
        return 1;
      }
      if (horizontal && y > 0 && y < height && luma_x + 4 * (index / 8) < width) {
        return 1;
      }
    }
    return 0;
  }
  if (!horizontal) {
    return luma_x / 2 > 0 && luma_x / 2 < width / 2 && luma_y / 2 + 4 * (m / 2) < height / 2;
  }
  y = luma_y / 2 + 8 * (m % 8);
  return y > 0 && y < height / 2 && luma_x / 2 + 4 * ((m / 8) % 2) < width / 2;
}

static uint32_t with_set(uint32_t value, int set)
{
  return (value & 0x3FFFFFFFu) | ((uint32_t)set << 30);
}

static void build_small_stream(stream_t *stream, const small_options_t *options)
{
  int facing_violation = options->facing_violation;
  dbf_settings_t settings;
  dbf_image_t image;
  dbf_stripe_position_t stripes[8];
  size_t stripe_count;
  size_t s;
  int c;
  int x;
  int y;

  memset(stream, 0, sizeof *stream);
  small_settings(&settings);
  dbf_image_alloc(&image, 3, 17);
  for (c = 0; c < 3; c++) {
    for (y = 0; y < dbf_image_height(&image, c); y++) {
      for (x = 0; x < dbf_image_width(&image, c); x++) {
        int limit_x = c == 0 ? 8 : 4;
        int limit_y = c == 0 ? 128 : 64;

        int value = 400 + (x >= limit_x ? 24 : 0) + (y >= limit_y ? 16 : 0);

        /* steps at luma rows 56 and 64 and chroma row 32, on both sides of the half boundary */
        if (options->lower_edges) {
          value += c == 0 ? (y >= 56 ? 12 : 0) + (y >= 64 ? 12 : 0) : (y >= 32 ? 10 : 0);
        }
        *dbf_image_sample(&image, c, x, y) = (uint16_t)value;
      }
    }
  }
  stream->recon_count = dbf_recon_from_image(&image, 0, NULL);
  stream->recon = malloc(stream->recon_count * sizeof *stream->recon);
  dbf_recon_from_image(&image, 0, stream->recon);
  dbf_image_free(&image);

  /* words: luma vertical x 8 and horizontal y 128 at bs 2, chroma likewise, and the half boundary's rows on request */
  stripe_count = dbf_stripe_order(3, 17, stripes);
  stream->param_count = 64 * stripe_count;
  stream->param = calloc(stream->param_count, sizeof *stream->param);
  for (s = 0; s < stripe_count; s++) {
    int i;

    for (i = 0; i < 64; i++) {
      dbf_field_t off = make_field(0, 3, 3, 37);
      dbf_field_t on = make_field(2, 3, 3, 37);
      dbf_field_t chroma_off = make_field(0, 1, 1, 37);
      dbf_field_t chroma_top = make_field(2, 1, 3, 37);
      dbf_field_t chroma_on = make_field(2, 1, 1, 37);
      uint32_t vertical;
      uint32_t horizontal;

      if (i < 32) {
        vertical = word(0, off, on);
        horizontal = word(0, off, off);
        if (stripes[s].ctu_y == 1 && i % 8 == 0) {
          horizontal = word(0, on, off);
        }
        if (facing_violation && stripes[s].ctu_y == 0 && i == 0) {
          vertical = stripes[s].stripe == 0 ? word(0, off, make_field(2, 3, 7, 37)) : word(0, on, off);
        }
        if (options->lower_edges && stripes[s].ctu_y == 0 && i % 8 == 3) {
          horizontal = word(0, off, on);
        }
        if (options->lower_edges && stripes[s].ctu_y == 0 && i % 8 == 4) {
          horizontal = word(0, on, off);
        }
      } else {
        vertical = word(0, chroma_off, chroma_off);
        horizontal = word(0, chroma_off, chroma_off);
        if (stripes[s].ctu_y == 1 && (i - 32) % 8 == 0) {
          horizontal = word(0, chroma_top, chroma_top);
        }
        if (options->lower_edges && stripes[s].ctu_y == 0 && (i - 32) % 8 == 4) {
          horizontal = word(0, chroma_on, chroma_on);
        }
      }

      /* sets by stripe, and for words that the picture ignores */
      vertical = with_set(vertical, options->stripe_sets[s]);
      horizontal = with_set(horizontal, options->stripe_sets[s]);
      if (options->outside_set >= 0 && !small_word_has_edge(&stripes[s], i, 0)) {
        vertical = with_set(vertical, options->outside_set);
        stream->outside_words++;
      }
      if (options->outside_set >= 0 && !small_word_has_edge(&stripes[s], i, 1)) {
        horizontal = with_set(horizontal, options->outside_set);
        stream->outside_words++;
      }
      stream->param[64 * s + (size_t)i] = ((uint64_t)horizontal << 32) | vertical;
    }
  }

  /* ring: set 0 and its lower half's set 4, then release everything */
  dbf_program_settings(&stream->program, &settings);
  dbf_program_commit(&stream->program, 0);
  dbf_program_commit(&stream->program, 4);
  dbf_program_add(&stream->program, DBF_OP_WAIT_COMMIT, 0);
  dbf_program_add(&stream->program, DBF_OP_RELEASE_RECON, (uint32_t)stream->recon_count);
  dbf_program_add(&stream->program, DBF_OP_RELEASE_PARAM, (uint32_t)stream->param_count);
  dbf_program_add(&stream->program, DBF_OP_END, 0);
}

static void free_stream(stream_t *stream)
{
  free(stream->recon);
  free(stream->param);
  dbf_program_free(&stream->program);
}

static int run_stream(const stream_t *stream, int allow_tag_errors, dbf_run_output_t *output)
{
  dbf_run_input_t input;

  input.ring = stream->program.words;
  input.ring_count = stream->program.count;
  input.recon = stream->recon;
  input.recon_count = stream->recon_count;
  input.param = stream->param;
  input.param_count = stream->param_count;
  input.allow_tag_errors = allow_tag_errors;
  input.edge_order = 0;
  return dbf_run(&input, output);
}

static void test_picture(void)
{
  stream_t stream;
  dbf_run_output_t output;
  dbf_run_output_t tolerant;
  dbf_segment_t segment;
  dbf_lane_line_t lines[4];
  size_t i;
  size_t above = 0;
  int status;
  int order_ok = 1;

  printf("picture level, 24x136 VVC\n");
  build_small_stream(&stream, &small_default);
  status = run_stream(&stream, 0, &output);
  check_value(status, 0, "run status");
  check_value((int)output.filt_count, (int)stream.recon_count, "every block leaves once");
  check_value((int)output.lswr_count, 12, "line-store writes, 4 per half-stripe");
  check_value((int)output.lswr[5].address, 105, "line-store address of half-stripe 1, luma column 1");
  check_value(output.filt[0].tag, 0x1000, "first block carries picture_start");
  check_value(output.filt[output.filt_count - 1].tag >> 14, 1, "last block carries picture_end");
  for (i = 0; i < output.filt_count; i++) {
    if (output.filt[i].tag & 0x2000) {
      above++;
    }
  }
  check_value((int)above, 12, "above blocks, 4 per half-stripe in the second CTU row");

  /* half-stripe 0 of CTU row 0: luma rows 0..30 in pairs, then Cb 0..14, then Cr */
  for (i = 0; i < 62; i++) {
    uint16_t expected = (uint16_t)(((i / 2) << 2) | ((i % 2) << 7));

    if ((output.filt[i].tag & 0x0FFF) != expected) {
      order_ok = 0;
    }
  }
  if ((output.filt[62].tag & 0x0FFF) != 0x0001 || (output.filt[77].tag & 0x0FFF) != 0x0002) {
    order_ok = 0;
  }
  check(order_ok, "half-stripe order of the first half-stripe");

  /* luma column 1 of row 0 holds p3..p0 of the x 8 edge */
  flat_segment(&segment, 0, 1, 400, 424);
  segment.field_a = make_field(2, 3, 3, 37);
  dbf_filter_segment(&segment, lines);
  {
    int x;
    int match = 1;

    for (x = 0; x < 4; x++) {
      if (output.filt[1].pixels[x] != lines[0].pixels[4 + x] || output.filt[1].pixels[12 + x] != lines[3].pixels[4 + x]) {
        match = 0;
      }
    }
    check(match, "picture samples match the segment filter");
  }

  /* tag error tolerated only on request */
  stream.recon[40].tag ^= 0x0080;
  check(run_stream(&stream, 0, &tolerant) == -1, "mispositioned recon tag is rejected");
  status = run_stream(&stream, 1, &tolerant);
  check(status == 0 && tolerant.tag_errors == 1, "tolerant run counts one tag error");
  check(status == 0 && tolerant.filt_count == output.filt_count && memcmp(tolerant.filt, output.filt, output.filt_count * sizeof *output.filt) == 0, "tag error leaves the outputs unchanged");
  dbf_run_free(&tolerant);
  stream.recon[40].tag ^= 0x0080;

  /* out-of-order blocks */
  {
    dbf_block_t swap = stream.recon[3];

    stream.recon[3] = stream.recon[4];
    stream.recon[4] = swap;
    check(run_stream(&stream, 0, &tolerant) == -1, "out-of-order recon blocks are rejected");
    stream.recon[4] = stream.recon[3];
    stream.recon[3] = swap;
  }
  dbf_run_free(&output);
  free_stream(&stream);

  /* length 7 facing a bs 2 edge 8 samples on */
  {
    small_options_t facing = small_default;

    facing.facing_violation = 1;
    build_small_stream(&stream, &facing);
  }
  check(run_stream(&stream, 0, &output) == -1, "length_q 7 facing a bs 2 edge is rejected");
  free_stream(&stream);

  /* ring program that never releases the param stream */
  build_small_stream(&stream, &small_default);
  stream.program.words[stream.program.count - 2] = ((uint32_t)DBF_OP_RELEASE_PARAM << 24) | 64;
  check(run_stream(&stream, 0, &output) == -1, "ring program that releases too little is rejected");
  free_stream(&stream);
}

/* settings ring programs on the small picture; set 0 gives the picture, words name set 1, which is set 5 in the lower half */
typedef struct {
  dbf_settings_t picture;
  dbf_settings_t moved;
  dbf_settings_t old;
  dbf_settings_t fresh;
  dbf_settings_t other;
} settings_fixture_t;

static void program_op(stream_t *stream, int op, size_t count)
{
  dbf_program_add(&stream->program, op, (uint32_t)count);
}

static void program_set(stream_t *stream, const dbf_settings_t *settings, int set)
{
  dbf_program_settings(&stream->program, settings);
  dbf_program_commit(&stream->program, set);
}

/* Start a program: picture set 0 and sets 1 and 5 committed, then recon released whole and param to count */
static void program_start(stream_t *stream, const settings_fixture_t *fixture, size_t param_count)
{
  dbf_program_free(&stream->program);
  program_set(stream, &fixture->picture, 0);
  program_set(stream, &fixture->old, 1);
  program_set(stream, &fixture->old, 5);
  program_op(stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(stream, DBF_OP_RELEASE_RECON, stream->recon_count);
  program_op(stream, DBF_OP_RELEASE_PARAM, param_count);
}

static void program_finish(stream_t *stream)
{
  program_op(stream, DBF_OP_RELEASE_PARAM, stream->param_count);
  program_op(stream, DBF_OP_END, 0);
}

/* Commit set 1 again with param released to count and waited to waited, then release the rest */
static void program_change(stream_t *stream, const settings_fixture_t *fixture, size_t count, size_t waited)
{
  program_start(stream, fixture, count);
  if (waited > 0) {
    program_op(stream, DBF_OP_WAIT_PARAM, waited);
  }
  program_set(stream, &fixture->fresh, 1);
  program_op(stream, DBF_OP_WAIT_COMMIT, 0);
  program_finish(stream);
}

/* Commit set 1 first inside stripe 0, at transfer 32, and again once count transfers are released and taken */
static void program_late_first(stream_t *stream, const settings_fixture_t *fixture, size_t count)
{
  dbf_program_free(&stream->program);
  program_set(stream, &fixture->picture, 0);
  program_op(stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(stream, DBF_OP_RELEASE_RECON, stream->recon_count);
  program_op(stream, DBF_OP_RELEASE_PARAM, 32);
  program_set(stream, &fixture->old, 1);
  program_set(stream, &fixture->old, 5);
  program_op(stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(stream, DBF_OP_RELEASE_PARAM, count);
  program_op(stream, DBF_OP_WAIT_PARAM, count);
  program_set(stream, &fixture->fresh, 1);
  program_op(stream, DBF_OP_WAIT_COMMIT, 0);
  program_finish(stream);
}

/* Commit the picture's set 0 again after every release, with or without a wait for its start block */
static void program_picture_change(stream_t *stream, const settings_fixture_t *fixture, int wait_recon)
{
  program_start(stream, fixture, stream->param_count);
  program_op(stream, DBF_OP_WAIT_PARAM, stream->param_count);
  if (wait_recon) {
    program_op(stream, DBF_OP_WAIT_RECON, 1);
  }
  program_set(stream, &fixture->moved, 0);
  program_op(stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(stream, DBF_OP_END, 0);
}

/* run a stream that must pass; returns the status and keeps the output */
static int run_passing(const stream_t *stream, dbf_run_output_t *output, const char *name)
{
  int status = run_stream(stream, 0, output);

  check(status == 0, name);
  if (status != 0) {
    printf("        rejected: %s\n", dbf_last_error());
  }
  return status;
}

/* run a stream that must fail for the given reason, and print the model's message */
static void check_rejected(const stream_t *stream, const char *reason, const char *name)
{
  dbf_run_output_t output;
  int status = run_stream(stream, 0, &output);

  check(status == -1 && strstr(dbf_last_error(), reason) != NULL, name);
  if (status == 0) {
    printf("        accepted\n");
    dbf_run_free(&output);
  } else {
    printf("        rejected: %s\n", dbf_last_error());
  }
}

static int same_output(const dbf_run_output_t *a, const dbf_run_output_t *b)
{
  return a->filt_count == b->filt_count && memcmp(a->filt, b->filt, a->filt_count * sizeof *a->filt) == 0 && a->lswr_count == b->lswr_count && memcmp(a->lswr, b->lswr, a->lswr_count * sizeof *a->lswr) == 0;
}

static void test_settings(void)
{
  settings_fixture_t fixture;
  small_options_t options = small_default;
  stream_t stream;
  stream_t reference;
  dbf_run_output_t all_old;
  dbf_run_output_t by_row;
  dbf_run_output_t by_stripe;
  dbf_run_output_t output;
  int i;

  printf("settings sets, 24x136 VVC, stripes of 64 transfers\n");
  dbf_set_quiet(1);
  small_settings(&fixture.picture);
  fixture.moved = fixture.picture;
  fixture.moved.ls_base = 200;
  fixture.old = fixture.picture;
  fixture.fresh = fixture.picture;
  fixture.fresh.deblock_disable = 1;
  fixture.other = fixture.picture;
  fixture.other.tc_offset_div2[0] = 6;
  for (i = 0; i < 4; i++) {
    options.stripe_sets[i] = 1;
  }
  build_small_stream(&stream, &options);

  /* every stripe on the old contents */
  program_start(&stream, &fixture, stream.param_count);
  program_op(&stream, DBF_OP_END, 0);
  run_passing(&stream, &all_old, "every stripe on set 1");

  /* references: stripes 2 and 3, or stripe 3 alone, on a set of their own */
  options.stripe_sets[2] = 2;
  options.stripe_sets[3] = 2;
  build_small_stream(&reference, &options);
  program_start(&reference, &fixture, 0);
  program_set(&reference, &fixture.fresh, 2);
  program_op(&reference, DBF_OP_WAIT_COMMIT, 0);
  program_finish(&reference);
  run_passing(&reference, &by_row, "reference with CTU row 1 on set 2");
  free_stream(&reference);
  options.stripe_sets[2] = 1;
  build_small_stream(&reference, &options);
  program_start(&reference, &fixture, 0);
  program_set(&reference, &fixture.fresh, 2);
  program_op(&reference, DBF_OP_WAIT_COMMIT, 0);
  program_finish(&reference);
  run_passing(&reference, &by_stripe, "reference with stripe 3 on set 2");
  free_stream(&reference);
  check(!same_output(&all_old, &by_row) && !same_output(&by_row, &by_stripe), "the new contents change the outputs");

  /* set 1 committed again between the CTU rows */
  program_change(&stream, &fixture, 128, 128);
  if (run_passing(&stream, &output, "set 1 committed again after stripes 0 and 1 are taken") == 0) {
    check(same_output(&output, &by_row), "stripes 2 and 3 take the new contents");
    dbf_run_free(&output);
  }

  /* committed again inside stripe 2: its rest keeps the old contents */
  program_change(&stream, &fixture, 160, 160);
  if (run_passing(&stream, &output, "set 1 committed again after transfer 160, inside stripe 2") == 0) {
    check(same_output(&output, &by_stripe), "stripe 2 keeps the contents of its first transfer, stripe 3 takes the new");
    dbf_run_free(&output);
  }

  /* unchanged contents need no wait */
  program_start(&stream, &fixture, 96);
  program_set(&stream, &fixture.old, 1);
  program_op(&stream, DBF_OP_RELEASE_PARAM, stream.param_count);
  program_set(&stream, &fixture.picture, 0);
  program_op(&stream, DBF_OP_END, 0);
  if (run_passing(&stream, &output, "unchanged commits inside stripe 1 and after the last release, with no wait") == 0) {
    check_value((int)output.unchanged_commits, 2, "unchanged commits");
    check(same_output(&output, &all_old), "unchanged commits leave the outputs");
    dbf_run_free(&output);
  }

  /* rule a: the stripe after a commit waits for commit_busy */
  program_start(&stream, &fixture, 128);
  program_op(&stream, DBF_OP_WAIT_PARAM, 128);
  program_set(&stream, &fixture.fresh, 1);
  program_finish(&stream);
  check_rejected(&stream, "is released before commit_busy returned to 0", "stripe 2 released before commit_busy returned to 0 is rejected");

  /* rule b: a wait, then one more stripe, between two changes of a set */
  program_start(&stream, &fixture, 128);
  program_op(&stream, DBF_OP_WAIT_PARAM, 128);
  program_set(&stream, &fixture.fresh, 1);
  program_set(&stream, &fixture.other, 1);
  program_op(&stream, DBF_OP_WAIT_COMMIT, 0);
  program_finish(&stream);
  check_rejected(&stream, "before commit_busy has returned to 0 after its commit", "two changes of set 1 with no wait between are rejected");
  program_change(&stream, &fixture, 32, 32);
  check_rejected(&stream, "one more stripe after commit_busy returned to 0", "a change with stripe 0 released in part is rejected");
  program_change(&stream, &fixture, 64, 64);
  if (run_passing(&stream, &output, "a change with stripe 0 released whole passes") == 0) {
    dbf_run_free(&output);
  }

  /* rule b: a wait inside stripe 0 needs stripe 1 released whole */
  program_late_first(&stream, &fixture, 96);
  check_rejected(&stream, "needs 128", "a change after a wait at transfer 32 with 96 released is rejected");
  program_late_first(&stream, &fixture, 128);
  if (run_passing(&stream, &output, "the same change with 128 released passes") == 0) {
    dbf_run_free(&output);
  }

  /* rule c: a released stripe that names the set has its first transfer taken */
  program_change(&stream, &fixture, 128, 0);
  check_rejected(&stream, "its first transfer may not be taken yet", "a change with stripes 0 and 1 released and no WAIT_PARAM is rejected");
  program_change(&stream, &fixture, 128, 64);
  check_rejected(&stream, "stripe from param transfer 64", "a change after WAIT_PARAM 64, short of stripe 1's first transfer, is rejected");
  program_change(&stream, &fixture, 128, 65);
  if (run_passing(&stream, &output, "the same change after WAIT_PARAM 65 passes") == 0) {
    check(same_output(&output, &by_row), "stripes 2 and 3 take the new contents");
    dbf_run_free(&output);
  }

  /* picture start block taken before its set changes */
  program_picture_change(&stream, &fixture, 0);
  check_rejected(&stream, "picture start block 0", "a change of the picture's set before its start block is taken is rejected");
  program_picture_change(&stream, &fixture, 1);
  if (run_passing(&stream, &output, "the same change after WAIT_RECON 1 passes") == 0) {
    check(same_output(&output, &all_old), "the picture keeps the set it started with");
    dbf_run_free(&output);
  }
  free_stream(&stream);

  /* words with no edge in the picture name set 3, which is never committed */
  options.stripe_sets[2] = 1;
  options.stripe_sets[3] = 1;
  options.outside_set = 3;
  build_small_stream(&stream, &options);
  program_start(&stream, &fixture, stream.param_count);
  program_op(&stream, DBF_OP_END, 0);
  printf("        %zu of %zu words have no edge in the picture\n", stream.outside_words, 2 * stream.param_count);
  check(stream.outside_words > 0, "some words lie outside the picture");
  if (run_passing(&stream, &output, "words with no edge that name a set never committed are ignored") == 0) {
    check(same_output(&output, &all_old), "ignored words leave the outputs");
    dbf_run_free(&output);
  }
  stream.param[0] = with_set((uint32_t)stream.param[0], 3) | (stream.param[0] & 0xFFFFFFFF00000000ull);
  check_rejected(&stream, "which is never committed", "a word with an edge that names a set never committed is rejected");
  free_stream(&stream);

  dbf_run_free(&all_old);
  dbf_run_free(&by_row);
  dbf_run_free(&by_stripe);
  dbf_set_quiet(0);
}

/* Commit each given set, wait, then release both streams whole */
static void program_sets(stream_t *stream, const dbf_settings_t *sets[DBF_SETS])
{
  int set;

  dbf_program_free(&stream->program);
  for (set = 0; set < DBF_SETS; set++) {
    if (sets[set]) {
      program_set(stream, sets[set], set);
    }
  }
  program_op(stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(stream, DBF_OP_RELEASE_RECON, stream->recon_count);
  program_op(stream, DBF_OP_RELEASE_PARAM, stream->param_count);
  program_op(stream, DBF_OP_END, 0);
}

/* Set bs 0 in both fields of every word of one half of the CTU row, in the stripes of the mask */
static void clear_half(stream_t *reference, int lower, unsigned stripes)
{
  size_t t;

  for (t = 0; t < reference->param_count; t++) {
    int i = (int)(t % 64);
    uint32_t words[2] = {(uint32_t)reference->param[t], (uint32_t)(reference->param[t] >> 32)};
    int d;

    if (!((stripes >> (t / 64)) & 1)) {
      continue;
    }
    for (d = 0; d < 2; d++) {
      int in_lower = d ? i % 8 >= 4 : i % 32 >= 16;

      if (in_lower == lower) {
        words[d] &= ~(3u | (3u << 15));
      }
    }
    reference->param[t] = ((uint64_t)words[1] << 32) | words[0];
  }
}

static void test_set_numbers(void)
{
  small_options_t options = small_default;
  dbf_settings_t picture;
  dbf_settings_t disabled;
  dbf_settings_t moved;
  dbf_settings_t plain;
  dbf_settings_t adaptive;
  dbf_settings_t other_table;
  const dbf_settings_t *sets[DBF_SETS];
  stream_t stream;
  stream_t reference;
  dbf_run_output_t all_on;
  dbf_run_output_t expected;
  dbf_run_output_t output;
  int lower;

  printf("set numbers by half of the CTU row, 24x136 VVC\n");
  dbf_set_quiet(1);
  small_settings(&picture);
  disabled = picture;
  disabled.deblock_disable = 1;
  options.lower_edges = 1;
  build_small_stream(&stream, &options);
  memset(sets, 0, sizeof sets);
  sets[0] = &picture;
  sets[4] = &picture;
  program_sets(&stream, sets);
  run_passing(&stream, &all_on, "sets 0 and 4 with the same slice fields");

  /* each half takes its own number: deblocking off in one half equals bs 0 in that half's words */
  for (lower = 0; lower < 2; lower++) {
    char name[120];

    build_small_stream(&reference, &options);
    clear_half(&reference, lower, 0xF);
    program_sets(&reference, sets);
    snprintf(name, sizeof name, "reference with bs 0 in every word of the %s half", lower ? "lower" : "upper");
    run_passing(&reference, &expected, name);
    free_stream(&reference);
    sets[lower ? 4 : 0] = &disabled;
    program_sets(&stream, sets);
    snprintf(name, sizeof name, "deblocking disabled in set %d", lower ? 4 : 0);
    if (run_passing(&stream, &output, name) == 0) {
      snprintf(name, sizeof name, "set %d covers exactly the %s-half words (i mod 32 %s 16 vertical, i mod 8 %s 4 horizontal)", lower ? 4 : 0, lower ? "lower" : "upper", lower ? ">=" : "<", lower ? ">=" : "<");
      check(same_output(&output, &expected), name);
      check(!same_output(&output, &all_on), "and that half's edges change samples");
      dbf_run_free(&output);
    }
    dbf_run_free(&expected);
    sets[lower ? 4 : 0] = &picture;
  }

  /* a lower-half word with edges that names a set never committed */
  sets[4] = NULL;
  program_sets(&stream, sets);
  check_rejected(&stream, "names set 4, which is never committed", "lower-half words name set 4, and a program without it is rejected");
  sets[4] = &picture;

  /* COMMIT takes the set number from bits 2:0 */
  dbf_program_free(&stream.program);
  program_set(&stream, &picture, 0);
  dbf_program_settings(&stream.program, &picture);
  dbf_program_write(&stream.program, DBF_REG_COMMIT, 0xFC);
  program_op(&stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(&stream, DBF_OP_RELEASE_RECON, stream.recon_count);
  program_op(&stream, DBF_OP_RELEASE_PARAM, stream.param_count);
  program_op(&stream, DBF_OP_END, 0);
  if (run_passing(&stream, &output, "a write of fc to COMMIT commits set 4") == 0) {
    check(same_output(&output, &all_on), "and gives the outputs of a commit of set 4");
    dbf_run_free(&output);
  }
  dbf_program_free(&stream.program);
  program_set(&stream, &picture, 0);
  dbf_program_add(&stream.program, DBF_OP_COMMIT, 8u << 16);
  program_op(&stream, DBF_OP_END, 0);
  check_rejected(&stream, "commits set 8", "a commit of set 8 is rejected");

  /* sets 4 to 7 compare their slice fields only */
  moved = picture;
  moved.ls_base = 200;
  moved.vvc = 0;
  moved.ladf.intervals = 2;
  moved.ladf.qp_offset[1] = 5;
  moved.ladf.lower_bound[0] = 300;
  dbf_program_free(&stream.program);
  program_set(&stream, &picture, 0);
  program_set(&stream, &picture, 4);
  program_op(&stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(&stream, DBF_OP_RELEASE_RECON, stream.recon_count);
  program_op(&stream, DBF_OP_RELEASE_PARAM, 96);
  program_set(&stream, &moved, 4);
  program_op(&stream, DBF_OP_RELEASE_PARAM, stream.param_count);
  program_op(&stream, DBF_OP_END, 0);
  if (run_passing(&stream, &output, "set 4 committed inside stripe 1 with other picture fields and no wait") == 0) {
    check_value((int)output.unchanged_commits, 1, "unchanged commits");
    check(same_output(&output, &all_on), "the commit leaves the outputs");
    dbf_run_free(&output);
  }
  stream.program.words[stream.program.count - 3] = ((uint32_t)DBF_OP_COMMIT << 24) | (0u << 16);
  check_rejected(&stream, "names set 0 and is released before commit_busy returned to 0", "the same registers committed on set 0 are new contents, which stripe 2 must wait for");

  /* LADF and the standard come from the picture's set */
  plain = picture;
  adaptive = picture;
  adaptive.ladf.intervals = 2;
  adaptive.ladf.qp_offset[0] = -30;
  adaptive.ladf.qp_offset[1] = -30;
  adaptive.ladf.lower_bound[0] = 64;
  other_table = picture;
  other_table.vvc = 0;
  other_table.ladf.intervals = 3;
  other_table.ladf.qp_offset[0] = 9;
  other_table.ladf.qp_offset[1] = 9;
  other_table.ladf.qp_offset[2] = 9;
  other_table.ladf.lower_bound[0] = 100;
  other_table.ladf.lower_bound[1] = 500;
  free_stream(&stream);
  options = small_default;
  options.stripe_sets[0] = 1;
  options.stripe_sets[1] = 1;
  options.stripe_sets[2] = 1;
  options.stripe_sets[3] = 1;
  build_small_stream(&stream, &options);
  memset(sets, 0, sizeof sets);
  sets[0] = &plain;
  sets[1] = &plain;
  sets[5] = &plain;
  program_sets(&stream, sets);
  dbf_run_free(&all_on);
  run_passing(&stream, &all_on, "no LADF table in any set");
  sets[1] = &adaptive;
  sets[5] = &adaptive;
  program_sets(&stream, sets);
  if (run_passing(&stream, &output, "LADF table in the words' sets 1 and 5 only") == 0) {
    check(same_output(&output, &all_on), "the words' sets give no LADF offset");
    dbf_run_free(&output);
  }
  sets[0] = &adaptive;
  sets[1] = &plain;
  sets[5] = &plain;
  program_sets(&stream, sets);
  if (run_passing(&stream, &expected, "LADF table in the picture's set 0 only") == 0) {
    check(!same_output(&expected, &all_on), "the picture's LADF offset changes the outputs");
    sets[1] = &other_table;
    sets[5] = &other_table;
    program_sets(&stream, sets);
    if (run_passing(&stream, &output, "the words' sets with HEVC and another LADF table") == 0) {
      check(same_output(&output, &expected), "every luma edge takes the standard and LADF table of the picture's set");
      dbf_run_free(&output);
    }
    dbf_run_free(&expected);
  }
  free_stream(&stream);
  dbf_run_free(&all_on);
  dbf_set_quiet(0);
}

/* Rules a to c on set 5, which the lower half of stripes 0 and 1 names */
static void test_lower_rules(void)
{
  small_options_t options = small_default;
  settings_fixture_t fixture;
  stream_t stream;
  stream_t reference;
  dbf_run_output_t all_old;
  dbf_run_output_t expected;
  dbf_run_output_t output;
  int i;

  printf("software rules on set 5, lower half of the CTU row\n");
  dbf_set_quiet(1);
  small_settings(&fixture.picture);
  fixture.old = fixture.picture;
  fixture.fresh = fixture.picture;
  fixture.fresh.deblock_disable = 1;
  fixture.other = fixture.picture;
  fixture.other.tc_offset_div2[0] = 6;
  fixture.moved = fixture.picture;
  options.lower_edges = 1;
  for (i = 0; i < 4; i++) {
    options.stripe_sets[i] = 1;
  }
  build_small_stream(&stream, &options);
  program_start(&stream, &fixture, stream.param_count);
  program_op(&stream, DBF_OP_END, 0);
  run_passing(&stream, &all_old, "every stripe on sets 1 and 5");
  build_small_stream(&reference, &options);
  clear_half(&reference, 1, 0x2);
  program_start(&reference, &fixture, reference.param_count);
  program_op(&reference, DBF_OP_END, 0);
  run_passing(&reference, &expected, "reference with bs 0 in the lower-half words of stripe 1");
  free_stream(&reference);

  /* set 5 changed between stripes 0 and 1 */
  program_start(&stream, &fixture, 64);
  program_op(&stream, DBF_OP_WAIT_PARAM, 1);
  program_set(&stream, &fixture.fresh, 5);
  program_op(&stream, DBF_OP_WAIT_COMMIT, 0);
  program_finish(&stream);
  if (run_passing(&stream, &output, "set 5 committed again once stripe 0's first transfer is taken") == 0) {
    check(same_output(&output, &expected), "stripe 1's lower half takes the new contents, stripe 0 keeps the old");
    check(!same_output(&output, &all_old), "the new contents change the outputs");
    dbf_run_free(&output);
  }

  /* rule a */
  program_start(&stream, &fixture, 64);
  program_op(&stream, DBF_OP_WAIT_PARAM, 1);
  program_set(&stream, &fixture.fresh, 5);
  program_finish(&stream);
  check_rejected(&stream, "is released before commit_busy returned to 0", "stripe 1 released before commit_busy returned to 0 for set 5 is rejected");

  /* rule b */
  program_start(&stream, &fixture, 64);
  program_op(&stream, DBF_OP_WAIT_PARAM, 1);
  program_set(&stream, &fixture.fresh, 5);
  program_op(&stream, DBF_OP_WAIT_COMMIT, 0);
  program_op(&stream, DBF_OP_RELEASE_PARAM, 96);
  program_op(&stream, DBF_OP_WAIT_PARAM, 65);
  program_set(&stream, &fixture.other, 5);
  program_op(&stream, DBF_OP_WAIT_COMMIT, 0);
  program_finish(&stream);
  check_rejected(&stream, "one more stripe after commit_busy returned to 0", "set 5 changed again with stripe 1 released in part is rejected");

  /* rule c */
  program_start(&stream, &fixture, 64);
  program_set(&stream, &fixture.fresh, 5);
  program_op(&stream, DBF_OP_WAIT_COMMIT, 0);
  program_finish(&stream);
  check_rejected(&stream, "its first transfer may not be taken yet", "set 5 changed before stripe 0's first transfer is taken is rejected");

  free_stream(&stream);
  dbf_run_free(&all_old);
  dbf_run_free(&expected);
  dbf_set_quiet(0);
}

int main(int argc, char **argv)
{
  setvbuf(stdout, NULL, _IOLBF, 0);
  if (argc > 1 && strcmp(argv[1], "--fault") == 0) {
    fault = 1;
    printf("fault injected: one expected sample is wrong\n");
  }
  test_tables();
  test_segments();
  test_rejections();
  test_picture();
  test_settings();
  test_set_numbers();
  test_lower_rules();
  printf("selftest: %d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
