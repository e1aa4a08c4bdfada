/* Pupuke-DBF stream builders */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "dbf_stream.h"

void dbf_program_add(dbf_program_t *program, int op, uint32_t argument)
{
  if (program->count == program->capacity) {
    program->capacity = program->capacity ? 2 * program->capacity : 256;
    program->words = realloc(program->words, program->capacity * sizeof *program->words);
    if (!program->words) {
      fprintf(stderr, "dbf_stream: out of memory\n");
      exit(2);
    }
  }
  program->words[program->count++] = ((uint32_t)op << 24) | (argument & 0xFFFFFF);
}

void dbf_program_write(dbf_program_t *program, int index, int value)
{
  dbf_program_add(program, DBF_OP_WRITE, ((uint32_t)index << 16) | (((uint32_t)value & 0xFF) << 8));
}

void dbf_registers_from_settings(const dbf_settings_t *settings, uint8_t registers[DBF_REGISTERS])
{
  int i;

  memset(registers, 0, DBF_REGISTERS);
  registers[DBF_REG_CONTROL] = (uint8_t)((settings->vvc & 1) | ((settings->deblock_disable & 1) << 1));
  for (i = 0; i < 3; i++) {
    registers[DBF_REG_BETA_Y + 2 * i] = (uint8_t)(settings->beta_offset_div2[i] & 0x1F);
    registers[DBF_REG_TC_Y + 2 * i] = (uint8_t)(settings->tc_offset_div2[i] & 0x1F);
  }
  registers[DBF_REG_LADF_INTERVALS] = (uint8_t)(settings->ladf.intervals & 7);
  for (i = 0; i < 5; i++) {
    registers[DBF_REG_LADF_QP_OFFSET0 + i] = (uint8_t)(settings->ladf.qp_offset[i] & 0x7F);
  }

  /* write each bound low byte first */
  for (i = 0; i < 4; i++) {
    registers[DBF_REG_LADF_BOUND1 + 2 * i] = (uint8_t)(settings->ladf.lower_bound[i] & 0xFF);
    registers[DBF_REG_LADF_BOUND1 + 2 * i + 1] = (uint8_t)((settings->ladf.lower_bound[i] >> 8) & 3);
  }
  registers[DBF_REG_WIDTH8] = (uint8_t)(settings->width8 & 0xFF);
  registers[DBF_REG_WIDTH8 + 1] = (uint8_t)((settings->width8 >> 8) & 7);
  registers[DBF_REG_HEIGHT8] = (uint8_t)(settings->height8 & 0xFF);
  registers[DBF_REG_HEIGHT8 + 1] = (uint8_t)((settings->height8 >> 8) & 7);
  registers[DBF_REG_LS_BASE] = (uint8_t)(settings->ls_base & 0xFF);
  registers[DBF_REG_LS_BASE + 1] = (uint8_t)((settings->ls_base >> 8) & 0xFF);
  registers[DBF_REG_LS_BASE + 2] = (uint8_t)((settings->ls_base >> 16) & 3);
}

/* Write every settings register, so that no value is left from an earlier set */
void dbf_program_settings(dbf_program_t *program, const dbf_settings_t *settings)
{
  uint8_t registers[DBF_REGISTERS];
  int index;

  dbf_registers_from_settings(settings, registers);
  for (index = 0; index < DBF_REG_COMMIT; index++) {
    dbf_program_write(program, index, registers[index]);
  }
}

void dbf_program_commit(dbf_program_t *program, int set)
{
  dbf_program_add(program, DBF_OP_COMMIT, (uint32_t)(set & 7) << 16);
}

void dbf_program_wait_retired(dbf_program_t *program, int retired)
{
  dbf_program_add(program, DBF_OP_WAIT_RETIRED, (uint32_t)(retired & 0xFF) << 16);
}

void dbf_program_free(dbf_program_t *program)
{
  free(program->words);
  memset(program, 0, sizeof *program);
}

void dbf_image_alloc(dbf_image_t *image, int width8, int height8)
{
  int c;

  image->width8 = width8;
  image->height8 = height8;
  for (c = 0; c < 3; c++) {
    image->plane[c] = calloc((size_t)dbf_image_width(image, c) * (size_t)dbf_image_height(image, c), sizeof(uint16_t));
  }
}

void dbf_image_free(dbf_image_t *image)
{
  int c;

  for (c = 0; c < 3; c++) {
    free(image->plane[c]);
    image->plane[c] = NULL;
  }
}

int dbf_image_width(const dbf_image_t *image, int component)
{
  return component == 0 ? 8 * image->width8 : 4 * image->width8;
}

int dbf_image_height(const dbf_image_t *image, int component)
{
  return component == 0 ? 8 * image->height8 : 4 * image->height8;
}

uint16_t *dbf_image_sample(dbf_image_t *image, int component, int x, int y)
{
  return &image->plane[component][(size_t)y * (size_t)dbf_image_width(image, component) + (size_t)x];
}

size_t dbf_recon_from_image(const dbf_image_t *image, int set_id, dbf_block_t *blocks)
{
  size_t count = dbf_block_order(image->width8, image->height8, NULL);
  dbf_block_position_t *positions;
  size_t b;

  if (!blocks) {
    return count;
  }
  positions = malloc(count * sizeof *positions);
  dbf_block_order(image->width8, image->height8, positions);
  for (b = 0; b < count; b++) {
    int width = dbf_image_width(image, positions[b].component);
    int i;
    int j;

    blocks[b].tag = positions[b].tag;
    if (b == 0) {
      blocks[b].tag |= (uint16_t)((1u << 12) | ((uint32_t)(set_id & 3) << 14));
    }
    for (j = 0; j < 4; j++) {
      for (i = 0; i < 4; i++) {
        size_t index = (size_t)(positions[b].y + j) * (size_t)width + (size_t)(positions[b].x + i);

        blocks[b].pixels[4 * j + i] = image->plane[positions[b].component][index];
      }
    }
  }
  free(positions);
  return count;
}
