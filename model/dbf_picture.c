/* Pupuke-DBF picture model */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "dbf_internal.h"

#define LUMA_CTU 128
#define CHROMA_CTU 64
#define LS_ADDRESS_LIMIT (1u << 18)

/* tag fields */
#define TAG_PICTURE_START (1u << 12)
#define TAG_ABOVE (1u << 13)
#define TAG_PICTURE_END (1u << 14)

static uint16_t position_tag(int component, int row, int column, int stripe)
{
  return (uint16_t)(component | (row << 2) | (column << 7) | (stripe << 9));
}

static int ceiling_div(int value, int divisor)
{
  return (value + divisor - 1) / divisor;
}

size_t dbf_stripe_order(int width8, int height8, dbf_stripe_position_t *stripes)
{
  int width = 8 * width8;
  int height = 8 * height8;
  int ctus_x = ceiling_div(width, LUMA_CTU);
  int ctus_y = ceiling_div(height, LUMA_CTU);
  size_t count = 0;
  int cx;
  int cy;
  int k;

  for (cy = 0; cy < ctus_y; cy++) {
    for (cx = 0; cx < ctus_x; cx++) {
      for (k = 0; k < DBF_STRIPES_PER_CTU; k++) {
        if (LUMA_CTU * cx + 16 * k >= width) {
          continue;
        }
        if (stripes) {
          stripes[count].ctu_x = cx;
          stripes[count].ctu_y = cy;
          stripes[count].stripe = k;
          stripes[count].ctu = cy * ctus_x + cx;
        }
        count++;
      }
    }
  }
  return count;
}

size_t dbf_block_order(int width8, int height8, dbf_block_position_t *positions)
{
  int width = 8 * width8;
  int height = 8 * height8;
  int ctus_x = ceiling_div(width, LUMA_CTU);
  int ctus_y = ceiling_div(height, LUMA_CTU);
  size_t count = 0;
  int cx;
  int cy;
  int k;
  int component;
  int row;
  int column;

  for (cy = 0; cy < ctus_y; cy++) {
    for (cx = 0; cx < ctus_x; cx++) {
      for (k = 0; k < DBF_STRIPES_PER_CTU; k++) {
        int luma_x = LUMA_CTU * cx + 16 * k;

        if (luma_x >= width) {
          continue;
        }

        /* luma then Cb then Cr, row by row */
        for (component = 0; component < 3; component++) {
          int rows = component == 0 ? 32 : 16;
          int columns = component == 0 ? 4 : 2;
          int ctu_size = component == 0 ? LUMA_CTU : CHROMA_CTU;
          int plane_width = component == 0 ? width : width / 2;
          int plane_height = component == 0 ? height : height / 2;
          int base_x = component == 0 ? luma_x : luma_x / 2;

          for (row = 0; row < rows; row++) {
            int y = ctu_size * cy + 4 * row;

            if (y >= plane_height) {
              break;
            }
            for (column = 0; column < columns; column++) {
              int x = base_x + 4 * column;

              if (x >= plane_width) {
                break;
              }
              if (positions) {
                positions[count].tag = position_tag(component, row, column, k);
                positions[count].component = component;
                positions[count].x = x;
                positions[count].y = y;
                positions[count].ctu = cy * ctus_x + cx;
              }
              count++;
            }
          }
        }
      }
    }
  }
  return count;
}

void dbf_settings_from_registers(const uint8_t registers[DBF_REGISTERS], dbf_settings_t *settings)
{
  int i;

  memset(settings, 0, sizeof *settings);
  settings->vvc = registers[DBF_REG_CONTROL] & 1;
  settings->deblock_disable = (registers[DBF_REG_CONTROL] >> 1) & 1;
  for (i = 0; i < 3; i++) {
    settings->beta_offset_div2[i] = dbf_sign_extend(registers[DBF_REG_BETA_Y + 2 * i], 5);
    settings->tc_offset_div2[i] = dbf_sign_extend(registers[DBF_REG_TC_Y + 2 * i], 5);
  }
  settings->ladf.intervals = registers[DBF_REG_LADF_INTERVALS] & 7;
  for (i = 0; i < 5; i++) {
    settings->ladf.qp_offset[i] = dbf_sign_extend(registers[DBF_REG_LADF_QP_OFFSET0 + i], 7);
  }

  /* read each bound low byte first */
  for (i = 0; i < 4; i++) {
    int low = registers[DBF_REG_LADF_BOUND1 + 2 * i];
    int high = registers[DBF_REG_LADF_BOUND1 + 2 * i + 1] & 3;

    settings->ladf.lower_bound[i] = (high << 8) | low;
  }
  settings->width8 = registers[DBF_REG_WIDTH8] | ((registers[DBF_REG_WIDTH8 + 1] & 7) << 8);
  settings->height8 = registers[DBF_REG_HEIGHT8] | ((registers[DBF_REG_HEIGHT8 + 1] & 7) << 8);
  settings->ls_base = (uint32_t)registers[DBF_REG_LS_BASE];
  settings->ls_base |= (uint32_t)registers[DBF_REG_LS_BASE + 1] << 8;
  settings->ls_base |= (uint32_t)(registers[DBF_REG_LS_BASE + 2] & 3) << 16;
}

/* committed contents of a set, and the streams' state at its commit */
typedef struct {
  dbf_settings_t settings;
  int set;
  size_t commit_op;
  int replaces;
  size_t recon_released;
  size_t recon_waited;
  size_t param_released;
  size_t param_waited;
} version_t;

/* commit state seen by an item when it is released */
typedef struct {
  int commits[DBF_SETS];
  int delivered[DBF_SETS];
} snapshot_t;

typedef struct {
  size_t op;
  int value;
  size_t recon_released;
  size_t param_released;
} retired_wait_t;

/* last commit of a set that changed its contents */
typedef struct {
  size_t op;
  int waited;
  size_t param_released;
} change_t;

/* ring program position */
typedef struct {
  snapshot_t state;
  change_t change[DBF_SETS];
  size_t recon_released;
  size_t recon_waited;
  size_t param_released;
  size_t param_waited;
} program_t;

typedef struct {
  size_t block;
  int set;
} picture_start_t;

