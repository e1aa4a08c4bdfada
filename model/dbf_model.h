/* Pupuke-DBF reference model */
#ifndef DBF_MODEL_H
#define DBF_MODEL_H

#include <stddef.h>
#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* sizes */
#define DBF_PIXEL_BITS 10
#define DBF_PIXEL_MAX 1023
#define DBF_LINE_PIXELS 16
#define DBF_SEGMENT_LINES 4
#define DBF_BLOCK_PIXELS 16
#define DBF_SETS 8
#define DBF_PICTURE_SETS 4
#define DBF_CTU_SIZE 128
#define DBF_STRIPES_PER_CTU 8
#define DBF_WORDS_PER_STRIPE 64

/* packed widths of dbf_pkg::segment_t and dbf_pkg::lane_line_t */
#define DBF_SEGMENT_BITS 761
#define DBF_SEGMENT_WORDS 24
#define DBF_LANE_LINE_BITS 178
#define DBF_LANE_LINE_WORDS 6
#define DBF_LANE_LINES_WORDS 23

/* component codes */
#define DBF_COMPONENT_Y 0
#define DBF_COMPONENT_CB 1
#define DBF_COMPONENT_CR 2

/* dbf_pkg::param_field_t */
typedef struct {
  int bs;
  int length_p;
  int length_q;
  int qp;
} dbf_field_t;

/* dbf_pkg::ladf_t */
typedef struct {
  int intervals;
  int qp_offset[5];
  int lower_bound[4];
} dbf_ladf_t;

/*
 * dbf_pkg::segment_t. lines[l][x]: x = 0..7 are p7..p0 and x = 8..15 are
 * q0..q7 in spatial order. Chroma uses x = 4..11 and passes the rest through.
 * Luma takes field_a for all four lines. VVC chroma takes field_a for lines
 * 0 and 1 and field_b for lines 2 and 3; HEVC chroma takes field_a for all.
 */
typedef struct {
  int chroma;
  int vvc;
  int enable;
  dbf_field_t field_a;
  dbf_field_t field_b;
  int beta_offset_div2;
  int tc_offset_div2;
  dbf_ladf_t ladf;
  uint16_t lines[DBF_SEGMENT_LINES][DBF_LINE_PIXELS];
} dbf_segment_t;

/*
 * dbf_pkg::lane_line_t. Bit x of modified is 1 where the selected filter
 * writes sample x (p side i < nDp, q side j < nDq), whether or not the value
 * changes.
 */
typedef struct {
  int index;
  uint16_t modified;
  uint16_t pixels[DBF_LINE_PIXELS];
} dbf_lane_line_t;

/* segment filter, returns 0, or -1 for an illegal field */
int dbf_filter_segment(const dbf_segment_t *segment, dbf_lane_line_t lines[DBF_SEGMENT_LINES]);

/* packed forms, 32-bit words with bit 0 of word 0 the packed LSB (svBitVecVal order) */
void dbf_segment_unpack(const uint32_t bits[DBF_SEGMENT_WORDS], dbf_segment_t *segment);
void dbf_segment_pack(const dbf_segment_t *segment, uint32_t bits[DBF_SEGMENT_WORDS]);
void dbf_lane_line_pack(const dbf_lane_line_t *line, uint32_t bits[DBF_LANE_LINE_WORDS]);

/*
 * DPI entry: segment is a packed segment_t, lines receives four packed
 * lane_line_t, line l at bits [178*l +: 178] (23 words). Returns 0 or -1.
 */
int dbf_filter_segment_bits(const uint32_t *segment, uint32_t *lines);

/* standard tables, unscaled, q clipped to the table range */
int dbf_beta_prime(int vvc, int q);
int dbf_tc_prime(int vvc, int q);

/* thresholds after clipping of Q and 10-bit scaling */
int dbf_beta(int vvc, int qp, int beta_offset_div2);
int dbf_tc(int vvc, int qp, int bs, int tc_offset_div2);

/* VVC luma-adaptive QP offset for a luma level */
int dbf_ladf_offset(const dbf_ladf_t *ladf, int luma_level);

/* field packing, as in a parameter word */
dbf_field_t dbf_field_unpack(uint32_t bits);
uint32_t dbf_field_pack(const dbf_field_t *field);

/* field legality for one standard and component, -1 with a message if illegal */
int dbf_field_check(const dbf_field_t *field, int vvc, int chroma);

