// The fixed receiver's per-symbol trace against a second, literal reading of
// the chain formulas (derotator, test phases, slicer, window, minimum, unwrap, decision)
#include <cmath>
#include <cstdlib>
#include <sstream>

#include "check.hpp"
#include "samodel/samodel.hpp"

using namespace samodel;

namespace {

int floor_shift(long value, int shift) { return static_cast<int>(std::floor(static_cast<double>(value) / (1 << shift))); }

int level16(int x) { return x >= 64 ? 96 : x >= 0 ? 32 : x >= -64 ? -32 : -96; }
int level4(int x) { return x >= 0 ? 64 : -64; }

void compare(const Mode& mode, const std::vector<IQ>& symbols) {
    BlockTrace trace;
    PolarizationResult result = FixedReceiver(mode).run(symbols, &trace);
    int32_t f = result.frequency_word;
    size_t n = symbols.size();

    // estimator sums over the first 1,440 symbols; in 16-QAM the middle ring
    // (6,144 <= I*I + Q*Q <= 14,336) gives z = 0
    std::vector<long long> zc(1440), zd(1440);
    for (size_t k = 0; k < 1440 && k < n; ++k) {
        long power = symbols[k].i * symbols[k].i + symbols[k].q * symbols[k].q;
        if (mode.qam16 && power >= 6144 && power <= 14336) continue;
        long a = symbols[k].i * symbols[k].i - symbols[k].q * symbols[k].q;
        long b = 2 * symbols[k].i * symbols[k].q;
        long a1 = floor_shift(a, 5), b1 = floor_shift(b, 5);
        zc[k] = floor_shift(a1 * a1 - b1 * b1, 8);
        zd[k] = floor_shift(2 * a1 * b1, 8);
    }
    const int lags[3] = {1, 8, 64};
    for (int l = 0; l < 3; ++l) {
        long long re = 0, im = 0;
        for (size_t k = static_cast<size_t>(lags[l]); k < 1440 && k < n; ++k) {
            re += zc[k] * zc[k - lags[l]] + zd[k] * zd[k - lags[l]];
            im += zd[k] * zc[k - lags[l]] - zc[k] * zd[k - lags[l]];
        }
        CHECK_EQ(trace.estimate.re[l], re);
        CHECK_EQ(trace.estimate.im[l], im);
        CHECK_EQ(trace.estimate.angle[l], fixed::cordic_angle(re, im));
    }
    CHECK_EQ(f, fixed::combine_angles(trace.estimate.angle[0], trace.estimate.angle[1], trace.estimate.angle[2]));
    const double two_pi = 6.283185307179586476925;
    const int cb[16] = {256, 255, 251, 245, 237, 226, 213, 198, 181, 162, 142, 121, 98, 74, 50, 25};
    const int sb[16] = {0, 25, 50, 74, 98, 121, 142, 162, 181, 198, 213, 226, 237, 245, 251, 255};

    std::vector<int> yi(n), yq(n);
    std::vector<std::array<int, 16>> d(n);
    int wrong = 0;
    for (size_t k = 0; k < n; ++k) {
        long p = static_cast<long>((static_cast<long long>(f) * static_cast<long long>(k)) % (1LL << 24));
        if (p < 0) p += 1L << 24;
        int j = static_cast<int>(((p + (1 << 13)) >> 14) % 1024);
        int c = static_cast<int>(std::round(511 * std::cos(two_pi * j / 1024)));
        int s = static_cast<int>(std::round(511 * std::sin(two_pi * j / 1024)));
        int i = symbols[k].i, q = symbols[k].q;
        yi[k] = floor_shift(i * c + q * s + 256, 9);
        yq[k] = floor_shift(q * c - i * s + 256, 9);
        wrong += trace.symbols[k].phase != static_cast<uint32_t>(p) || trace.symbols[k].table_index != j;
        wrong += trace.symbols[k].yi != yi[k] || trace.symbols[k].yq != yq[k];
        for (int b = 0; b < 16; ++b) {
            int ri = floor_shift(yi[k] * cb[b] + yq[k] * sb[b] + 128, 8);
            int rq = floor_shift(yq[k] * cb[b] - yi[k] * sb[b] + 128, 8);
            if (mode.qam16) {
                int ei = std::max(-32, std::min(32, ri - level16(ri)));
                int eq = std::max(-32, std::min(32, rq - level16(rq)));
                d[k][b] = 2 * (std::abs(ei) + std::abs(eq));
            } else {
                int ei = std::max(-64, std::min(64, ri - level4(ri)));
                int eq = std::max(-64, std::min(64, rq - level4(rq)));
                d[k][b] = std::abs(ei) + std::abs(eq);
            }
        }
    }
    CHECK_EQ(wrong, 0);

    // one phase per cycle of three symbols, the window N = 3M symbols of the
    // cycles c - (M-1)/2 to c + (M-1)/2 inside the block
    long half_cycles = (static_cast<long>(mode.window) / 3 - 1) / 2;
    int stride = static_cast<int>(16 / mode.phases);
    int q = 0, previous = 0, best = 0;
    wrong = 0;
    for (long k = 0; k < static_cast<long>(n); ++k) {
        long c = k / 3;
        if (k % 3 == 0) {
            int best_sum = 0;
            best = -1;
            for (int b = 0; b < 16; ++b) {
                int sum = 0;
                for (long m = 3 * (c - half_cycles); m < 3 * (c + half_cycles + 1); ++m)
                    if (m >= 0 && m < static_cast<long>(n)) sum += d[m][b];
                for (long j = k; j < k + 3 && j < static_cast<long>(n); ++j) wrong += trace.symbols[j].window[b] != sum;
                if (b % stride == 0 && (best < 0 || sum < best_sum)) {
                    best = b;
                    best_sum = sum;
                }
            }
            if (c > 0) {
                int delta = best - previous;
                q = (q + (delta > 8 ? -1 : delta < -8 ? 1 : 0) + 4) % 4;
            }
            previous = best;
        }
        int zi = floor_shift(yi[k] * cb[best] + yq[k] * sb[best] + 128, 8);
        int zq = floor_shift(yq[k] * cb[best] - yi[k] * sb[best] + 128, 8);
        int li = mode.qam16 ? level16(zi) : level4(zi), lq = mode.qam16 ? level16(zq) : level4(zq);
        int m = li > 0 ? (lq > 0 ? 0 : 3) : (lq > 0 ? 1 : 2);
        int qa = ((m - q) % 4 + 4) % 4;
        wrong += trace.symbols[k].bh != best || trace.symbols[k].q != q;
        wrong += trace.symbols[k].zi != zi || trace.symbols[k].zq != zq || trace.symbols[k].m != m;
        wrong += trace.symbols[k].qa != qa;
        if (mode.qam16) {
            int ui = li, uq = lq;  // turn back into quadrant 0
            for (int t = 0; t < m; ++t) {
                int keep = ui;
                ui = uq;
                uq = -keep;
            }
            wrong += trace.symbols[k].t2 != (ui == 96) || trace.symbols[k].t3 != (uq == 96);
        }
    }
    CHECK_EQ(wrong, 0);
}

}  // namespace

int main() {
    Random random(17);
    for (unsigned control : {0x03u, 0x02u, 0x01u, 0x00u, 0x07u, 0x1bu, 0x33u, 0x2cu}) {
        Mode mode = Mode::from_control(control);

        // a noisy block from the channel, with a large frequency offset
        std::istringstream in("seed 5\nblocks 1\nblock_symbols 3000\nesn0_db 12\nfreq_offset -0.01\nlinewidth 1e-4\n");
        Case c = parse_case(in, "trace");
        c.mode = mode;
        Stimulus stimulus(c);
        BlockStimulus block;
        stimulus.next(block);
        compare(mode, block.x);

        // random symbols over the full int8 range
        std::vector<IQ> symbols(2000);
        for (auto& s : symbols) s = {static_cast<int8_t>(random.below(256)), static_cast<int8_t>(random.below(256))};
        compare(mode, symbols);
    }
    return check::finish("test_trace");
}