/* one filtered segment's parameters */
typedef struct {
  int valid;
  dbf_field_t field_a;
  dbf_field_t field_b;
  int version;
} edge_t;

typedef struct {
  int version;
  dbf_settings_t settings;
  int width;
  int height;
  int ctus_x;
  int ctus_y;
  size_t recon_start;
  size_t recon_count;
  size_t param_start;
  size_t param_count;
  size_t ctu_base;
  uint16_t *plane[3];
  int plane_width[3];
  int plane_height[3];
  edge_t *luma_vertical;
  edge_t *luma_horizontal;
  edge_t *chroma_vertical[3];
  edge_t *chroma_horizontal[3];
} picture_t;

typedef struct {
  const dbf_run_input_t *input;
  dbf_run_output_t *output;
  version_t *versions;
  size_t version_count;
  int set_versions[DBF_SETS][256];
  int final_commits[DBF_SETS];
  snapshot_t *recon_snapshots;
  snapshot_t *param_snapshots;
  retired_wait_t *waits;
  size_t wait_count;
  size_t *ctu_recon_end;
  size_t *ctu_param_end;
  size_t *ctu_commit_op;
  size_t *ctu_row_next;
  unsigned *stripe_sets;
  picture_start_t *starts;
  size_t start_count;
  size_t ctu_capacity;
  size_t start_capacity;
  size_t filt_capacity;
  size_t lswr_capacity;
  size_t picture_capacity;
} run_t;

static void *grow(void *buffer, size_t *capacity, size_t needed, size_t item_size)
{
  size_t size = *capacity ? *capacity : 64;

  if (needed <= *capacity) {
    return buffer;
  }
  while (size < needed) {
    size *= 2;
  }
  buffer = realloc(buffer, size * item_size);
  if (!buffer) {
    fprintf(stderr, "dbf_model: out of memory\n");
    exit(2);
  }
  *capacity = size;
  return buffer;
}

static void ensure_ctu_capacity(run_t *run, size_t needed)
{
  size_t size = run->ctu_capacity ? run->ctu_capacity : 16;

  if (needed <= run->ctu_capacity) {
    return;
  }
  while (size < needed) {
    size *= 2;
  }
  run->ctu_recon_end = realloc(run->ctu_recon_end, size * sizeof(size_t));
  run->ctu_param_end = realloc(run->ctu_param_end, size * sizeof(size_t));
  run->ctu_commit_op = realloc(run->ctu_commit_op, size * sizeof(size_t));
  run->ctu_row_next = realloc(run->ctu_row_next, size * sizeof(size_t));
  if (!run->ctu_recon_end || !run->ctu_param_end || !run->ctu_commit_op || !run->ctu_row_next) {
    fprintf(stderr, "dbf_model: out of memory\n");
    exit(2);
  }
  run->ctu_capacity = size;
}

/* ring program pass */
static int same_settings(const dbf_settings_t *a, const dbf_settings_t *b)
{
  return memcmp(a, b, sizeof *a) == 0;
}

/* Keep the slice fields only, as the ring node does for sets 4 to 7 */
static void drop_picture_fields(dbf_settings_t *settings)
{
  dbf_settings_t slice;

  memset(&slice, 0, sizeof slice);
  slice.deblock_disable = settings->deblock_disable;
  memcpy(slice.beta_offset_div2, settings->beta_offset_div2, sizeof slice.beta_offset_div2);
  memcpy(slice.tc_offset_div2, settings->tc_offset_div2, sizeof slice.tc_offset_div2);
  *settings = slice;
}

static int commit_set(run_t *run, int set, size_t op, const uint8_t registers[DBF_REGISTERS], program_t *program)
{
  dbf_settings_t settings;
  version_t *version;
  int commits = program->state.commits[set];

  /* Contents equal to the set's newest copy change nothing and need no wait */
  dbf_settings_from_registers(registers, &settings);
  if (set >= DBF_PICTURE_SETS) {
    drop_picture_fields(&settings);
  }
  if (commits > 0 && same_settings(&settings, &run->versions[run->set_versions[set][commits - 1]].settings)) {
    run->output->unchanged_commits++;
    return 0;
  }

  /* wait and stripes since the set's last change */
  if (commits > 0) {
    const change_t *change = &program->change[set];
    size_t needed;

    /* A stripe released in part at the wait may hold the older copy, so the stripe after it must be released whole */
    needed = DBF_WORDS_PER_STRIPE * ((change->param_released + DBF_WORDS_PER_STRIPE - 1) / DBF_WORDS_PER_STRIPE + 1);
    if (!change->waited) {
      return dbf_fail("ring op %zu commits set %d with new contents before commit_busy has returned to 0 after its commit at ring op %zu", op, set, change->op);
    }
    if (program->param_released < needed) {
      return dbf_fail("ring op %zu commits set %d with new contents with %zu param transfers released, but one more stripe after commit_busy returned to 0 for its commit at ring op %zu needs %zu", op, set, program->param_released, change->op, needed);
    }
  }
  if (commits >= 256) {
    return dbf_fail("ring program commits set %d with new contents more than 256 times", set);
  }
  run->versions = realloc(run->versions, (run->version_count + 1) * sizeof *run->versions);
  version = &run->versions[run->version_count];
  version->settings = settings;
  version->set = set;
  version->commit_op = op;
  version->replaces = commits > 0;
  version->recon_released = program->recon_released;
  version->recon_waited = program->recon_waited;
  version->param_released = program->param_released;
  version->param_waited = program->param_waited;
  run->set_versions[set][commits] = (int)run->version_count;
  run->version_count++;
  program->state.commits[set]++;
  program->state.delivered[set] = 0;
  program->change[set].op = op;
  program->change[set].waited = 0;
  return 0;
}

