#include "samodel/pattern.hpp"

#include "samodel/random.hpp"

namespace samodel {

uint32_t Mode::control() const {
    uint32_t phase_code = phases == 8 ? 1u : phases == 4 ? 2u : 0u;
    uint32_t window_code = window == 33 ? 1u : window == 15 ? 2u : window == 9 ? 3u : 0u;
    return (qam16 ? 1u : 0u) | (differential ? 2u : 0u) | (phase_code << 2) | (window_code << 4);
}

Mode Mode::from_control(uint32_t phase_ctrl) {
    Mode mode;
    mode.qam16 = phase_ctrl & 1u;
    mode.differential = (phase_ctrl >> 1) & 1u;
    static constexpr unsigned phase_values[4] = {16, 8, 4, 16};
    static constexpr unsigned window_values[4] = {63, 33, 15, 9};
    mode.phases = phase_values[(phase_ctrl >> 2) & 3u];
    mode.window = window_values[(phase_ctrl >> 4) & 3u];
    return mode;
}

bool Mode::valid() const {
    return (phases == 16 || phases == 8 || phases == 4) &&
           (window == 63 || window == 33 || window == 15 || window == 9);
}

uint64_t PolarizationResult::total_bits() const {
    uint64_t sum = 0;
    for (const auto& t : tributary) sum += t.bits;
    return sum;
}

uint64_t PolarizationResult::total_errors() const {
    uint64_t sum = 0;
    for (const auto& t : tributary) sum += t.errors;
    return sum;
}

PrbsRegister::PrbsRegister(TributaryPolynomial polynomial, uint32_t state)
    : poly_(polynomial),
      mask_(polynomial.degree >= 32 ? 0xffffffffu : ((1u << polynomial.degree) - 1u)),
      state_(state & mask_) {}

PrbsChecker::Step PrbsChecker::feed(int bit) {
    Step step;
    if (locked_) {
        step.was_locked = true;
        step.predicted = reg_.next();
        return step;
    }

    unsigned degree = reg_.polynomial().degree;
    if (fill_ >= degree) run_ = (reg_.predict() == (bit & 1)) ? run_ + 1 : 0;
    reg_.shift(bit);
    if (fill_ < degree) ++fill_;

    if (run_ >= lock_run(reg_.polynomial())) {
        locked_ = true;
        step.locked_now = true;
    }
    return step;
}

Point rotate_quarter(Point p, unsigned quarters) {
    switch (quarters & 3u) {
        case 1: return {-p.q, p.i};
        case 2: return {-p.i, -p.q};
        case 3: return {p.q, -p.i};
        default: return p;
    }
}

Point map_symbol(bool qam16, unsigned quadrant, int t2, int t3) {
    Point base = qam16 ? Point{t2 ? 96 : 32, t3 ? 96 : 32} : Point{64, 64};
    return rotate_quarter(base, quadrant);
}

Transmitter::Transmitter(uint64_t seed, Mode mode) : mode_(mode) {
    SplitMix64 mixer(seed ^ 0x5eed0f7a11e75ull);
    for (unsigned pol = 0; pol < 2; ++pol) {
        for (unsigned t = 0; t < 4; ++t) {
            TributaryPolynomial poly = tributary_polynomials[t];
            uint32_t mask = poly.degree >= 32 ? 0xffffffffu : ((1u << poly.degree) - 1u);
            uint32_t state = static_cast<uint32_t>(mixer.next()) & mask;
            if (state == 0) state = 1;
            initial_[pol][t] = state;
            gen_[pol][t] = PrbsRegister(poly, state);
        }
    }
}

Transmitter::Output Transmitter::next() {
    Output out;
    unsigned tributaries = mode_.tributaries();
    for (unsigned pol = 0; pol < 2; ++pol) {
        auto& bits = out.bits[pol];
        for (unsigned t = 0; t < tributaries; ++t) bits[t] = gen_[pol][t].next();

        unsigned v = gray_decode(bits[0], bits[1]);
        quadrant_[pol] = mode_.differential ? ((quadrant_[pol] + v) & 3u) : v;
        out.point[pol] = map_symbol(mode_.qam16, quadrant_[pol], bits[2], bits[3]);
    }
    return out;
}

}  // namespace samodel
