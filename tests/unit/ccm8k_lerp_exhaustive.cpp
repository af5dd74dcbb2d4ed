// Every operand pair, fraction and corner order through both interpolators

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vccm8k_lerp_exhaustive.h"
#include "verilated.h"

namespace {

// Interpolate as the model does, in corner order
int reference(int low, int high, int fraction, int swap) {
  const int a = swap ? high : low;
  const int b = swap ? low : high;
  return a + (((b - a) * fraction + 128) >> 8);
}

int to_signed(unsigned value) {
  return value & 0x800 ? static_cast<int>(value) - 4096 : static_cast<int>(value);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: %s FIRST_FRACTION LAST_FRACTION\n", argv[0]);
    return 2;
  }
  const int first = std::atoi(argv[1]);
  const int last = std::atoi(argv[2]);
  if (first < 0 || last > 255 || first > last) {
    std::fprintf(stderr, "fractions must lie in 0..255\n");
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  auto model = std::make_unique<Vccm8k_lerp_exhaustive>(context.get());

  // A vector is registered at the operand edge and reaches the result two edges later
  int pending[2][4] = {};
  uint64_t cycles = 0;
  uint64_t checked = 0;
  uint64_t errors = 0;

  auto tick = [&](int low, int high, int fraction, int swap) {
    model->low = low & 0xFFF;
    model->high = high & 0xFFF;
    model->fraction = fraction;
    model->swap = swap;
    model->clk = 0;
    model->eval();
    model->clk = 1;
    model->eval();
    cycles++;

    // The vector applied two edges ago has reached the result
    const int* old = pending[cycles % 2];
    if (cycles > 2) {
      const int want = reference(old[0], old[1], old[2], old[3]);
      const int release = to_signed(model->release_result);
      const int grade = to_signed(model->grade_result);
      checked++;
      if (release != want || grade != want) {
        errors++;
        if (errors <= 10) {
          std::printf("MISMATCH low %d high %d fraction %d swap %d: release %d grade %d expected %d\n", old[0],
                      old[1], old[2], old[3], release, grade, want);
        }
      }
    }
    int* slot = pending[cycles % 2];
    slot[0] = low;
    slot[1] = high;
    slot[2] = fraction;
    slot[3] = swap;
  };

  for (int fraction = first; fraction <= last; fraction++) {
    for (int swap = 0; swap < 2; swap++) {
      for (int low = -2048; low < 2048; low++) {
        for (int high = -2048; high < 2048; high++) {
          tick(low, high, fraction, swap);
        }
      }
    }
    std::printf("lerp exhaustive: fraction %d done, %llu vectors checked, %llu errors\n", fraction,
                static_cast<unsigned long long>(checked), static_cast<unsigned long long>(errors));
    std::fflush(stdout);
  }

  // Drain the pipeline
  for (int n = 0; n < 2; n++) {
    tick(0, 0, 0, 0);
  }

  const uint64_t expected = static_cast<uint64_t>(last - first + 1) * 2 * 4096 * 4096;
  if (errors == 0 && checked == expected) {
    std::printf("lerp exhaustive: PASS fractions %d to %d, %llu vectors\n", first, last,
                static_cast<unsigned long long>(checked));
    return 0;
  }
  std::printf("lerp exhaustive: FAIL fractions %d to %d, %llu errors in %llu vectors\n", first, last,
              static_cast<unsigned long long>(errors), static_cast<unsigned long long>(checked));
  return 1;
}