static int run_ring_program(run_t *run)
{
  const dbf_run_input_t *input = run->input;
  uint8_t registers[DBF_REGISTERS];
  program_t program;
  size_t op;
  size_t i;
  int ended = 0;

  memset(registers, 0, sizeof registers);
  memset(&program, 0, sizeof program);
  for (op = 0; op < input->ring_count && !ended; op++) {
    uint32_t word = input->ring[op];
    int code = (int)(word >> 24);
    int a = (int)((word >> 16) & 0xFF);
    int b = (int)((word >> 8) & 0xFF);
    size_t count = word & 0xFFFFFF;

    switch (code) {
    case DBF_OP_END:
      ended = 1;
      break;
    case DBF_OP_WRITE:
      if (a == DBF_REG_COMMIT) {
        if (commit_set(run, b & 7, op, registers, &program) != 0) {
          return -1;
        }
      } else if (a < DBF_REG_COMMIT) {
        registers[a] = (uint8_t)b;
      }
      break;
    case DBF_OP_COMMIT:
      if (a >= DBF_SETS) {
        return dbf_fail("ring op %zu commits set %d", op, a);
      }
      if (commit_set(run, a, op, registers, &program) != 0) {
        return -1;
      }
      break;
    case DBF_OP_WAIT_RECON:
      if (count > program.recon_released) {
        return dbf_fail("ring op %zu waits for %zu recon blocks but only %zu are released", op, count, program.recon_released);
      }
      if (count > program.recon_waited) {
        program.recon_waited = count;
      }
      break;
    case DBF_OP_WAIT_PARAM:
      if (count > program.param_released) {
        return dbf_fail("ring op %zu waits for %zu param transfers but only %zu are released", op, count, program.param_released);
      }
      if (count > program.param_waited) {
        program.param_waited = count;
      }
      break;
    case DBF_OP_WAIT_COMMIT:
      for (i = 0; i < DBF_SETS; i++) {
        program.state.delivered[i] = program.state.commits[i] > 0;
        if (program.state.commits[i] > 0 && !program.change[i].waited) {
          program.change[i].waited = 1;
          program.change[i].param_released = program.param_released;
        }
      }
      break;
    case DBF_OP_WAIT_RETIRED:
      if (a >= 128) {
        return dbf_fail("ring op %zu waits for RETIRED %d; waits past 127 are not modeled", op, a);
      }
      run->waits = realloc(run->waits, (run->wait_count + 1) * sizeof *run->waits);
      run->waits[run->wait_count].op = op;
      run->waits[run->wait_count].value = a;
      run->waits[run->wait_count].recon_released = program.recon_released;
      run->waits[run->wait_count].param_released = program.param_released;
      run->wait_count++;
      break;
    case DBF_OP_RELEASE_RECON:
      if (count < program.recon_released || count > input->recon_count) {
        return dbf_fail("ring op %zu releases recon to %zu from %zu of %zu", op, count, program.recon_released, input->recon_count);
      }
      for (i = program.recon_released; i < count; i++) {
        run->recon_snapshots[i] = program.state;
      }
      program.recon_released = count;
      break;
    case DBF_OP_RELEASE_PARAM:
      if (count < program.param_released || count > input->param_count) {
        return dbf_fail("ring op %zu releases param to %zu from %zu of %zu", op, count, program.param_released, input->param_count);
      }
      for (i = program.param_released; i < count; i++) {
        run->param_snapshots[i] = program.state;
      }
      program.param_released = count;
      break;
    default:
      return dbf_fail("ring op %zu has unknown code %02x", op, code);
    }
  }
  if (!ended) {
    return dbf_fail("ring program has no end operation");
  }
  if (program.recon_released != input->recon_count) {
    return dbf_fail("ring program releases %zu of %zu recon blocks", program.recon_released, input->recon_count);
  }
  if (program.param_released != input->param_count) {
    return dbf_fail("ring program releases %zu of %zu param transfers", program.param_released, input->param_count);
  }
  for (i = 0; i < DBF_SETS; i++) {
    run->final_commits[i] = program.state.commits[i];
  }
  return 0;
}

/*
 * Version that an item naming a set uses, or -1. A word passes the snapshot of
 * its stripe's first transfer, first; item and index name the item itself.
 */
static int bind_set(run_t *run, const snapshot_t *snapshot, int set, const char *item, size_t index, size_t first)
{
  int commits = snapshot->commits[set];

  if (commits == 0) {
    if (run->final_commits[set] == 0) {
      return dbf_fail("%s %zu names set %d, which is never committed", item, index, set);
    }
    return run->set_versions[set][0];
  }
  if (!snapshot->delivered[set] && commits > 1) {
    if (first != index) {
      return dbf_fail("%s %zu names set %d, and its stripe's first transfer %zu is released before commit_busy returned to 0 after the set's commit", item, index, set, first);
    }
    return dbf_fail("%s %zu names set %d and is released before commit_busy returned to 0 after its commit", item, index, set);
  }
  return run->set_versions[set][commits - 1];
}

static void use_version(run_t *run, int version, size_t ctu)
{
  if (run->ctu_commit_op[ctu] < run->versions[version].commit_op) {
    run->ctu_commit_op[ctu] = run->versions[version].commit_op;
  }
}

static size_t plane_index(const picture_t *picture, int component, int x, int y)
{
  return (size_t)y * (size_t)picture->plane_width[component] + (size_t)x;
}

static void free_picture(picture_t *picture)
{
  int c;

  for (c = 0; c < 3; c++) {
    free(picture->plane[c]);
    free(picture->chroma_vertical[c]);
    free(picture->chroma_horizontal[c]);
  }
  free(picture->luma_vertical);
  free(picture->luma_horizontal);
  memset(picture, 0, sizeof *picture);
}

/* edge arrays: luma vertical [y/4][x/8], luma horizontal [y/8][x/4], chroma vertical [y/4][x/8], chroma horizontal [y/8][x/4] */
static int luma_vertical_columns(const picture_t *picture)
{
  return picture->width / 8 + 1;
}

static int luma_horizontal_columns(const picture_t *picture)
{
  return picture->width / 4;
}

static int chroma_vertical_columns(const picture_t *picture)
{
  return picture->plane_width[1] / 8 + 1;
}

static int chroma_horizontal_columns(const picture_t *picture)
{
  return picture->plane_width[1] / 4;
}

