// Edge lane unit test
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vdbf_edge_lane.h"
#include "verilated.h"

extern "C" {
#include "dbf_model.h"
}

namespace {

// one expected line, due on a clock edge
struct Expected {
  uint64_t edge;
  uint64_t segment;
  dbf_lane_line_t line;
};

struct Counts {
  uint64_t segments = 0;
  uint64_t lines = 0;
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t modified_lines = 0;
  uint64_t written[2][2][8][8] = {};
};

const char *const kind_names[2][2] = {{"HEVC luma", "HEVC chroma"}, {"VVC luma", "VVC chroma"}};

std::mt19937_64 random_engine;

int pick(int low, int high)
{
  return std::uniform_int_distribution<int>(low, high)(random_engine);
}

int clip_pixel(int value)
{
  return value < 0 ? 0 : (value > DBF_PIXEL_MAX ? DBF_PIXEL_MAX : value);
}

// legal lengths per standard and component
std::vector<int> legal_lengths(int vvc, int chroma)
{
  if (!vvc && !chroma) {
    return {0, 3};
  }
  if (!vvc) {
    return {0, 1};
  }
  if (chroma) {
    return {0, 1, 3};
  }
  return {0, 1, 3, 5, 7};
}

dbf_field_t random_field(int vvc, int chroma)
{
  std::vector<int> lengths = legal_lengths(vvc, chroma);
  dbf_field_t field;

  field.bs = pick(0, 6) == 0 ? 0 : pick(1, 2);
  field.length_p = lengths[pick(0, (int)lengths.size() - 1)];
  field.length_q = lengths[pick(0, (int)lengths.size() - 1)];
  field.qp = pick(0, 7) == 0 ? pick(-64, 63) : pick(18, 63);
  return field;
}

void random_ladf(dbf_ladf_t *ladf)
{
  static const int choices[] = {0, 2, 3, 4, 5};
  int bound = 0;

  ladf->intervals = choices[pick(0, 4)];
  for (int i = 0; i < 5; i++) {
    ladf->qp_offset[i] = pick(0, 3) == 0 ? pick(-64, 63) : pick(-12, 12);
  }
  for (int i = 0; i < 4; i++) {
    bound += pick(1, 300);
    ladf->lower_bound[i] = bound > DBF_PIXEL_MAX ? DBF_PIXEL_MAX : bound;
  }
}

// fill one line with a pattern that reaches the filter decisions
void fill_line(uint16_t pixels[DBF_LINE_PIXELS], int pattern, int base, int slope, int step, int noise)
{
  for (int x = 0; x < DBF_LINE_PIXELS; x++) {
    int value = 0;

    switch (pattern) {
    case 0:
    case 1:
    case 2:
      value = base + slope * (x - 8) + (x >= 8 ? step : 0) + (noise ? pick(-noise, noise) : 0);
      break;
    case 3:
      value = pick(0, DBF_PIXEL_MAX);
      break;
    case 4: {
      static const int extremes[] = {0, 1, 2, 1021, 1022, 1023};
      value = extremes[pick(0, 5)];
      break;
    }
    default:
      value = x >= 8 ? (base > 511 ? 0 : DBF_PIXEL_MAX) : base;
      break;
    }
    pixels[x] = (uint16_t)clip_pixel(value);
  }
}

void random_lines(dbf_segment_t *segment)
{
  int pattern = pick(0, 5);
  int base = pick(0, DBF_PIXEL_MAX);
  int slope = pattern == 1 ? pick(-6, 6) : pick(-1, 1);
  int step = pick(0, 3) == 0 ? pick(-200, 200) : pick(-12, 12);
  int noise = pattern == 2 ? pick(1, 40) : pick(0, 2);

  for (int l = 0; l < DBF_SEGMENT_LINES; l++) {
    int line_pattern = pick(0, 7) == 0 ? pick(0, 5) : pattern;

    fill_line(segment->lines[l], line_pattern, base, slope, step, noise);
  }
}

void random_segment(dbf_segment_t *segment)
{
  std::memset(segment, 0, sizeof *segment);
  segment->chroma = pick(0, 2) == 0;
  segment->vvc = pick(0, 1);
  segment->enable = pick(0, 15) != 0;
  segment->field_a = random_field(segment->vvc, segment->chroma);
  segment->field_b = random_field(segment->vvc, segment->chroma);
  segment->beta_offset_div2 = pick(0, 3) == 0 ? pick(-16, 15) : pick(-6, 6);
  segment->tc_offset_div2 = pick(0, 3) == 0 ? pick(-16, 15) : pick(-6, 6);
  random_ladf(&segment->ladf);
  random_lines(segment);
}

// directed corner cases: every legal length pair, bs 0 to 2, both standards, both components
void directed_segments(std::vector<dbf_segment_t> *list)
{
  for (int vvc = 0; vvc < 2; vvc++) {
    for (int chroma = 0; chroma < 2; chroma++) {
      std::vector<int> lengths = legal_lengths(vvc, chroma);

      for (int length_p : lengths) {
        for (int length_q : lengths) {
          for (int bs = 0; bs < 3; bs++) {
            for (int pattern = 0; pattern < 6; pattern++) {
              for (int repeat = 0; repeat < 4; repeat++) {
                dbf_segment_t segment;

                random_segment(&segment);
                segment.vvc = vvc;
                segment.chroma = chroma;
                segment.enable = 1;
                segment.field_a.bs = bs;
                segment.field_a.length_p = length_p;
                segment.field_a.length_q = length_q;
                segment.field_a.qp = pick(30, 63);
                segment.field_b = random_field(vvc, chroma);
                segment.beta_offset_div2 = pick(0, 6);
                segment.tc_offset_div2 = pick(-2, 6);
                for (int l = 0; l < DBF_SEGMENT_LINES; l++) {
                  fill_line(segment.lines[l], pattern, pick(0, DBF_PIXEL_MAX), pick(-1, 1), pick(-8, 8), repeat == 3 ? 6 : pick(0, 1));
                }
                list->push_back(segment);
              }
            }
          }
        }
      }
    }
  }

  // chroma halves with different fields
  for (int i = 0; i < 400; i++) {
    dbf_segment_t segment;

    random_segment(&segment);
    segment.vvc = 1;
    segment.chroma = 1;
    segment.enable = 1;
    segment.field_a = random_field(1, 1);
    segment.field_b = random_field(1, 1);
    segment.field_a.qp = pick(20, 63);
    segment.field_b.qp = pick(20, 63);
    for (int l = 0; l < DBF_SEGMENT_LINES; l++) {
      fill_line(segment.lines[l], i % 3, pick(0, DBF_PIXEL_MAX), 0, pick(-6, 6), l < 2 ? 0 : pick(0, 30));
    }
    list->push_back(segment);
  }

  // luma-adaptive QP intervals around each bound
  for (int intervals : {0, 2, 3, 4, 5}) {
    for (int i = 0; i < 200; i++) {
      dbf_segment_t segment;
      int level;

      random_segment(&segment);
      segment.vvc = 1;
      segment.chroma = 0;
      segment.enable = 1;
      segment.field_a.bs = pick(1, 2);
      segment.field_a.qp = pick(10, 50);
      segment.ladf.intervals = intervals;
      for (int k = 0; k < 5; k++) {
        segment.ladf.qp_offset[k] = pick(-20, 20);
      }
      for (int k = 0; k < 4; k++) {
        segment.ladf.lower_bound[k] = 150 * (k + 1) + pick(-20, 20);
      }
      level = segment.ladf.lower_bound[pick(0, 3)] + pick(-1, 1);
      for (int l = 0; l < DBF_SEGMENT_LINES; l++) {
        fill_line(segment.lines[l], 0, level, 0, pick(-2, 2), 0);
      }
      list->push_back(segment);
    }
  }

  // gradients near the decision limits of the largest beta
  for (int i = 0; i < 2000; i++) {
    dbf_segment_t segment;

    random_segment(&segment);
    segment.enable = 1;
    segment.field_a.bs = pick(1, 2);
    segment.field_b.bs = pick(1, 2);
    segment.field_a.qp = pick(45, 63);
    segment.field_b.qp = pick(45, 63);
    segment.beta_offset_div2 = pick(4, 15);
    for (int l = 0; l < DBF_SEGMENT_LINES; l++) {
      fill_line(segment.lines[l], pick(0, 2), pick(100, 900), pick(-8, 8), pick(-60, 60), pick(4, 30));
    }
    list->push_back(segment);
  }

  // samples at 0 and 1023
  for (int i = 0; i < 400; i++) {
    dbf_segment_t segment;

    random_segment(&segment);
    segment.enable = 1;
    segment.field_a.bs = 2;
    segment.field_b.bs = 2;
    segment.field_a.qp = pick(40, 63);
    segment.field_b.qp = pick(40, 63);
    segment.tc_offset_div2 = pick(0, 15);
    segment.beta_offset_div2 = pick(0, 15);
    for (int l = 0; l < DBF_SEGMENT_LINES; l++) {
      fill_line(segment.lines[l], i % 2 ? 4 : 5, i % 4 < 2 ? 0 : DBF_PIXEL_MAX, 0, 0, 0);
    }
    list->push_back(segment);
  }
}

class LaneBench {
public:
  LaneBench() : context(new VerilatedContext), top(new Vdbf_edge_lane(context)) {}

