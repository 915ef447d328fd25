#include "samodel/channel.hpp"

#include <algorithm>
#include <cmath>

namespace samodel {

namespace {
constexpr double two_pi = 6.283185307179586476925;
}

Channel::Channel(uint64_t seed, bool qam16, std::optional<double> esn0_db, double linewidth, int rotation_quarters)
    : random_(seed ^ 0xc4a22e1f0b5e77d3ull) {
    if (esn0_db) noise_sigma_ = std::sqrt(symbol_energy(qam16) / (2.0 * std::pow(10.0, *esn0_db / 10.0)));
    phase_sigma_turns_ = std::sqrt(two_pi * linewidth) / two_pi;
    phase_turns_ = 0.25 * rotation_quarters;
    phase_turns_ -= std::floor(phase_turns_);
}

void Channel::add_phase_step(int quarters, std::optional<unsigned> polarization) {
    if (polarization) {
        own_quarters_[*polarization] = (own_quarters_[*polarization] + static_cast<unsigned>(quarters)) & 3u;
        return;
    }
    phase_turns_ += 0.25 * quarters;
    phase_turns_ -= std::floor(phase_turns_);
}

IQ quantize(double i, double q) {
    auto component = [](double v) {
        double rounded = std::round(v);
        return static_cast<int8_t>(std::clamp(rounded, -128.0, 127.0));
    };
    return {component(i), component(q)};
}

std::array<IQ, 2> Channel::next(const std::array<Point, 2>& sent) {
    if (!first_) {
        phase_turns_ += frequency_;
        if (phase_sigma_turns_ > 0.0) phase_turns_ += phase_sigma_turns_ * random_.normal();
        phase_turns_ -= std::floor(phase_turns_);
    }
    first_ = false;

    double c = std::cos(two_pi * phase_turns_);
    double s = std::sin(two_pi * phase_turns_);
    std::array<IQ, 2> received;
    for (unsigned pol = 0; pol < 2; ++pol) {
        double i = sent[pol].i * c - sent[pol].q * s;
        double q = sent[pol].i * s + sent[pol].q * c;

        // Steps of one polarization alone turn its point by whole quarter
        // turns, which is exact, so the shared carrier phase stays one number
        for (unsigned n = 0; n < own_quarters_[pol]; ++n) {
            double turned = -q;
            q = i;
            i = turned;
        }

        if (noise_sigma_ > 0.0) {
            i += noise_sigma_ * random_.normal();
            q += noise_sigma_ * random_.normal();
        }
        received[pol] = quantize(i, q);
    }
    return received;
}

Stimulus::Stimulus(const Case& c)
    : case_(c),
      transmitter_(c.seed, c.mode),
      channel_(c.seed, c.mode.qam16, c.esn0_db, c.linewidth, c.rotation),
      slips_(c.slips) {
    std::sort(slips_.begin(), slips_.end(), [](const InjectedSlip& a, const InjectedSlip& b) {
        return a.block != b.block ? a.block < b.block : a.symbol < b.symbol;
    });
}

bool Stimulus::next(BlockStimulus& out) {
    if (block_ >= case_.blocks) return false;

    unsigned symbols = case_.symbols_in_block(block_);
    out.block = block_;
    out.frequency = case_.frequency_in_block(block_);
    out.x.resize(symbols);
    out.y.resize(symbols);
    out.slips.clear();
    out.phase.assign(keep_phase_ ? symbols : 0, 0.0);
    channel_.set_frequency(out.frequency);

    auto slip = std::lower_bound(slips_.begin(), slips_.end(), block_,
                                 [](const InjectedSlip& s, unsigned b) { return s.block < b; });
    for (unsigned k = 0; k < symbols; ++k) {
        while (slip != slips_.end() && slip->block == block_ && slip->symbol == k) {
            channel_.add_phase_step(slip->quarters, slip->polarization);
            out.slips.push_back(*slip);
            ++slip;
        }
        std::array<IQ, 2> received = channel_.next(transmitter_.next().point);
        out.x[k] = received[0];
        out.y[k] = received[1];
        if (keep_phase_) out.phase[k] = channel_.phase_turns();
    }

    // gap symbols are sent but never forwarded
    if (block_ + 1 < case_.blocks) {
        unsigned gap_symbols = 2 * case_.gap;
        for (unsigned k = 0; k < gap_symbols; ++k) channel_.next(transmitter_.next().point);
    }
    ++block_;
    return true;
}

}  // namespace samodel