static void setup_picture(picture_t *picture)
{
  int c;

  picture->width = 8 * picture->settings.width8;
  picture->height = 8 * picture->settings.height8;
  picture->ctus_x = ceiling_div(picture->width, LUMA_CTU);
  picture->ctus_y = ceiling_div(picture->height, LUMA_CTU);
  for (c = 0; c < 3; c++) {
    picture->plane_width[c] = c == 0 ? picture->width : picture->width / 2;
    picture->plane_height[c] = c == 0 ? picture->height : picture->height / 2;
    picture->plane[c] = calloc((size_t)picture->plane_width[c] * (size_t)picture->plane_height[c], sizeof(uint16_t));
  }
  picture->luma_vertical = calloc((size_t)(picture->height / 4) * (size_t)luma_vertical_columns(picture), sizeof(edge_t));
  picture->luma_horizontal = calloc((size_t)(picture->height / 8 + 1) * (size_t)luma_horizontal_columns(picture), sizeof(edge_t));
  for (c = 1; c < 3; c++) {
    picture->chroma_vertical[c] = calloc((size_t)(picture->plane_height[c] / 4) * (size_t)chroma_vertical_columns(picture), sizeof(edge_t));
    picture->chroma_horizontal[c] = calloc((size_t)(picture->plane_height[c] / 8 + 1) * (size_t)chroma_horizontal_columns(picture), sizeof(edge_t));
  }
}

static void place_edge(edge_t *edge, uint32_t word, int first_field, int version)
{
  dbf_field_t field0 = dbf_field_unpack(word & 0x7FFF);
  dbf_field_t field1 = dbf_field_unpack((word >> 15) & 0x7FFF);

  edge->valid = 1;
  edge->field_a = first_field ? field0 : field1;
  edge->field_b = first_field ? field1 : field0;
  edge->version = version;
}

/* Name set_id in the upper half of the CTU row and set_id + 4 in the lower half, where q0 lies in rows 64 to 127 */
static int word_set(uint32_t word, int index, int horizontal)
{
  int lower = horizontal ? index % 8 >= 4 : index % 32 >= 16;

  return (int)(word >> 30) + (lower ? DBF_PICTURE_SETS : 0);
}

/* edges of one parameter word inside the picture; a word with none is ignored */
typedef struct {
  edge_t *edge[2];
  int first_field[2];
  int count;
} word_edges_t;

static void add_word_edge(word_edges_t *word, edge_t *edge, int first_field)
{
  word->edge[word->count] = edge;
  word->first_field[word->count] = first_field;
  word->count++;
}

/* Find the edges of both words of one transfer; edges outside the picture or on its left or top boundary are dropped */
static void transfer_edges(picture_t *picture, const dbf_stripe_position_t *stripe, int index, word_edges_t *vertical, word_edges_t *horizontal)
{
  int luma_x = LUMA_CTU * stripe->ctu_x + 16 * stripe->stripe;
  int luma_y = LUMA_CTU * stripe->ctu_y;
  int chroma_x = luma_x / 2;
  int chroma_y = luma_y / 2;
  int chroma_width = picture->plane_width[1];
  int chroma_height = picture->plane_height[1];
  int f;

  memset(vertical, 0, sizeof *vertical);
  memset(horizontal, 0, sizeof *horizontal);
  if (index < 32) {
    /* vertical luma, block row index */
    int y = luma_y + 4 * index;

    for (f = 0; f < 2; f++) {
      int x = luma_x + 8 * f;

      if (x > 0 && x < picture->width && y < picture->height) {
        add_word_edge(vertical, &picture->luma_vertical[(y / 4) * luma_vertical_columns(picture) + x / 8], f == 0);
      }
    }

    /* horizontal luma, block column index/8, edge pair index%8 */
    {
      int x = luma_x + 4 * (index / 8);

      for (f = 0; f < 2; f++) {
        int edge_y = luma_y + 16 * (index % 8) + 8 * f;

        if (edge_y > 0 && edge_y < picture->height && x < picture->width) {
          add_word_edge(horizontal, &picture->luma_horizontal[(edge_y / 8) * luma_horizontal_columns(picture) + x / 4], f == 0);
        }
      }
    }
    return;
  }

  /* vertical chroma: Cb on even m, Cr on odd m */
  {
    int m = index - 32;
    int component = (m % 2 == 0) ? 1 : 2;
    int y = chroma_y + 4 * (m / 2);

    if (chroma_x > 0 && chroma_x < chroma_width && y < chroma_height) {
      add_word_edge(vertical, &picture->chroma_vertical[component][(y / 4) * chroma_vertical_columns(picture) + chroma_x / 8], 1);
    }
  }

  /* horizontal chroma: Cb for m < 16 */
  {
    int m = index - 32;
    int component = m < 16 ? 1 : 2;
    int x = chroma_x + 4 * ((m / 8) % 2);
    int edge_y = chroma_y + 8 * (m % 8);

    if (edge_y > 0 && edge_y < chroma_height && x < chroma_width) {
      add_word_edge(horizontal, &picture->chroma_horizontal[component][(edge_y / 8) * chroma_horizontal_columns(picture) + x / 4], 1);
    }
  }
}

static int long_length(int length)
{
  return length == 5 || length == 7;
}

