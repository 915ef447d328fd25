// test_phase_metrics against the specification's distance for every 9-bit input pair and both modes
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include "Vtest_phase_metrics.h"
#include "verilated.h"

namespace {

const int COS[16] = {256, 255, 251, 245, 237, 226, 213, 198, 181, 162, 142, 121, 98, 74, 50, 25};
const int SIN[16] = {0, 25, 50, 74, 98, 121, 142, 162, 181, 198, 213, 226, 237, 245, 251, 255};
const int LATENCY = 7;

int clamp(int x, int low, int high) { return x < low ? low : x > high ? high : x; }

int magnitude(int x, bool qam16) {
  if (qam16) {
    int level = x >= 64 ? 96 : x >= 0 ? 32 : x >= -64 ? -32 : -96;
    return 2 * std::abs(clamp(x - level, -32, 32));
  }
  int level = x >= 0 ? 64 : -64;
  return std::abs(clamp(x - level, -64, 64));
}

// Arithmetic shifts on ints, as the specification's >>>
int distance(int yi, int yq, int b, bool qam16) {
  int ri = (yi * COS[b] + yq * SIN[b] + 128) >> 8;
  int rq = (yq * COS[b] - yi * SIN[b] + 128) >> 8;
  return magnitude(ri, qam16) + magnitude(rq, qam16);
}

struct Input {
  int yi, yq;
  bool qam16;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  // --plant=N changes the N-th expected distance, to show that a wrong value fails
  long plant = -1;
  for (int a = 1; a < argc; a++)
    if (!std::strncmp(argv[a], "--plant=", 8)) plant = std::atol(argv[a] + 8);

  Vtest_phase_metrics dut;
  dut.ce = 1;
  dut.clk = 0;
  dut.eval();

  std::deque<Input> in_flight;
  long checked = 0, mismatches = 0;
  // About one cycle in eight has ce low with other inputs on the ports, which
  // must change nothing
  unsigned seed = 12345;
  auto stall = [&]() {
    seed = seed * 1103515245u + 12345u;
    if ((seed >> 16) % 8 != 0) return;
    dut.ce = 0;
    dut.y_i = (seed >> 3) & 0x1ff;
    dut.y_q = (seed >> 12) & 0x1ff;
    dut.qam16 = (seed >> 21) & 1;
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
    dut.ce = 1;
  };

  auto step = [&](const Input* next) {
    stall();
    if (next) {
      dut.y_i = next->yi & 0x1ff;
      dut.y_q = next->yq & 0x1ff;
      dut.qam16 = next->qam16;
      in_flight.push_back(*next);
    } else {
      in_flight.push_back(Input{0, 0, false});
    }
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
    if ((long)in_flight.size() >= LATENCY) {
      Input done = in_flight.front();
      in_flight.pop_front();
      for (int b = 0; b < 16; b++) {
        int expected = distance(done.yi, done.yq, b, done.qam16);
        if (checked++ == plant) expected ^= 1;
        if ((int)dut.distance[b] != expected) {
          if (mismatches < 5)
            std::printf("FAIL: y (%d, %d), 16-QAM %d, phase %d: RTL %d, specification %d\n", done.yi, done.yq,
                        done.qam16, b, (int)dut.distance[b], expected);
          mismatches++;
        }
      }
    }
  };

  for (int qam16 = 0; qam16 < 2; qam16++)
    for (int yi = -256; yi < 256; yi++)
      for (int yq = -256; yq < 256; yq++) {
        Input in{yi, yq, qam16 != 0};
        step(&in);
      }
  for (int s = 0; s < LATENCY - 1; s++) step(nullptr);

  if (checked != 16L * (1 << 19)) {
    std::printf("FAIL: %ld distances compared, expected %ld\n", checked, 16L * (1 << 19));
    return 1;
  }
  if (mismatches) {
    std::printf("FAIL: %ld of %ld distances differ\n", mismatches, checked);
    return 1;
  }
  std::printf("metrics: all %ld distances (every 9-bit input pair, 16 phases, both modes, ce low on some cycles) match\n", checked);
  return 0;
}
