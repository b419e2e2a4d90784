#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#include "verilated.h"

using Record = std::vector<int32_t>;

// PORT FIELDS

inline void put(CData& port, int bit, int width, uint32_t value) {
  uint32_t mask = ((1u << width) - 1) << bit;
  port = (port & ~mask) | ((value << bit) & mask);
}

inline void put(SData& port, int bit, int width, uint32_t value) {
  uint32_t mask = ((1u << width) - 1) << bit;
  port = (port & ~mask) | ((value << bit) & mask);
}

inline void put(IData& port, int bit, int width, uint32_t value) {
  uint64_t mask = ((1ull << width) - 1) << bit;
  port = (uint32_t)((port & ~mask) | (((uint64_t)value << bit) & mask));
}

inline void put(QData& port, int bit, int width, uint32_t value) {
  uint64_t mask = ((1ull << width) - 1) << bit;
  port = (port & ~mask) | (((uint64_t)value << bit) & mask);
}

template <std::size_t N>
inline void put(VlWide<N>& port, int bit, int width, uint32_t value) {
  for (int b = 0; b < width; b++) {
    int position = bit + b;
    uint32_t mask = 1u << (position % 32);
    if ((value >> b) & 1) {
      port[position / 32] |= mask;
    } else {
      port[position / 32] &= ~mask;
    }
  }
}

inline uint32_t get(uint64_t port, int bit, int width) {
  return (uint32_t)((port >> bit) & ((1ull << width) - 1));
}

template <std::size_t N>
inline uint32_t get(const VlWide<N>& port, int bit, int width) {
  uint32_t value = 0;
  for (int b = 0; b < width; b++) {
    int position = bit + b;
    value |= ((port[position / 32] >> (position % 32)) & 1u) << b;
  }
  return value;
}

inline int32_t sign_extend(uint32_t value, int width) {
  return (int32_t)(value << (32 - width)) >> (32 - width);
}

// BENCH

// Records are int32 fields on stdin, inputs first and expected outputs last.
// A slot is compared after the unit's latency in advances, and a stall must
// hold every output.
template <class Dut, class Apply, class Compare, class Snapshot>
class Bench {
 public:
  Bench(Dut* dut, int latency, int fields, Apply apply, Compare compare, Snapshot snapshot)
      : dut_(dut), latency_(latency), fields_(fields), apply_(apply), compare_(compare),
        snapshot_(snapshot) {}

  int stall_percent = 25;
  int settings_fields = 0;   // leading fields that hold unit settings
  bool settle = false;       // settings need one advance ahead of the slot

  // A number sets the stall percentage. +stall_fault lets the unit advance in
  // stalled cycles, which the stall comparison must catch.
  void arguments(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 1 && argv[1][0] != '+') stall_percent = atoi(argv[1]);
    const char* match = Verilated::commandArgsPlusMatch("stall_fault");
    stall_fault_ = match && match[0];
  }

  void reset(int cycles) {
    dut_->scan_en = 0;
    dut_->advance = 0;
    dut_->reset = 1;
    for (int n = 0; n < cycles; n++) {
      dut_->clk = 0;
      dut_->eval();
      dut_->clk = 1;
      dut_->eval();
      cycles_++;
    }
    dut_->reset = 0;
  }

  int run(const char* name) {
    Record record(fields_), last(fields_, 0);
    const size_t bytes = fields_ * sizeof(int32_t);
    bool first = true;
    size_t got;

    while ((got = fread(record.data(), 1, bytes, stdin)) == bytes) {
      bool changed = first || !std::equal(record.begin(), record.begin() + settings_fields, last.begin());
      if (changed && !first) drain(last);
      if (changed && settle) step(record, false);
      step(record, true);
      last = record;
      first = false;
    }
    drain(last);

    if (got != 0) {
      fprintf(stderr, "%s: input ends inside a record\n", name);
      errors_++;
    }
    if (checked_ == 0) {
      fprintf(stderr, "%s: no records\n", name);
      errors_++;
    }
    printf("%s: %ld checked, %ld errors, %ld cycles\n", name, checked_, errors_, cycles_);
    return errors_ ? 1 : 0;
  }

 private:
  struct Slot {
    Record record;
    bool checked;
  };

  void step(const Record& record, bool checked) {
    apply_(record);
    for (;;) {
      bool advance = (int)(random_() % 100) >= stall_percent;
      dut_->clk = 0;
      dut_->advance = advance || stall_fault_;
      dut_->eval();
      auto before = snapshot_();
      dut_->clk = 1;
      dut_->eval();
      cycles_++;

      if (!advance) {
        if (snapshot_() != before && errors_++ < 10) fprintf(stderr, "output moved during a stall\n");
        continue;
      }

      queue_.push_back(Slot{record, checked});
      if ((int)queue_.size() == latency_) {
        const Slot& head = queue_.front();
        if (head.checked) {
          checked_++;
          if (!compare_(head.record, errors_ < 10)) errors_++;
        }
        queue_.pop_front();
      }
      return;
    }
  }

  void drain(const Record& last) {
    for (int n = 0; n < latency_; n++) step(last, false);
  }

  Dut* dut_;
  int latency_;
  int fields_;
  Apply apply_;
  Compare compare_;
  Snapshot snapshot_;
  std::deque<Slot> queue_;
  std::mt19937 random_{12345};
  long checked_ = 0;
  long errors_ = 0;
  long cycles_ = 0;
  bool stall_fault_ = false;
};