/* legality of every word that the picture uses */
static int check_picture_edges(const picture_t *picture)
{
  int vvc = picture->settings.vvc;
  int columns;
  int rows;
  int x;
  int y;
  int c;

  /* luma vertical */
  columns = luma_vertical_columns(picture);
  rows = picture->height / 4;
  for (y = 0; y < rows; y++) {
    for (x = 0; x < columns; x++) {
      const edge_t *edge = &picture->luma_vertical[y * columns + x];

      if (!edge->valid) {
        continue;
      }
      if (dbf_field_check(&edge->field_a, vvc, 0) != 0) {
        return dbf_fail("luma vertical edge x=%d y=%d", 8 * x, 4 * y);
      }
      if (long_length(edge->field_a.length_q) && x + 1 < columns && picture->luma_vertical[y * columns + x + 1].valid && picture->luma_vertical[y * columns + x + 1].field_a.bs != 0) {
        return dbf_fail("luma vertical edge x=%d y=%d has length_q %d but the edge at x=%d has bs %d", 8 * x, 4 * y, edge->field_a.length_q, 8 * x + 8, picture->luma_vertical[y * columns + x + 1].field_a.bs);
      }
      if (long_length(edge->field_a.length_p) && x >= 1 && picture->luma_vertical[y * columns + x - 1].valid && picture->luma_vertical[y * columns + x - 1].field_a.bs != 0) {
        return dbf_fail("luma vertical edge x=%d y=%d has length_p %d but the edge at x=%d has bs %d", 8 * x, 4 * y, edge->field_a.length_p, 8 * x - 8, picture->luma_vertical[y * columns + x - 1].field_a.bs);
      }
    }
  }

  /* luma horizontal */
  columns = luma_horizontal_columns(picture);
  rows = picture->height / 8 + 1;
  for (y = 0; y < rows; y++) {
    for (x = 0; x < columns; x++) {
      const edge_t *edge = &picture->luma_horizontal[y * columns + x];
      const edge_t *below = y + 1 < rows ? &picture->luma_horizontal[(y + 1) * columns + x] : NULL;
      const edge_t *above = y >= 1 ? &picture->luma_horizontal[(y - 1) * columns + x] : NULL;

      if (!edge->valid) {
        continue;
      }
      if (dbf_field_check(&edge->field_a, vvc, 0) != 0) {
        return dbf_fail("luma horizontal edge x=%d y=%d", 4 * x, 8 * y);
      }
      if ((8 * y) % LUMA_CTU == 0 && edge->field_a.length_p > 3) {
        return dbf_fail("luma horizontal edge x=%d y=%d on a CTU top row has length_p %d", 4 * x, 8 * y, edge->field_a.length_p);
      }
      if (long_length(edge->field_a.length_q) && below && below->valid && below->field_a.bs != 0) {
        return dbf_fail("luma horizontal edge x=%d y=%d has length_q %d but the edge at y=%d has bs %d", 4 * x, 8 * y, edge->field_a.length_q, 8 * y + 8, below->field_a.bs);
      }
      if (long_length(edge->field_a.length_p) && above && above->valid && above->field_a.bs != 0) {
        return dbf_fail("luma horizontal edge x=%d y=%d has length_p %d but the edge at y=%d has bs %d", 4 * x, 8 * y, edge->field_a.length_p, 8 * y - 8, above->field_a.bs);
      }
    }
  }

  /* chroma, field1 only under VVC */
  for (c = 1; c < 3; c++) {
    columns = chroma_vertical_columns(picture);
    rows = picture->plane_height[c] / 4;
    for (y = 0; y < rows; y++) {
      for (x = 0; x < columns; x++) {
        const edge_t *edge = &picture->chroma_vertical[c][y * columns + x];

        if (!edge->valid) {
          continue;
        }
        if (dbf_field_check(&edge->field_a, vvc, 1) != 0 || (vvc && dbf_field_check(&edge->field_b, vvc, 1) != 0)) {
          return dbf_fail("chroma %d vertical edge x=%d y=%d", c, 8 * x, 4 * y);
        }
      }
    }
    columns = chroma_horizontal_columns(picture);
    rows = picture->plane_height[c] / 8 + 1;
    for (y = 0; y < rows; y++) {
      for (x = 0; x < columns; x++) {
        const edge_t *edge = &picture->chroma_horizontal[c][y * columns + x];

        if (!edge->valid) {
          continue;
        }
        if (dbf_field_check(&edge->field_a, vvc, 1) != 0 || (vvc && dbf_field_check(&edge->field_b, vvc, 1) != 0)) {
          return dbf_fail("chroma %d horizontal edge x=%d y=%d", c, 4 * x, 8 * y);
        }
        if ((8 * y) % CHROMA_CTU == 0 && (edge->field_a.length_p > 1 || (vvc && edge->field_b.length_p > 1))) {
          return dbf_fail("chroma %d horizontal edge x=%d y=%d on a CTU top row has a length_p above 1", c, 4 * x, 8 * y);
        }
      }
    }
  }
  return 0;
}

/* build, filter and write back one segment; source and target may differ */
static int filter_edge(run_t *run, picture_t *picture, const edge_t *edge, int component, int vertical, int edge_x, int edge_y, const uint16_t *source)
{
  const dbf_settings_t *settings = &run->versions[edge->version].settings;
  uint16_t *target = picture->plane[component];
  int width = picture->plane_width[component];
  int height = picture->plane_height[component];
  dbf_segment_t segment;
  dbf_lane_line_t lines[DBF_SEGMENT_LINES];
  int l;
  int i;

  memset(&segment, 0, sizeof segment);
  segment.chroma = component != 0;
  segment.vvc = picture->settings.vvc;
  segment.enable = !settings->deblock_disable;
  segment.field_a = edge->field_a;
  segment.field_b = edge->field_b;
  if (component == 0 || !picture->settings.vvc) {
    segment.beta_offset_div2 = settings->beta_offset_div2[0];
    segment.tc_offset_div2 = settings->tc_offset_div2[0];
  } else {
    segment.beta_offset_div2 = settings->beta_offset_div2[component];
    segment.tc_offset_div2 = settings->tc_offset_div2[component];
  }
  segment.ladf = picture->settings.ladf;

  /* gather the lines, pixels outside the plane read as 0 */
  for (l = 0; l < DBF_SEGMENT_LINES; l++) {
    for (i = 0; i < DBF_LINE_PIXELS; i++) {
      int x = vertical ? edge_x - 8 + i : edge_x + l;
      int y = vertical ? edge_y + l : edge_y - 8 + i;

      if (x >= 0 && x < width && y >= 0 && y < height) {
        segment.lines[l][i] = source[(size_t)y * (size_t)width + (size_t)x];
      }
    }
  }
  if (dbf_filter_segment(&segment, lines) != 0) {
    return dbf_fail("segment of component %d at x=%d y=%d (%s)", component, edge_x, edge_y, vertical ? "vertical" : "horizontal");
  }

  /* write back only the modified samples */
  for (l = 0; l < DBF_SEGMENT_LINES; l++) {
    for (i = 0; i < DBF_LINE_PIXELS; i++) {
      int x = vertical ? edge_x - 8 + i : edge_x + l;
      int y = vertical ? edge_y + l : edge_y - 8 + i;

      if ((lines[l].modified >> i) & 1) {
        if (x < 0 || x >= width || y < 0 || y >= height) {
          return dbf_fail("internal: filter wrote outside the picture");
        }
        target[(size_t)y * (size_t)width + (size_t)x] = lines[l].pixels[i];
      }
    }
  }
  return 0;
}

