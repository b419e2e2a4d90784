#include "Vdnr_weight_sum.h"
#include "harness.h"

// Record: w[0..TAPS-1], total
int main(int argc, char** argv) {
  auto* dut = new Vdnr_weight_sum;

  auto apply = [&](const Record& r) {
    for (int t = 0; t < TAPS; t++) put(dut->weight, 8 * t, 8, r[t]);
  };
  auto compare = [&](const Record& r, bool report) {
    bool ok = dut->total == r[TAPS];
    if (!ok && report) fprintf(stderr, "got %d, want %d\n", dut->total, r[TAPS]);
    return ok;
  };
  auto snapshot = [&]() { return (uint64_t)dut->total; };

  Bench bench(dut, 1, TAPS + 1, apply, compare, snapshot);
  bench.arguments(argc, argv);
  bench.reset(3);
  return bench.run("weight_sum");
}