  ~LaneBench()
  {
    top->final();
    delete top;
    delete context;
  }

  // one clock edge with the given inputs, then check the registered outputs
  void step(bool valid, const dbf_segment_t *segment)
  {
    top->clk = 0;
    top->segment_valid = valid;
    if (valid) {
      uint32_t bits[DBF_SEGMENT_WORDS];

      dbf_segment_pack(segment, bits);
      for (int w = 0; w < DBF_SEGMENT_WORDS; w++) {
        top->segment[w] = bits[w];
      }
    } else {
      for (int w = 0; w < DBF_SEGMENT_WORDS; w++) {
        top->segment[w] = (uint32_t)random_engine();
      }
    }
    top->eval();
    top->clk = 1;
    top->eval();
    edge++;
    check_outputs();
  }

  // reset drops every line in flight
  void reset_cycles(int cycles)
  {
    pending.clear();
    top->reset = 1;
    for (int i = 0; i < cycles; i++) {
      step(false, nullptr);
    }
    top->reset = 0;
  }

  // load a segment on the next edge and queue its four lines
  bool load(const dbf_segment_t *segment, uint64_t number)
  {
    dbf_lane_line_t lines[DBF_SEGMENT_LINES];

    if (dbf_filter_segment(segment, lines) != 0) {
      std::printf("lane: segment %llu is illegal: %s\n", (unsigned long long)number, dbf_last_error());
      counts.failed++;
      return false;
    }
    for (int l = 0; l < DBF_SEGMENT_LINES; l++) {
      Expected expected;

      expected.edge = edge + 1 + 5 + l;
      expected.segment = number;
      expected.line = lines[l];
      pending.push_back(expected);
      if (lines[l].modified) {
        counts.modified_lines++;
      }
      count_written(segment, lines[l].modified);
    }
    counts.segments++;
    step(true, segment);
    return true;
  }