static uint16_t *copy_plane(const picture_t *picture, int component)
{
  size_t size = (size_t)picture->plane_width[component] * (size_t)picture->plane_height[component];
  uint16_t *copy = malloc(size * sizeof(uint16_t));

  memcpy(copy, picture->plane[component], size * sizeof(uint16_t));
  return copy;
}

/* Edge k of a pass in the order that the run asks for */
static int edge_position(const run_t *run, int k, int count)
{
  return run->input->edge_order == 2 ? count - 1 - k : k;
}

static int vertical_pass(run_t *run, picture_t *picture)
{
  int c;

  for (c = 0; c < 3; c++) {
    uint16_t *source = run->input->edge_order ? picture->plane[c] : copy_plane(picture, c);
    const edge_t *edges = c == 0 ? picture->luma_vertical : picture->chroma_vertical[c];
    int columns = c == 0 ? luma_vertical_columns(picture) : chroma_vertical_columns(picture);
    int rows = picture->plane_height[c] / 4;
    int count = rows * columns;
    int k;
    int status = 0;

    for (k = 0; k < count && status == 0; k++) {
      int position = edge_position(run, k, count);
      const edge_t *edge = &edges[position];

      if (edge->valid) {
        status = filter_edge(run, picture, edge, c, 1, 8 * (position % columns), 4 * (position / columns), source);
      }
    }
    if (!run->input->edge_order) {
      free(source);
    }
    if (status != 0) {
      return -1;
    }
  }
  return 0;
}

/* horizontal edges of one CTU row, all components */
static int horizontal_pass_row(run_t *run, picture_t *picture, int ctu_row)
{
  int c;

  for (c = 0; c < 3; c++) {
    uint16_t *source = run->input->edge_order ? picture->plane[c] : copy_plane(picture, c);
    const edge_t *edges = c == 0 ? picture->luma_horizontal : picture->chroma_horizontal[c];
    int columns = c == 0 ? luma_horizontal_columns(picture) : chroma_horizontal_columns(picture);
    int ctu_size = c == 0 ? LUMA_CTU : CHROMA_CTU;
    int first = ctu_size * ctu_row / 8;
    int last = ctu_size * (ctu_row + 1) / 8;
    int count;
    int k;
    int status = 0;

    if (8 * last > picture->plane_height[c]) {
      last = (picture->plane_height[c] + 7) / 8;
    }
    count = (last - first) * columns;
    for (k = 0; k < count && status == 0; k++) {
      int position = first * columns + edge_position(run, k, count);
      const edge_t *edge = &edges[position];

      if (edge->valid) {
        status = filter_edge(run, picture, edge, c, 0, 4 * (position % columns), 8 * (position / columns), source);
      }
    }
    if (!run->input->edge_order) {
      free(source);
    }
    if (status != 0) {
      return -1;
    }
  }
  return 0;
}

static void read_block(const picture_t *picture, int component, int x, int y, uint16_t pixels[DBF_BLOCK_PIXELS])
{
  int i;
  int j;

  for (j = 0; j < 4; j++) {
    for (i = 0; i < 4; i++) {
      pixels[4 * j + i] = picture->plane[component][plane_index(picture, component, x + i, y + j)];
    }
  }
}

static void emit_filt(run_t *run, uint16_t tag, const picture_t *picture, int component, int x, int y)
{
  dbf_run_output_t *output = run->output;

  output->filt = grow(output->filt, &run->filt_capacity, output->filt_count + 1, sizeof *output->filt);
  output->filt[output->filt_count].tag = tag;
  read_block(picture, component, x, y, output->filt[output->filt_count].pixels);
  output->filt_count++;
}

static void emit_lswr(run_t *run, uint32_t address, const picture_t *picture, int component, int x, int y)
{
  dbf_run_output_t *output = run->output;

  output->lswr = grow(output->lswr, &run->lswr_capacity, output->lswr_count + 1, sizeof *output->lswr);
  output->lswr[output->lswr_count].address = address;
  read_block(picture, component, x, y, output->lswr[output->lswr_count].pixels);
  output->lswr_count++;
}

/* bottom block row of a CTU row, written before the row below filters its top edge */
static void write_line_store(run_t *run, const picture_t *picture, int ctu_row)
{
  int half;
  int luma_y = LUMA_CTU * ctu_row + LUMA_CTU - 4;
  int chroma_y = CHROMA_CTU * ctu_row + CHROMA_CTU - 4;

  for (half = 0; half < picture->settings.width8; half++) {
    uint32_t address = picture->settings.ls_base + 4u * (uint32_t)half;

    emit_lswr(run, address, picture, 0, 8 * half, luma_y);
    emit_lswr(run, address + 1, picture, 0, 8 * half + 4, luma_y);
    emit_lswr(run, address + 2, picture, 1, 4 * half, chroma_y);
    emit_lswr(run, address + 3, picture, 2, 4 * half, chroma_y);
  }
}

/* final blocks of a CTU row in half-stripe order */
static void emit_row(run_t *run, const picture_t *picture, int ctu_row)
{
  int last_row = ctu_row == picture->ctus_y - 1;
  int half;
  int c;

  for (half = 0; half < picture->settings.width8; half++) {
    int stripe = (half % 16) / 2;
    int side = half % 2;
    int row;

    /* above blocks */
    if (ctu_row > 0) {
      emit_filt(run, (uint16_t)(position_tag(0, 31, 2 * side, stripe) | TAG_ABOVE), picture, 0, 8 * half, LUMA_CTU * ctu_row - 4);
      emit_filt(run, (uint16_t)(position_tag(0, 31, 2 * side + 1, stripe) | TAG_ABOVE), picture, 0, 8 * half + 4, LUMA_CTU * ctu_row - 4);
      emit_filt(run, (uint16_t)(position_tag(1, 15, side, stripe) | TAG_ABOVE), picture, 1, 4 * half, CHROMA_CTU * ctu_row - 4);
      emit_filt(run, (uint16_t)(position_tag(2, 15, side, stripe) | TAG_ABOVE), picture, 2, 4 * half, CHROMA_CTU * ctu_row - 4);
    }

    /* luma, then Cb, then Cr */
    for (c = 0; c < 3; c++) {
      int ctu_size = c == 0 ? LUMA_CTU : CHROMA_CTU;
      int rows = (picture->plane_height[c] - ctu_size * ctu_row) / 4;

      if (rows > ctu_size / 4) {
        rows = ctu_size / 4;
      }
      if (!last_row) {
        rows--;
      }
      for (row = 0; row < rows; row++) {
        int y = ctu_size * ctu_row + 4 * row;

        if (c == 0) {
          emit_filt(run, position_tag(0, row, 2 * side, stripe), picture, 0, 8 * half, y);
          emit_filt(run, position_tag(0, row, 2 * side + 1, stripe), picture, 0, 8 * half + 4, y);
        } else {
          emit_filt(run, position_tag(c, row, side, stripe), picture, c, 4 * half, y);
        }
      }
    }
  }
}

