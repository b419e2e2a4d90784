#include "Vdnr_reciprocal.h"
#include "harness.h"

// Record: total, reciprocal, shift, total_norm
int main(int argc, char** argv) {
  auto* dut = new Vdnr_reciprocal;

  auto apply = [&](const Record& r) { dut->total = r[0]; };
  auto compare = [&](const Record& r, bool report) {
    bool ok = dut->reciprocal == r[1] && dut->shift == r[2] && dut->total_norm == r[3];
    if (!ok && report)
      fprintf(stderr, "total %d: got %d %d %d, want %d %d %d\n", r[0], dut->reciprocal, dut->shift,
              dut->total_norm, r[1], r[2], r[3]);
    return ok;
  };
  auto snapshot = [&]() { return (uint64_t)dut->reciprocal << 20 | dut->shift << 12 | dut->total_norm; };

  Bench bench(dut, 3, 4, apply, compare, snapshot);
  bench.arguments(argc, argv);
  bench.reset(3);
  return bench.run("reciprocal");
}
