#include "Vdnr_accumulate.h"
#include "harness.h"

// Record: w[0..TAPS-1] of slot n, I and Q of every tap of slot n-1, sum_i and sum_q of slot n.
// The tap values enter one stage after the weights.
int main(int argc, char** argv) {
  auto* dut = new Vdnr_accumulate;

  auto apply = [&](const Record& r) {
    for (int t = 0; t < TAPS; t++) {
      put(dut->weight, 8 * t, 8, r[t]);
      put(dut->tap_i, 12 * t, 12, r[TAPS + t]);
      put(dut->tap_q, 12 * t, 12, r[2 * TAPS + t]);
    }
  };
  auto compare = [&](const Record& r, bool report) {
    int32_t sum_i = sign_extend(dut->sum_i, 24), sum_q = sign_extend(dut->sum_q, 24);
    bool ok = sum_i == r[3 * TAPS] && sum_q == r[3 * TAPS + 1];
    if (!ok && report) fprintf(stderr, "got %d %d, want %d %d\n", sum_i, sum_q, r[3 * TAPS], r[3 * TAPS + 1]);
    return ok;
  };
  auto snapshot = [&]() { return (uint64_t)dut->sum_i << 24 | dut->sum_q; };

  Bench bench(dut, 4, 3 * TAPS + 2, apply, compare, snapshot);
  bench.arguments(argc, argv);
  bench.reset(3);
  return bench.run("accumulate");
}