static int filter_picture(run_t *run, picture_t *picture)
{
  size_t first_filt = run->output->filt_count;
  int row;

  if (check_picture_edges(picture) != 0) {
    return -1;
  }
  if (vertical_pass(run, picture) != 0) {
    return -1;
  }
  for (row = 0; row < picture->ctus_y; row++) {
    if (horizontal_pass_row(run, picture, row) != 0) {
      return -1;
    }
    if (row + 1 < picture->ctus_y) {
      write_line_store(run, picture, row);
    }
  }

  /* outputs go after every row is final */
  for (row = 0; row < picture->ctus_y; row++) {
    emit_row(run, picture, row);
  }
  run->output->filt[first_filt].tag |= TAG_PICTURE_START;
  run->output->filt[run->output->filt_count - 1].tag |= TAG_PICTURE_END;
  return 0;
}

/* check a RETIRED wait and every re-commit against the streams */
static int check_retired_waits(run_t *run, size_t ctu_total)
{
  size_t w;

  for (w = 0; w < run->wait_count; w++) {
    const retired_wait_t *wait = &run->waits[w];
    size_t ctu;
    size_t needed;
    size_t c;

    if (wait->value == 0) {
      continue;
    }
    ctu = (size_t)wait->value - 1;
    if (ctu >= ctu_total) {
      return dbf_fail("ring op %zu waits for RETIRED %d but the streams hold %zu CTUs", wait->op, wait->value, ctu_total);
    }

    /* a CTU mid-row retires only after the next CTU's first stripe is in */
    needed = run->ctu_row_next[ctu];
    if (wait->recon_released < run->ctu_recon_end[needed] || wait->param_released < run->ctu_param_end[needed]) {
      return dbf_fail("ring op %zu waits for RETIRED %d before the streams of CTU %zu are released", wait->op, wait->value, needed);
    }
    for (c = 0; c <= needed; c++) {
      if (run->ctu_commit_op[c] > wait->op) {
        return dbf_fail("ring op %zu waits for RETIRED %d but CTU %zu needs a set committed at op %zu", wait->op, wait->value, c, run->ctu_commit_op[c]);
      }
    }
  }

  return 0;
}

/*
 * Check each commit that changes a set's contents against the items released
 * before it. A stripe whose words name the set must have had its first transfer
 * taken, and so must a picture start block that names it, or the item's binding
 * would depend on timing.
 */
static int check_recommits(const run_t *run)
{
  size_t v;

  for (v = 0; v < run->version_count; v++) {
    const version_t *version = &run->versions[v];
    size_t first;
    size_t p;

    if (!version->replaces) {
      continue;
    }
    for (first = 0; first < version->param_released; first += DBF_WORDS_PER_STRIPE) {
      if (((run->stripe_sets[first / DBF_WORDS_PER_STRIPE] >> version->set) & 1) && version->param_waited <= first) {
        return dbf_fail("ring op %zu commits set %d with new contents while the stripe from param transfer %zu, whose words name it, is released and its first transfer may not be taken yet (WAIT_PARAM reached %zu)", version->commit_op, version->set, first, version->param_waited);
      }
    }
    for (p = 0; p < run->start_count; p++) {
      const picture_start_t *start = &run->starts[p];

      if (start->set == version->set && start->block < version->recon_released && version->recon_waited <= start->block) {
        return dbf_fail("ring op %zu commits set %d with new contents while picture start block %zu, which names it, is released and may not be taken yet (WAIT_RECON reached %zu)", version->commit_op, version->set, start->block, version->recon_waited);
      }
    }
  }
  return 0;
}

