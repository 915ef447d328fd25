#include <algorithm>
#include <cmath>
#include <complex>

#include "phase_search.hpp"
#include "samodel/receiver.hpp"

namespace samodel {

namespace {

constexpr double two_pi = 6.283185307179586476925;

int slice_level(bool qam16, double x) {
    if (!qam16) return x >= 0.0 ? 64 : -64;
    if (x >= 64.0) return 96;
    if (x >= 0.0) return 32;
    if (x >= -64.0) return -32;
    return -96;
}

// Clipped L1 distance, or the clipped squared distance of the per-symbol
// reference
double distance(bool qam16, bool squared, double ri, double rq) {
    double limit = qam16 ? 32.0 : 64.0;
    double ei = std::clamp(ri - slice_level(qam16, ri), -limit, limit);
    double eq = std::clamp(rq - slice_level(qam16, rq), -limit, limit);
    if (squared) return (ei * ei + eq * eq) / (qam16 ? 16.0 : 64.0);
    return (std::fabs(ei) + std::fabs(eq)) * (qam16 ? 2.0 : 1.0);
}

// Window of the per-symbol reference for each window code: 64, 32, 16, 8
unsigned per_symbol_window(unsigned window) { return window == 63 ? 64 : window == 33 ? 32 : window == 15 ? 16 : 8; }

}  // namespace

FloatReceiver::FloatReceiver(Mode mode, Search search) : mode_(mode), search_(search) {}

double FloatReceiver::estimate_frequency(const std::vector<IQ>& symbols, bool qam16) {
    size_t count = std::min<size_t>(symbols.size(), fixed::estimator_symbols);
    std::vector<std::complex<double>> z(count, 0.0);
    for (size_t k = 0; k < count; ++k) {
        if (qam16 && fixed::middle_ring(symbols[k].i, symbols[k].q)) continue;
        std::complex<double> s(symbols[k].i, symbols[k].q);
        std::complex<double> s2 = s * s;
        z[k] = s2 * s2;
    }

    // lag angles in turns, then each finer lag unwrapped with the coarser one
    std::array<double, 3> angle{};
    for (unsigned lag_index = 0; lag_index < 3; ++lag_index) {
        size_t lag = static_cast<size_t>(fixed::estimator_lags[lag_index]);
        std::complex<double> sum = 0.0;
        for (size_t k = lag; k < count; ++k) sum += z[k] * std::conj(z[k - lag]);
        angle[lag_index] = std::atan2(sum.imag(), sum.real()) / two_pi;
    }

    double f1 = angle[0] / 4.0;
    double f8 = (angle[1] + std::floor(32.0 * f1 - angle[1] + 0.5)) / 32.0;
    double f64 = (angle[2] + std::floor(256.0 * f8 - angle[2] + 0.5)) / 256.0;
    return f64;
}

PolarizationResult FloatReceiver::run(const std::vector<IQ>& symbols) const {
    size_t n = symbols.size();
    bool qam16 = mode_.qam16;
    unsigned b_step = 16 / mode_.phases;
    bool per_symbol = search_ == Search::per_symbol_squared;
    double frequency = estimate_frequency(symbols, qam16);

    std::array<std::complex<double>, 16> test_phase;
    for (unsigned b = 0; b < 16; ++b) test_phase[b] = std::polar(1.0, -two_pi * b / 64.0);

    std::vector<std::complex<double>> y(n);
    std::vector<double> distances(n * 16, 0.0);
    for (size_t k = 0; k < n; ++k) {
        double turns = frequency * static_cast<double>(k);
        turns -= std::floor(turns);
        y[k] = std::complex<double>(symbols[k].i, symbols[k].q) * std::polar(1.0, -two_pi * turns);
        for (unsigned b = 0; b < 16; b += b_step) {
            std::complex<double> r = y[k] * test_phase[b];
            distances[k * 16 + b] = distance(qam16, per_symbol, r.real(), r.imag());
        }
    }

    std::vector<uint8_t> bh, quadrant;
    if (per_symbol)
        detail::search_phases_per_symbol<double>(mode_, per_symbol_window(mode_.window), distances, n, bh, quadrant);
    else
        detail::search_phases<double>(mode_, distances, n, false, bh, quadrant, nullptr);

    std::vector<Decision> decisions(n);
    for (size_t k = 0; k < n; ++k) {
        std::complex<double> z = y[k] * test_phase[bh[k]];
        int level_i = slice_level(qam16, z.real());
        int level_q = slice_level(qam16, z.imag());
        unsigned m = detail::point_quadrant(level_i, level_q);
        Decision& decision = decisions[k];
        decision.qa = static_cast<uint8_t>((m - quadrant[k]) & 3u);
        decision.t2 = decision.t3 = -1;
        if (qam16) detail::inner_bits(level_i, level_q, m, decision.t2, decision.t3);
    }

    PolarizationResult result = decode_block(mode_, decisions, nullptr);
    result.frequency_word = static_cast<int32_t>(std::lround(frequency * 16777216.0));
    return result;
}

}  // namespace samodel