  void drain()
  {
    for (int i = 0; i < 12; i++) {
      step(false, nullptr);
    }
    if (!pending.empty()) {
      report("lines still pending after drain");
    }
  }

  // tally written samples per side, to show which filters were reached
  void count_written(const dbf_segment_t *segment, uint16_t modified)
  {
    int count_p = 0;
    int count_q = 0;

    for (int x = 0; x < 8; x++) {
      count_p += (modified >> x) & 1;
      count_q += (modified >> (8 + x)) & 1;
    }
    counts.written[segment->vvc][segment->chroma][count_p][count_q]++;
  }

  void print_coverage() const
  {
    for (int vvc = 0; vvc < 2; vvc++) {
      for (int chroma = 0; chroma < 2; chroma++) {
        std::printf("lane: %-11s lines by written P,Q samples:", kind_names[vvc][chroma]);
        for (int p = 0; p < 8; p++) {
          for (int q = 0; q < 8; q++) {
            if (counts.written[vvc][chroma][p][q]) {
              std::printf(" %d,%d=%llu", p, q, (unsigned long long)counts.written[vvc][chroma][p][q]);
            }
          }
        }
        std::printf("\n");
      }
    }
  }

  Counts counts;

private:
  void report(const char *message)
  {
    counts.failed++;
    if (counts.failed <= 20) {
      std::printf("lane: FAIL at edge %llu: %s\n", (unsigned long long)edge, message);
    }
  }

  void check_outputs()
  {
    bool due = !pending.empty() && pending.front().edge == edge;

    if (!due) {
      if (top->line_valid) {
        report("line_valid high with no line due");
      }
      return;
    }

    Expected expected = pending.front();
    uint32_t packed[DBF_LANE_LINE_WORDS];
    bool match = true;

    pending.pop_front();
    counts.lines++;
    if (!top->line_valid) {
      report("line_valid low when a line is due");
      return;
    }
    dbf_lane_line_pack(&expected.line, packed);
    for (int w = 0; w < DBF_LANE_LINE_WORDS; w++) {
      uint32_t mask = w == DBF_LANE_LINE_WORDS - 1 ? (1u << (DBF_LANE_LINE_BITS - 32 * w)) - 1 : 0xFFFFFFFFu;

      if ((top->line[w] & mask) != (packed[w] & mask)) {
        match = false;
      }
    }
    if (match) {
      counts.passed++;
      return;
    }
    counts.failed++;
    if (counts.failed <= 20) {
      print_mismatch(expected);
    }
  }

