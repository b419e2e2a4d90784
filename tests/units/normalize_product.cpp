#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>

#include "Vdnr_normalize.h"
#include "Vdnr_normalize___024root.h"

// Record: total, reciprocal, shift, total_norm. Each total gets sums of its own,
// and the stage 19 product is compared with |sum| * R + 2^(24 - shift).

static uint64_t field(const VlWide<3>& port, int bit, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; b++) {
    int position = bit + b;
    value |= (uint64_t)((port[position / 32] >> (position % 32)) & 1u) << b;
  }
  return value;
}

int main(int argc, char** argv) {
  const int per_total = argc > 1 ? atoi(argv[1]) : 64;
  const uint64_t mask = (1ull << 38) - 1;
  auto* dut = new Vdnr_normalize;
  std::mt19937_64 random(7);
  int32_t record[4];
  long inputs = 0, moved[2] = {0, 0};
  int64_t largest[2] = {0, 0};

  dut->clk = 0;
  dut->reset = 0;
  dut->advance = 0;
  dut->scan_en = 0;

  while (fread(record, sizeof record, 1, stdin) == 1) {
    int64_t total = record[0], divisor = 8192 | record[1], shift = record[2];
    int64_t low = total ? -2048 * total : -(1 << 23), high = total ? 2047 * total : (1 << 23) - 1;
    dut->reciprocal = record[1];
    dut->shift = record[2];
    dut->total_norm = record[3];

    // Ends of the range first, then sums in range and anywhere in 24 bits
    for (int n = 0; n < per_total; n++) {
      int64_t sums[2];
      for (int c = 0; c < 2; c++) {
        if (n < 4) {
          const int64_t ends[4] = {low, high, 0, -1};
          sums[c] = ends[(n + c) % 4];
        } else if (n % 2) {
          sums[c] = low + (int64_t)(random() % (uint64_t)(high - low + 1));
        } else {
          sums[c] = (int64_t)(random() % (1ull << 24)) - (1 << 23);
        }
      }
      dut->sum_i = sums[0] & 0xffffff;
      dut->sum_q = sums[1] & 0xffffff;
      dut->eval();
      inputs++;

      for (int c = 0; c < 2; c++) {
        const auto& sum_row = dut->rootp->dnr_normalize__DOT__product_sum;
        const auto& carry_row = dut->rootp->dnr_normalize__DOT__product_carry;
        int64_t product = (int64_t)((field(sum_row, 38 * c, 38) + field(carry_row, 38 * c, 38)) & mask);
        int64_t expected = std::llabs(sums[c]) * divisor + (1ll << (24 - shift));
        int64_t change = std::llabs(product - expected);
        if (change) moved[c]++;
        if (change > largest[c]) largest[c] = change;
      }
    }
  }

  if (inputs == 0) {
    fprintf(stderr, "product: no records\n");
    return 1;
  }
  printf("product: %ld inputs, I moved %ld largest %lld, Q moved %ld largest %lld\n", inputs, moved[0],
         (long long)largest[0], moved[1], (long long)largest[1]);
  return 0;
}