static int run_pictures(run_t *run)
{
  const dbf_run_input_t *input = run->input;
  dbf_run_output_t *output = run->output;
  size_t recon_index = 0;
  size_t param_index = 0;
  size_t ctu_base = 0;
  int status = 0;

  while (recon_index < input->recon_count && status == 0) {
    picture_t picture;
    dbf_block_position_t *positions;
    dbf_stripe_position_t *stripes;
    size_t block_count;
    size_t stripe_count;
    size_t b;
    size_t s;
    size_t ctu_count;
    int set = input->recon[recon_index].tag >> 14;
    int version = bind_set(run, &run->recon_snapshots[recon_index], set, "picture start block", recon_index, recon_index);

    if (version < 0) {
      return -1;
    }
    run->starts = grow(run->starts, &run->start_capacity, run->start_count + 1, sizeof *run->starts);
    run->starts[run->start_count].block = recon_index;
    run->starts[run->start_count].set = set;
    run->start_count++;
    memset(&picture, 0, sizeof picture);
    picture.version = version;
    picture.settings = run->versions[version].settings;
    if (picture.settings.width8 == 0 || picture.settings.height8 == 0) {
      return dbf_fail("picture at recon block %zu has width8 %d and height8 %d", recon_index, picture.settings.width8, picture.settings.height8);
    }
    if (picture.settings.ls_base + 4u * (uint32_t)picture.settings.width8 > LS_ADDRESS_LIMIT) {
      return dbf_fail("picture at recon block %zu has line-store addresses past 18 bits", recon_index);
    }
    setup_picture(&picture);
    picture.recon_start = recon_index;
    picture.param_start = param_index;
    picture.ctu_base = ctu_base;
    ctu_count = (size_t)picture.ctus_x * (size_t)picture.ctus_y;

    /* per-CTU bookkeeping */
    ensure_ctu_capacity(run, ctu_base + ctu_count);
    for (b = ctu_base; b < ctu_base + ctu_count; b++) {
      size_t local = b - ctu_base;

      run->ctu_commit_op[b] = 0;
      run->ctu_row_next[b] = (local % (size_t)picture.ctus_x + 1 < (size_t)picture.ctus_x) ? b + 1 : b;
    }
    use_version(run, version, ctu_base);

    /* recon blocks: tags against the count */
    block_count = dbf_block_order(picture.settings.width8, picture.settings.height8, NULL);
    positions = malloc(block_count * sizeof *positions);
    dbf_block_order(picture.settings.width8, picture.settings.height8, positions);
    if (recon_index + block_count > input->recon_count) {
      free(positions);
      free_picture(&picture);
      return dbf_fail("recon stream ends inside the picture that starts at block %zu", recon_index);
    }
    for (b = 0; b < block_count; b++) {
      const dbf_block_t *block = &input->recon[recon_index + b];
      uint16_t expected = positions[b].tag | (b == 0 ? TAG_PICTURE_START : 0);
      int i;
      int j;

      if ((block->tag & 0x3FFF) != expected) {
        if (!input->allow_tag_errors) {
          dbf_fail("recon block %zu has tag %04x, expected position tag %04x", recon_index + b, block->tag, expected);
          free(positions);
          free_picture(&picture);
          return -1;
        }
        output->tag_errors++;
      }
      for (j = 0; j < 4; j++) {
        for (i = 0; i < 4; i++) {
          int component = positions[b].component;

          picture.plane[component][plane_index(&picture, component, positions[b].x + i, positions[b].y + j)] = block->pixels[4 * j + i];
        }
      }
      run->ctu_recon_end[ctu_base + (size_t)positions[b].ctu] = recon_index + b + 1;
    }
    free(positions);
    picture.recon_count = block_count;

    /* parameter transfers: 64 per stripe */
    stripe_count = dbf_stripe_order(picture.settings.width8, picture.settings.height8, NULL);
    stripes = malloc(stripe_count * sizeof *stripes);
    dbf_stripe_order(picture.settings.width8, picture.settings.height8, stripes);
    if (param_index + 64 * stripe_count > input->param_count) {
      free(stripes);
      free_picture(&picture);
      return dbf_fail("param stream ends inside the picture that starts at recon block %zu", recon_index);
    }
    for (s = 0; s < stripe_count && status == 0; s++) {
      size_t first = param_index + 64 * s;
      const snapshot_t *snapshot = &run->param_snapshots[first];
      size_t ctu = ctu_base + (size_t)stripes[s].ctu;
      unsigned named = 0;
      int i;

      /* every word of a stripe takes the sets as its first transfer found them */
      for (i = 0; i < DBF_WORDS_PER_STRIPE && status == 0; i++) {
        size_t transfer = first + (size_t)i;
        uint32_t words[2];
        word_edges_t edges[2];
        int d;

        words[0] = (uint32_t)input->param[transfer];
        words[1] = (uint32_t)(input->param[transfer] >> 32);
        transfer_edges(&picture, &stripes[s], i, &edges[0], &edges[1]);
        for (d = 0; d < 2; d++) {
          int set = word_set(words[d], i, d);
          int version;
          int e;

          if (edges[d].count == 0) {
            continue;
          }
          version = bind_set(run, snapshot, set, "param transfer", transfer, first);
          if (version < 0) {
            status = -1;
            break;
          }
          named |= 1u << set;
          use_version(run, version, ctu);
          for (e = 0; e < edges[d].count; e++) {
            place_edge(edges[d].edge[e], words[d], edges[d].first_field[e], version);
          }
        }
        run->ctu_param_end[ctu] = transfer + 1;
      }
      run->stripe_sets[first / DBF_WORDS_PER_STRIPE] = named;
    }
    free(stripes);
    picture.param_count = 64 * stripe_count;

    /* filter and emit */
    if (status == 0) {
      output->pictures = grow(output->pictures, &run->picture_capacity, output->picture_count + 1, sizeof *output->pictures);
      output->pictures[output->picture_count].recon = (uint32_t)picture.recon_start;
      output->pictures[output->picture_count].param = (uint32_t)picture.param_start;
      output->pictures[output->picture_count].filt = (uint32_t)output->filt_count;
      output->pictures[output->picture_count].lswr = (uint32_t)output->lswr_count;
      output->picture_count++;
      status = filter_picture(run, &picture);
    }
    recon_index += picture.recon_count;
    param_index += picture.param_count;
    ctu_base += ctu_count;
    free_picture(&picture);
  }
  if (status != 0) {
    return -1;
  }
  if (param_index != input->param_count) {
    return dbf_fail("param stream has %zu transfers, the pictures take %zu", input->param_count, param_index);
  }
  output->ctu_count = ctu_base;
  if (check_retired_waits(run, ctu_base) != 0) {
    return -1;
  }
  return check_recommits(run);
}

int dbf_run(const dbf_run_input_t *input, dbf_run_output_t *output)
{
  run_t run;
  int status;

  memset(output, 0, sizeof *output);
  memset(&run, 0, sizeof run);
  run.input = input;
  run.output = output;
  run.recon_snapshots = calloc(input->recon_count + 1, sizeof(snapshot_t));
  run.param_snapshots = calloc(input->param_count + 1, sizeof(snapshot_t));
  run.stripe_sets = calloc(input->param_count / DBF_WORDS_PER_STRIPE + 1, sizeof(unsigned));

  status = run_ring_program(&run);
  if (status == 0) {
    status = run_pictures(&run);
  }

  free(run.versions);
  free(run.recon_snapshots);
  free(run.param_snapshots);
  free(run.waits);
  free(run.ctu_recon_end);
  free(run.ctu_param_end);
  free(run.ctu_commit_op);
  free(run.ctu_row_next);
  free(run.stripe_sets);
  free(run.starts);
  if (status != 0) {
    dbf_run_free(output);
  }
  return status;
}

void dbf_run_free(dbf_run_output_t *output)
{
  free(output->filt);
  free(output->lswr);
  free(output->pictures);
  output->filt = NULL;
  output->lswr = NULL;
  output->pictures = NULL;
  output->filt_count = 0;
  output->lswr_count = 0;
  output->picture_count = 0;
}