  void print_mismatch(const Expected &expected)
  {
    uint32_t got[DBF_LANE_LINE_WORDS];

    for (int w = 0; w < DBF_LANE_LINE_WORDS; w++) {
      got[w] = top->line[w];
    }
    std::printf("lane: FAIL segment %llu line %d at edge %llu\n", (unsigned long long)expected.segment, expected.line.index,
                (unsigned long long)edge);
    std::printf("  expected modified %04x index %d pixels", expected.line.modified, expected.line.index);
    for (int x = 0; x < DBF_LINE_PIXELS; x++) {
      std::printf(" %4d", expected.line.pixels[x]);
    }
    std::printf("\n  got      modified %04x index %d pixels", (got[5] & 0xFFFF), (got[5] >> 16) & 3);
    for (int x = 0; x < DBF_LINE_PIXELS; x++) {
      int bit = 10 * x;
      uint32_t value = (got[bit >> 5] >> (bit & 31));

      if ((bit & 31) > 22) {
        value |= got[(bit >> 5) + 1] << (32 - (bit & 31));
      }
      std::printf(" %4u", value & 0x3FF);
    }
    std::printf("\n");
  }

  VerilatedContext *context;
  Vdbf_edge_lane *top;
  std::deque<Expected> pending;
  uint64_t edge = 0;
};

}  // namespace

int main(int argc, char **argv)
{
  uint64_t seed = 1;
  uint64_t random_count = 200000;

  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];

    if (argument.rfind("--seed=", 0) == 0) {
      seed = std::strtoull(argument.c_str() + 7, nullptr, 10);
    } else if (argument.rfind("--segments=", 0) == 0) {
      random_count = std::strtoull(argument.c_str() + 11, nullptr, 10);
    }
  }
  random_engine.seed(seed);
  dbf_set_quiet(1);

  LaneBench bench;
  std::vector<dbf_segment_t> directed;
  uint64_t number = 0;

  // reset, then directed cases at the full rate
  bench.reset_cycles(4);
  directed_segments(&directed);
  std::printf("lane: seed %llu, %zu directed segments\n", (unsigned long long)seed, directed.size());
  for (const dbf_segment_t &segment : directed) {
    bench.load(&segment, number++);
    for (int gap = 0; gap < 3; gap++) {
      bench.step(false, nullptr);
    }
  }
  bench.drain();
  std::printf("lane: directed done, %llu lines checked\n", (unsigned long long)bench.counts.lines);

  // random segments, mostly every 4 cycles, sometimes with longer gaps
  for (uint64_t i = 0; i < random_count; i++) {
    dbf_segment_t segment;
    int gap = pick(0, 9) == 0 ? pick(4, 8) : 3;

    random_segment(&segment);
    bench.load(&segment, number++);
    for (int g = 0; g < gap; g++) {
      bench.step(false, nullptr);
    }
    if (i % 50000 == 49999) {
      std::printf("lane: %llu random segments sent\n", (unsigned long long)(i + 1));
    }
  }
  bench.drain();

  // reset in mid-traffic, then a segment on the first edge after it
  for (int delay = 0; delay < 9; delay++) {
    dbf_segment_t segment;

    random_segment(&segment);
    bench.load(&segment, number++);
    for (int d = 0; d < delay; d++) {
      bench.step(false, nullptr);
    }
    bench.reset_cycles(1 + delay % 3);
    for (int i = 0; i < 3; i++) {
      random_segment(&segment);
      bench.load(&segment, number++);
      for (int gap = 0; gap < 3; gap++) {
        bench.step(false, nullptr);
      }
    }
    bench.drain();
  }
  std::printf("lane: resets in mid-traffic done\n");

  bench.print_coverage();
  std::printf("lane: %llu segments sent, %llu lines compared, %llu lines with modified samples\n", (unsigned long long)bench.counts.segments,
              (unsigned long long)bench.counts.lines, (unsigned long long)bench.counts.modified_lines);
  std::printf("lane: %llu passed, %llu failed\n", (unsigned long long)bench.counts.passed, (unsigned long long)bench.counts.failed);
  return bench.counts.failed == 0 ? 0 : 1;
}
