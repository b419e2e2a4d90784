#include "Vdnr_phase.h"
#include "harness.h"

// Record: I0, Q0, I1, Q1, phase0, phase1
int main(int argc, char** argv) {
  auto* dut = new Vdnr_phase;

  auto apply = [&](const Record& r) {
    dut->in_i0 = r[0] & 0xfff;
    dut->in_q0 = r[1] & 0xfff;
    dut->in_i1 = r[2] & 0xfff;
    dut->in_q1 = r[3] & 0xfff;
  };
  auto compare = [&](const Record& r, bool report) {
    bool ok = dut->phase0 == r[4] && dut->phase1 == r[5];
    if (!ok && report)
      fprintf(stderr, "I0 %d Q0 %d I1 %d Q1 %d: got %d %d, want %d %d\n", r[0], r[1], r[2], r[3],
              dut->phase0, dut->phase1, r[4], r[5]);
    return ok;
  };
  auto snapshot = [&]() { return (uint64_t)dut->phase0 << 16 | dut->phase1; };

  Bench bench(dut, 7, 6, apply, compare, snapshot);
  bench.arguments(argc, argv);
  bench.reset(3);
  return bench.run("phase");
}
