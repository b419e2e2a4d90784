#include "Vdnr_unwrap.h"
#include "harness.h"

// Record: m0, m1, scale, U[0..31], p0, p1, distance
int main(int argc, char** argv) {
  auto* dut = new Vdnr_unwrap;

  auto apply = [&](const Record& r) {
    dut->wrap_m0 = r[0];
    dut->wrap_m1 = r[1];
    dut->scale = r[2];
    for (int n = 0; n < 32; n++) put(dut->unwrap_table, 4 * n, 4, r[3 + n]);
    dut->phase0 = r[35];
    dut->phase1 = r[36];
  };
  auto compare = [&](const Record& r, bool report) {
    bool ok = dut->distance == r[37];
    if (!ok && report)
      fprintf(stderr, "m %d:%d scale %d p %d %d: got %d, want %d\n", r[0], r[1], r[2], r[35], r[36],
              dut->distance, r[37]);
    return ok;
  };
  auto snapshot = [&]() { return (uint64_t)dut->distance; };

  Bench bench(dut, 2, 38, apply, compare, snapshot);
  bench.settings_fields = 35;
  bench.settle = true;   // the unit copies its settings one advance before stage 9
  bench.arguments(argc, argv);
  bench.reset(3);
  return bench.run("unwrap");
}