/* filter decisions counted since the last reset */
typedef struct {
  size_t luma_segments;
  size_t luma_long_length;
  size_t luma_long;
  size_t luma_strong;
  size_t luma_normal;
  size_t chroma_units;
  size_t chroma_long;
  size_t chroma_normal;
} dbf_statistics_t;

void dbf_statistics_reset(void);
const dbf_statistics_t *dbf_statistics(void);

/* last error message */
const char *dbf_last_error(void);
void dbf_set_quiet(int quiet);

/*
 * one settings set, as dbf_pkg::settings_t. Slice fields: deblock_disable and
 * the offsets. Picture fields: vvc, ladf, width8, height8 and ls_base, which
 * sets 4 to 7 do not hold.
 */
typedef struct {
  int vvc;
  int deblock_disable;
  int beta_offset_div2[3];
  int tc_offset_div2[3];
  dbf_ladf_t ladf;
  int width8;
  int height8;
  uint32_t ls_base;
} dbf_settings_t;

/* stream items */
typedef struct {
  uint16_t tag;
  uint16_t pixels[DBF_BLOCK_PIXELS];
} dbf_block_t;

typedef struct {
  uint32_t address;
  uint16_t pixels[DBF_BLOCK_PIXELS];
} dbf_line_store_write_t;

typedef struct {
  uint32_t recon;
  uint32_t param;
  uint32_t filt;
  uint32_t lswr;
} dbf_picture_index_t;

/* ring program operations */
#define DBF_OP_END 0x00
#define DBF_OP_WRITE 0x01
#define DBF_OP_COMMIT 0x02
#define DBF_OP_WAIT_RECON 0x03
#define DBF_OP_WAIT_PARAM 0x04
#define DBF_OP_WAIT_COMMIT 0x05
#define DBF_OP_WAIT_RETIRED 0x06
#define DBF_OP_RELEASE_RECON 0x07
#define DBF_OP_RELEASE_PARAM 0x08

/* ring registers */
#define DBF_REG_CONTROL 0x00
#define DBF_REG_BETA_Y 0x01
#define DBF_REG_TC_Y 0x02
#define DBF_REG_BETA_CB 0x03
#define DBF_REG_TC_CB 0x04
#define DBF_REG_BETA_CR 0x05
#define DBF_REG_TC_CR 0x06
#define DBF_REG_LADF_INTERVALS 0x07
#define DBF_REG_LADF_QP_OFFSET0 0x08
#define DBF_REG_LADF_BOUND1 0x0D
#define DBF_REG_WIDTH8 0x15
#define DBF_REG_HEIGHT8 0x17
#define DBF_REG_LS_BASE 0x19
#define DBF_REG_COMMIT 0x1C
#define DBF_REGISTERS 32

/* picture-level run */
typedef struct {
  const uint32_t *ring;
  size_t ring_count;
  const dbf_block_t *recon;
  size_t recon_count;
  const uint64_t *param;
  size_t param_count;
  int allow_tag_errors;
  int edge_order;
} dbf_run_input_t;

/* edge_order: 0 filters each direction from a copy, 1 in place forward, 2 in place backward */

typedef struct {
  dbf_block_t *filt;
  size_t filt_count;
  dbf_line_store_write_t *lswr;
  size_t lswr_count;
  dbf_picture_index_t *pictures;
  size_t picture_count;
  size_t ctu_count;
  size_t tag_errors;
  size_t unchanged_commits;
} dbf_run_output_t;

/* runs the whole stream, 0 or -1 with a message; free the output with dbf_run_free */
int dbf_run(const dbf_run_input_t *input, dbf_run_output_t *output);
void dbf_run_free(dbf_run_output_t *output);

/* block and stripe order of one picture; pass NULL to count */
typedef struct {
  uint16_t tag;
  int component;
  int x;
  int y;
  int ctu;
} dbf_block_position_t;

typedef struct {
  int ctu_x;
  int ctu_y;
  int stripe;
  int ctu;
} dbf_stripe_position_t;

size_t dbf_block_order(int width8, int height8, dbf_block_position_t *positions);
size_t dbf_stripe_order(int width8, int height8, dbf_stripe_position_t *stripes);

/* settings from a ring register file */
void dbf_settings_from_registers(const uint8_t registers[DBF_REGISTERS], dbf_settings_t *settings);

#ifdef __cplusplus
}
#endif

#endif
