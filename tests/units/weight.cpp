#include "Vdnr_weight.h"
#include "harness.h"

// Record: shift, R[0..15], S[0..TAPS-1], threshold, then per tap D, A0, A1 and the weight
int main(int argc, char** argv) {
  auto* dut = new Vdnr_weight;
  const int settings = 18 + TAPS;

  auto apply = [&](const Record& r) {
    dut->shift = r[0];
    for (int i = 0; i < 16; i++) put(dut->range_table, 6 * i, 6, r[1 + i]);
    for (int t = 0; t < TAPS; t++) put(dut->spatial, 6 * t, 6, r[17 + t]);
    dut->threshold = r[17 + TAPS];
    for (int t = 0; t < TAPS; t++) {
      put(dut->tap_distance, 16 * t, 16, r[settings + t]);
      put(dut->tap_amp0, 8 * t, 8, r[settings + TAPS + t]);
      put(dut->tap_amp1, 8 * t, 8, r[settings + 2 * TAPS + t]);
    }
  };
  auto compare = [&](const Record& r, bool report) {
    bool ok = true;
    for (int t = 0; t < TAPS; t++) ok &= (int32_t)get(dut->weight, 8 * t, 8) == r[settings + 3 * TAPS + t];
    if (!ok && report) {
      fprintf(stderr, "shift %d threshold %d:", r[0], r[17 + TAPS]);
      for (int t = 0; t < TAPS; t++)
        fprintf(stderr, " [D %d got %d want %d]", r[settings + t], get(dut->weight, 8 * t, 8),
                r[settings + 3 * TAPS + t]);
      fprintf(stderr, "\n");
    }
    return ok;
  };
  auto snapshot = [&]() {
    std::vector<uint32_t> weights;
    for (int t = 0; t < TAPS; t++) weights.push_back(get(dut->weight, 8 * t, 8));
    return weights;
  };

  Bench bench(dut, 3, settings + 4 * TAPS, apply, compare, snapshot);
  bench.settings_fields = settings;
  bench.arguments(argc, argv);
  bench.reset(3);
  return bench.run("weight");
}
