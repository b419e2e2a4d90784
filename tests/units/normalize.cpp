#include "Vnormalize_tb.h"
#include "harness.h"

// Record: total, sum_i, sum_q, result_i, result_q
int main(int argc, char** argv) {
  auto* dut = new Vnormalize_tb;

  auto apply = [&](const Record& r) {
    dut->total = r[0];
    dut->sum_i = r[1] & 0xffffff;
    dut->sum_q = r[2] & 0xffffff;
  };
  auto compare = [&](const Record& r, bool report) {
    int32_t result_i = sign_extend(dut->result_i, 12), result_q = sign_extend(dut->result_q, 12);
    bool ok = result_i == r[3] && result_q == r[4];
    if (!ok && report)
      fprintf(stderr, "total %d sums %d %d: got %d %d, want %d %d\n", r[0], r[1], r[2], result_i, result_q,
              r[3], r[4]);
    return ok;
  };
  auto snapshot = [&]() { return (uint64_t)dut->result_i << 12 | dut->result_q; };

  Bench bench(dut, 7, 5, apply, compare, snapshot);
  bench.arguments(argc, argv);
  bench.reset(3);
  return bench.run("normalize");
}
