#include <algorithm>
#include <cmath>
#include <cstdlib>

#include "samodel/receiver.hpp"

namespace samodel::fixed {

namespace {
unsigned bit_length(uint64_t value) {
    unsigned bits = 0;
    for (; value; value >>= 1) ++bits;
    return bits;
}
}  // namespace

FourthPower fourth_power(int i, int q) {
    int32_t a = i * i - q * q;
    int32_t b = 2 * i * q;
    int32_t a1 = static_cast<int32_t>(asr(a, 5));
    int32_t b1 = static_cast<int32_t>(asr(b, 5));
    int32_t c = (a1 + b1) * (a1 - b1);
    int32_t d = 2 * a1 * b1;
    return {static_cast<int32_t>(asr(c, 8)), static_cast<int32_t>(asr(d, 8))};
}

int32_t cordic_angle(int64_t re, int64_t im) {
    if (re == 0 && im == 0) return 0;

    uint64_t magnitude = std::max(static_cast<uint64_t>(re < 0 ? -re : re), static_cast<uint64_t>(im < 0 ? -im : im));
    unsigned bits = bit_length(magnitude);
    unsigned shift = bits > 16 ? bits - 16 : 0;
    int64_t x = asr(re, shift);
    int64_t y = asr(im, shift);

    int64_t zacc = 0;
    if (x < 0) {
        x = -x;
        y = -y;
        zacc = 32768;
    }

    for (unsigned i = 0; i < 16; ++i) {
        int64_t xs = asr(x, i);
        int64_t ys = asr(y, i);
        if (y >= 0) {
            x += ys;
            y -= xs;
            zacc += cordic_table[i];
        } else {
            x -= ys;
            y += xs;
            zacc -= cordic_table[i];
        }
    }

    int32_t angle = static_cast<int32_t>(zacc & 0xffff);
    return angle >= 32768 ? angle - 65536 : angle;
}

int32_t combine_angles(int32_t a1, int32_t a8, int32_t a64) {
    int64_t f1 = 64 * int64_t{a1};
    int64_t m8 = asr(f1 - 8 * int64_t{a8} + (1 << 18), 19);
    int64_t f8 = 8 * int64_t{a8} + (m8 << 19);
    int64_t m64 = asr(f8 - a64 + (1 << 15), 16);
    int64_t f = a64 + (m64 << 16);

    // held as a 24-bit signed word
    f &= 0xffffff;
    return static_cast<int32_t>(f >= 0x800000 ? f - 0x1000000 : f);
}

Estimate estimate_frequency(const std::vector<IQ>& symbols, bool qam16) {
    size_t count = std::min<size_t>(symbols.size(), estimator_symbols);
    std::vector<FourthPower> z(count, FourthPower{0, 0});
    for (size_t k = 0; k < count; ++k)
        if (!(qam16 && middle_ring(symbols[k].i, symbols[k].q))) z[k] = fourth_power(symbols[k].i, symbols[k].q);

    Estimate est;
    for (unsigned lag_index = 0; lag_index < 3; ++lag_index) {
        size_t lag = static_cast<size_t>(estimator_lags[lag_index]);
        int64_t re = 0, im = 0;
        for (size_t k = lag; k < count; ++k) {
            re += int64_t{z[k].c} * z[k - lag].c + int64_t{z[k].d} * z[k - lag].d;
            im += int64_t{z[k].d} * z[k - lag].c - int64_t{z[k].c} * z[k - lag].d;
        }
        est.re[lag_index] = re;
        est.im[lag_index] = im;
        est.angle[lag_index] = cordic_angle(re, im);
    }
    est.frequency_word = combine_angles(est.angle[0], est.angle[1], est.angle[2]);
    return est;
}

static int16_t round_scaled(double scale, double value) {
    return static_cast<int16_t>(std::round(scale * value));  // half away from zero
}

const std::array<CosSin, 1024>& derotator_table() {
    static const std::array<CosSin, 1024> table = [] {
        std::array<CosSin, 1024> t{};
        for (int j = 0; j < 1024; ++j) {
            double angle = 2.0 * M_PI * j / 1024.0;
            t[j] = {round_scaled(511.0, std::cos(angle)), round_scaled(511.0, std::sin(angle))};
        }
        return t;
    }();
    return table;
}

unsigned derotator_index(int32_t frequency_word, uint32_t k) {
    uint32_t phase = static_cast<uint32_t>((int64_t{frequency_word} * k) & 0xffffff);
    return ((phase + (1u << 13)) >> 14) & 1023u;
}

const std::array<CosSin, 16>& test_phase_table() {
    static const std::array<CosSin, 16> table = [] {
        constexpr int16_t c[9] = {256, 255, 251, 245, 237, 226, 213, 198, 181};
        constexpr int16_t s[9] = {0, 25, 50, 74, 98, 121, 142, 162, 181};
        std::array<CosSin, 16> t{};
        for (int b = 0; b <= 8; ++b) t[b] = {c[b], s[b]};
        for (int b = 9; b < 16; ++b) t[b] = {s[16 - b], c[16 - b]};
        return t;
    }();
    return table;
}

int slice_level(bool qam16, int x) {
    if (!qam16) return x >= 0 ? 64 : -64;
    if (x >= 64) return 96;
    if (x >= 0) return 32;
    if (x >= -64) return -32;
    return -96;
}

int distance(bool qam16, int ri, int rq) {
    int limit = qam16 ? 32 : 64;
    int ei = std::clamp(ri - slice_level(qam16, ri), -limit, limit);
    int eq = std::clamp(rq - slice_level(qam16, rq), -limit, limit);
    return (std::abs(ei) + std::abs(eq)) << (qam16 ? 1 : 0);
}

}  // namespace samodel::fixed
